# Four-state reset check in Icarus

XCHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
XCHECK_OUT ?= $(XCHECK_ROOT)/build/checks
XCHECK_WORK ?= $(XCHECK_OUT)/xcheck
XCHECK_FAULT ?= none
XCHECK_DESIGN_ROOT ?= $(XCHECK_ROOT)
XCHECK_TIMEOUT ?= 1800
XCHECK_PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

# Memory and cell models, as the bench takes them
XCHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
XCHECK_MODELS := \
	$(FLOW_HOME)/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(XCHECK_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

OWN_CHECKS += xcheck
.PHONY: xcheck xcheck-fault

# Copy the RTL, build with every model and run from power-up
# The verdict is the last xcheck line of the log; a missing one fails.
xcheck:
	@rm -rf $(XCHECK_WORK) && mkdir -p $(XCHECK_WORK) $(XCHECK_OUT)
	@echo "== xcheck: four-state simulation of jarrah_chip from power-up (fault: $(XCHECK_FAULT))"
	@for model in $(XCHECK_MODELS); do \
		if [ ! -r $$model ]; then echo "xcheck: FAIL (missing model $$model)" | tee $(XCHECK_OUT)/xcheck.log; exit 1; fi; \
	done
	@$(XCHECK_PYTHON) $(XCHECK_ROOT)/tools/xcheck/prepare.py --root $(XCHECK_DESIGN_ROOT) --work $(XCHECK_WORK) \
		--fault $(XCHECK_FAULT) > $(XCHECK_OUT)/xcheck.log 2>&1; status=$$?; cat $(XCHECK_OUT)/xcheck.log; exit $$status
	@echo "== xcheck: compiling with Icarus"
	@iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s xcheck_tb -o $(XCHECK_WORK)/xcheck.vvp \
		$(XCHECK_MODELS) -f $(XCHECK_WORK)/rtl.f $(XCHECK_ROOT)/tools/xcheck/xcheck_tb.sv \
		> $(XCHECK_WORK)/compile.log 2>&1 || \
		{ grep -v 'sorry:' $(XCHECK_WORK)/compile.log | tail -20; echo "xcheck: FAIL (Icarus could not compile)" | tee -a $(XCHECK_OUT)/xcheck.log; exit 1; }
	@echo "== xcheck: simulating"
	@cd $(XCHECK_WORK) && timeout $(XCHECK_TIMEOUT) vvp -n xcheck.vvp 2>&1 | tee -a $(XCHECK_OUT)/xcheck.log | grep --line-buffered 'xcheck:'; true
	@verdict=$$(grep -E '^xcheck: (PASS|FAIL)' $(XCHECK_OUT)/xcheck.log | tail -1); \
	if [ -z "$$verdict" ]; then echo "xcheck: FAIL (the simulation ended without a verdict)" | tee -a $(XCHECK_OUT)/xcheck.log; exit 1; fi; \
	[ "$$verdict" = "xcheck: PASS" ]

# Plant a control register without reset, which must fail
xcheck-fault:
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) xcheck XCHECK_FAULT=tap_busy \
		XCHECK_OUT=$(XCHECK_OUT)/xcheck_fault XCHECK_WORK=$(XCHECK_OUT)/xcheck_fault/work > /dev/null 2>&1; then \
		echo "xcheck-fault: FAIL (the four-state check passed with tap_access busy_q left without reset)"; exit 1; \
	fi
	@grep -q 'command_busy is unknown' $(XCHECK_OUT)/xcheck_fault/xcheck.log || \
		{ echo "xcheck-fault: FAIL (the planted fault stopped the run before the simulation)"; exit 1; }
	@grep -E '^xcheck: (unknown|FAIL)' $(XCHECK_OUT)/xcheck_fault/xcheck.log | head -5
	@echo "xcheck-fault: PASS (the unreset busy_q was found, as intended)"
