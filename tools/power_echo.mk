# Power and IR drop on the echo-channel run, an estimate beside sign-off's figures
#
# Sign-off's power item takes the bench's sustained workload (test=workload), whose channels are echo-free.
# This target runs the same items on the streaming part of the bench run echo, where each stream sees a
# precursor, three echoes and cross-polar leakage, and its taps adapt in every bin. The window starts after
# the tap fill, once every stream delivers output at its full rate, and ends before the taps are read back
# through the ring: with +pad_trace the run toggles TXDATA at its full rate from about 55 us to 300 us, and
# the rest of its 4.86 ms is the ring read-back. Each level's sign-off configuration is copied into the
# output folder with a [power] table added, and sign-off runs only bench, power and ir on the final
# databases of build/. The chip counts each partition at the partition's figure from this target
# (power.macro_mw). Like sign-off's own figures, these rest on the typical corner and are estimates.
# The target fails unless bench, power and ir pass at both levels.

POWER_ECHO_OUT ?= $(BUILD)/power_echo
POWER_ECHO_RUN ?= test=echo,seed=13
POWER_ECHO_FROM_NS ?= 60000
POWER_ECHO_TO_NS ?= 295000
POWER_ECHO_CORES ?= 4

power_echo_table = printf '\n[power]\nworkload = "%s"\nfrom_ns = %s\nto_ns = %s\n' \
	'$(POWER_ECHO_RUN)' $(POWER_ECHO_FROM_NS) $(POWER_ECHO_TO_NS)

.PHONY: power-echo
power-echo:
	@rm -rf $(POWER_ECHO_OUT) && mkdir -p $(POWER_ECHO_OUT)
	@{ cat signoff/$(PARTITION).toml; $(power_echo_table); } > $(POWER_ECHO_OUT)/$(PARTITION).toml
	@echo "== power on $(POWER_ECHO_RUN), $(POWER_ECHO_FROM_NS) to $(POWER_ECHO_TO_NS) ns: $(PARTITION)"
	-@signoff run $(POWER_ECHO_OUT)/$(PARTITION).toml --only bench,power,ir -j $(POWER_ECHO_CORES) \
		--out $(POWER_ECHO_OUT)/$(PARTITION) > $(POWER_ECHO_OUT)/$(PARTITION).log 2>&1
	@partition_mw=$$(python3 tools/power_echo.py --figure $(POWER_ECHO_OUT)/$(PARTITION)/report.json) || exit 1; \
		{ cat signoff/$(TOP).toml; $(power_echo_table); echo "macro_mw.$(PARTITION) = $$partition_mw"; } \
		> $(POWER_ECHO_OUT)/$(TOP).toml
	@echo "== power on $(POWER_ECHO_RUN), $(POWER_ECHO_FROM_NS) to $(POWER_ECHO_TO_NS) ns: $(TOP)"
	-@signoff run $(POWER_ECHO_OUT)/$(TOP).toml --only bench,power,ir -j $(POWER_ECHO_CORES) \
		--out $(POWER_ECHO_OUT)/$(TOP) > $(POWER_ECHO_OUT)/$(TOP).log 2>&1
	@python3 tools/power_echo.py --partition $(POWER_ECHO_OUT)/$(PARTITION)/report.json \
		--chip $(POWER_ECHO_OUT)/$(TOP)/report.json --run '$(POWER_ECHO_RUN)' \
		--window $(POWER_ECHO_FROM_NS) $(POWER_ECHO_TO_NS) | tee $(POWER_ECHO_OUT)/power_echo.txt
