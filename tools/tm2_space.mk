# TopMetal2 space beside wide lines (the kit's rule TM2.bR) on the final GDS of both levels
# tools/tm2_space/wide_space.drc says why the kit's deck is not used for this rule.

TM2_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TM2_OUT ?= $(TM2_ROOT)/build/checks/tm2_space
TM2_LOG ?= $(TM2_ROOT)/build/checks/check-tm2-wide-space.log
TM2_TIMEOUT ?= 1800
TM2_PARTITION_GDS ?= $(TM2_ROOT)/build/fde_stream/final.gds
TM2_CHIP_GDS ?= $(TM2_ROOT)/build/jarrah_chip/final.gds
TM2_DECK := $(TM2_ROOT)/tools/tm2_space/wide_space.drc

OWN_CHECKS += check-tm2-wide-space
.PHONY: check-tm2-wide-space check-tm2-wide-space-planted

# Run the deck on one GDS and give its count of markers, or nothing when the run did not finish
# $(1) GDS, $(2) top cell, $(3) name of the run's files under TM2_OUT
tm2_run = rm -f $(TM2_OUT)/$(3).lyrdb; \
	if [ -r "$(1)" ]; then \
		timeout $(TM2_TIMEOUT) klayout -b -r $(TM2_DECK) -rd input=$(1) -rd topcell=$(2) \
			-rd report=$(TM2_OUT)/$(3).lyrdb > $(TM2_OUT)/$(3).log 2>&1; \
		echo "deck finished: exit $$?" >> $(TM2_OUT)/$(3).log; \
	else \
		echo "missing input $(1)" > $(TM2_OUT)/$(3).log; \
	fi; \
	count=$$(grep -q '^deck finished: exit 0$$' $(TM2_OUT)/$(3).log && test -s $(TM2_OUT)/$(3).lyrdb && \
		sed -n 's/^tm2-wide-space: \([0-9][0-9]*\) markers .*/\1/p' $(TM2_OUT)/$(3).log)

# Every level must give a finished run with no marker
check-tm2-wide-space:
	@mkdir -p $(TM2_OUT)
	@status=0; for level in fde_stream:$(TM2_PARTITION_GDS) jarrah_chip:$(TM2_CHIP_GDS); do \
		name=$${level%%:*}; gds=$${level#*:}; \
		echo "== check-tm2-wide-space: $$name from $$gds"; \
		$(call tm2_run,$$gds,$$name,$$name); \
		grep -E '^tm2-wide-space' $(TM2_OUT)/$$name.log | head -20; \
		if [ -z "$$count" ]; then echo "tm2-wide-space $$name: FAIL (no finished run; see $(TM2_OUT)/$$name.log)"; status=1; \
		elif [ "$$count" -ne 0 ]; then echo "tm2-wide-space $$name: FAIL ($$count markers)"; status=1; \
		else echo "tm2-wide-space $$name: PASS"; fi; \
	done > $(TM2_LOG) 2>&1; \
	cat $(TM2_LOG); \
	if [ $$status -eq 0 ]; then echo "check-tm2-wide-space: PASS"; else echo "check-tm2-wide-space: FAIL"; fi | tee -a $(TM2_LOG); \
	exit $$status

# The deck on planted pairs (tools/tm2_space/planted.py): exactly one marker, around the one pair that
# breaks the rule, or the check fails
check-tm2-wide-space-planted:
	@mkdir -p $(TM2_OUT)
	@klayout -b -r $(TM2_ROOT)/tools/tm2_space/planted.py -rd output=$(TM2_OUT)/planted.gds
	@$(call tm2_run,$(TM2_OUT)/planted.gds,planted,planted); \
	grep -E '^tm2-wide-space' $(TM2_OUT)/planted.log; \
	if [ "$$count" != 1 ] || ! grep -q '^tm2-wide-space marker: (0.00, 6.00) to (60.00, 10.00)$$' $(TM2_OUT)/planted.log; then \
		echo "check-tm2-wide-space-planted: FAIL (wanted one marker from (0.00, 6.00) to (60.00, 10.00))"; exit 1; \
	fi; \
	echo "check-tm2-wide-space-planted: PASS (the planted pair, and only it, is marked)"
