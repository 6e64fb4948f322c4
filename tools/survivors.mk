# Equivalence proof of a surviving mutant at its module's ports
# Mutant 98 of the chip's control draw (errors_ready_q of the frame sequencer ignores sync_reset) is proved
# equivalent at the ports of frame_sequencer, with every input free in every cycle after a first cycle in
# reset, by SymbiYosys (abc pdr) on a miter of the RTL and a changed copy (tools/survivors/mutate.py). The
# same proof on a planted change that the ports do show (begin_frame no longer clears errors_ready_q) must
# find a counterexample, or the check fails.

SURVIVORS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SURVIVORS_OUT ?= $(SURVIVORS_ROOT)/build/checks/survivors
SURVIVORS_TIMEOUT ?= 600
SURVIVORS_RTL := $(SURVIVORS_ROOT)/rtl/fde_stream/frame_sequencer.sv

OWN_CHECKS += check-survivor-proof
.PHONY: check-survivor-proof

check-survivor-proof:
	@rm -rf $(SURVIVORS_OUT) && mkdir -p $(SURVIVORS_OUT)
	@status=0; for change in m98:PASS planted:FAIL; do \
		name=$${change%%:*}; wanted=$${change#*:}; work=$(SURVIVORS_OUT)/$$name; mkdir -p $$work; \
		python3 $(SURVIVORS_ROOT)/tools/survivors/mutate.py --rtl $(SURVIVORS_RTL) --change $$name \
			--out $$work/changed.sv || { echo "survivor-proof: FAIL ($$name: no changed copy)"; status=1; continue; }; \
		sed -e "s|@RTL@|$(SURVIVORS_RTL)|" -e "s|@CHANGED@|$$work/changed.sv|" \
			-e "s|@MITER@|$(SURVIVORS_ROOT)/tools/survivors/miter.sv|" \
			$(SURVIVORS_ROOT)/tools/survivors/proof.sby.in > $$work/proof.sby; \
		( cd $$work && timeout $(SURVIVORS_TIMEOUT) sby -f proof.sby proof > sby.log 2>&1 ); \
		verdict=$$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' $$work/sby.log | tail -1); \
		echo "$$name: sby says $${verdict:-nothing} (wanted $$wanted), log $$work/sby.log"; \
		if [ "$$verdict" != "$$wanted" ]; then status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "survivor-proof: PASS (mutant 98 equivalent at the ports of frame_sequencer; planted change found)"; \
	else echo "survivor-proof: FAIL"; fi | tee $(SURVIVORS_ROOT)/build/checks/survivor-proof.log; \
	exit $$status
