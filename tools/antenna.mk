# Stricter antenna deck on the final GDS of both levels

ANTENNA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ANTENNA_OUT ?= $(ANTENNA_ROOT)/build/checks/antenna_strict
ANTENNA_THREADS ?= 4
ANTENNA_TIMEOUT ?= 5400
ANTENNA_PARTITION_GDS ?= $(ANTENNA_ROOT)/build/fde_stream/final.gds
ANTENNA_CHIP_GDS ?= $(ANTENNA_ROOT)/build/jarrah_chip/final.gds
PDK_ROOT ?= /opt/pdk
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

OWN_CHECKS += check-antenna-strict
.PHONY: check-antenna-strict

# Write the stricter deck from the kit's antenna deck at run time
# A net's diode protects its gates only where its area exceeds the kit's 0.16 um2 on that net itself, and
# no net counts as protected as a whole, so a diode that only a higher metal joins no longer hides the
# ratio of the lower levels. The deck stays outside the repository; only these edits are the project's.
$(ANTENNA_OUT)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	@mkdir -p $(ANTENNA_OUT)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@
	@test $$(diff $< $@ | grep -c '^>') -eq 4 || { echo "antenna.mk: the kit's deck no longer takes the four edits"; rm -f $@; exit 1; }

# Run the deck on each level; the verdict of each is the last antenna-strict line of its log
check-antenna-strict: $(ANTENNA_OUT)/strict.drc
	@mkdir -p $(ANTENNA_ROOT)/build/checks
	@status=0; for level in fde_stream:$(ANTENNA_PARTITION_GDS) jarrah_chip:$(ANTENNA_CHIP_GDS); do \
		name=$${level%%:*}; gds=$${level#*:}; log=$(ANTENNA_OUT)/$$name.log; rm -f $(ANTENNA_OUT)/$$name.lyrdb; \
		echo "== check-antenna-strict: $$name from $$gds"; \
		if [ -r "$$gds" ]; then \
			timeout $(ANTENNA_TIMEOUT) klayout -b -r $(ANTENNA_OUT)/strict.drc -rd input=$$gds -rd topcell=$$name \
				-rd report=$(ANTENNA_OUT)/$$name.lyrdb -rd threads=$(ANTENNA_THREADS) > $$log 2>&1; \
			echo "deck finished: exit $$?" >> $$log; \
		else \
			echo "missing input $$gds" > $$log; \
		fi; \
		python3 $(ANTENNA_ROOT)/tools/antenna_strict.py --report $(ANTENNA_OUT)/$$name.lyrdb --log $$log --name $$name || status=1; \
	done > $(ANTENNA_ROOT)/build/checks/check-antenna-strict.log 2>&1; \
	grep -E '^(==|  |antenna-strict)' $(ANTENNA_ROOT)/build/checks/check-antenna-strict.log; \
	if [ $$status -eq 0 ]; then echo "check-antenna-strict: PASS"; else echo "check-antenna-strict: FAIL"; fi \
		| tee -a $(ANTENNA_ROOT)/build/checks/check-antenna-strict.log; \
	exit $$status
