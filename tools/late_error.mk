# Partition bench with a late last error

LATE_ERROR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
LATE_ERROR_WORK ?= $(BUILD)/checks/late_error
LATE_ERROR_LOG ?= $(BUILD)/checks/late-error.log
LATE_ERROR_DESIGN_ROOT ?= $(LATE_ERROR_ROOT)
LATE_ERROR_TIMEOUT ?= 120
LATE_ERROR_JOBS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

# Memory models from the kit, and the two cells that the RTL instantiates
LATE_ERROR_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LATE_ERROR_MODELS := \
	$(FLOW_HOME)/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(LATE_ERROR_KIT)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(LATE_ERROR_KIT)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(LATE_ERROR_KIT)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(LATE_ERROR_ROOT)/tools/survivors/cells.sv

# The design's files as designs/fde_stream.json lists them, under LATE_ERROR_DESIGN_ROOT
late_error_files = python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' \
	$(LATE_ERROR_ROOT)/designs/fde_stream.json $(LATE_ERROR_DESIGN_ROOT)

OWN_CHECKS += check-late-error
.PHONY: check-late-error

# Build with Verilator, run from the checkout's root and judge the bench's last line
# Verilator's own report lines, which begin with a dash, are skipped. A missing verdict, a build error, a crash
# or a failed assertion fails the check.
check-late-error:
	@rm -rf $(LATE_ERROR_WORK) && mkdir -p $(LATE_ERROR_WORK) $(dir $(LATE_ERROR_LOG))
	@echo "== late-error: fde_stream_tb on $(LATE_ERROR_DESIGN_ROOT)/rtl" | tee $(LATE_ERROR_LOG)
	@for model in $(LATE_ERROR_MODELS); do \
		if [ ! -r $$model ]; then echo "late-error fde_stream: FAIL (missing model $$model)" | tee -a $(LATE_ERROR_LOG); exit 1; fi; \
	done
	@files=$$($(late_error_files)) || { echo "late-error fde_stream: FAIL (designs/fde_stream.json unreadable)" | tee -a $(LATE_ERROR_LOG); exit 1; }; \
	echo "== late-error: building with Verilator"; \
	verilator --binary --timing --timescale 1ns/1ps -j $(LATE_ERROR_JOBS) -Wno-fatal -Wno-lint -Wno-style \
		-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module fde_stream_tb \
		--Mdir $(LATE_ERROR_WORK)/obj -o fde_stream_tb \
		$(LATE_ERROR_MODELS) $$files $(LATE_ERROR_ROOT)/tb/fde_stream_tb.sv > $(LATE_ERROR_WORK)/build.log 2>&1 || \
		{ grep -E '%Error' $(LATE_ERROR_WORK)/build.log | head -20; \
		  echo "late-error fde_stream: FAIL (Verilator could not build the bench)" | tee -a $(LATE_ERROR_LOG); exit 1; }
	@echo "== late-error: running"
	@cd $(LATE_ERROR_ROOT) && timeout $(LATE_ERROR_TIMEOUT) $(LATE_ERROR_WORK)/obj/fde_stream_tb 2>&1 \
		| tee -a $(LATE_ERROR_LOG) | grep --line-buffered -E '^[0-9.]+ us |BENCH|%Error'; \
		echo "exit status $${PIPESTATUS[0]}" >> $(LATE_ERROR_LOG)
	@last=$$(grep -v -E '^(exit status|- )' $(LATE_ERROR_LOG) | tail -1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $(LATE_ERROR_LOG) && \
		grep -q '^exit status 0$$' $(LATE_ERROR_LOG); then \
		echo "late-error fde_stream: PASS" | tee -a $(LATE_ERROR_LOG); \
	else \
		failures=$$(sed -n -E 's/^[0-9.]+ us checks [0-9]+ failures ([0-9]+)$$/\1/p' $(LATE_ERROR_LOG)); \
		reason=$$(grep -m1 -E ' us FAIL |%Error|Assertion failed' $(LATE_ERROR_LOG) | sed -E 's/^[0-9.]+ us FAIL //'); \
		if [ -z "$$reason" ]; then reason="no verdict from the bench, $$(grep '^exit status' $(LATE_ERROR_LOG))"; \
		elif grep -q ' us FAIL update_skipped is set' $(LATE_ERROR_LOG) && [ "$$reason" != "update_skipped is set" ]; then \
			reason="update_skipped is set, first of $$failures failures: $$reason"; \
		elif [ -n "$$failures" ]; then reason="first of $$failures failures: $$reason"; fi; \
		echo "late-error fde_stream: FAIL ($$reason)" | tee -a $(LATE_ERROR_LOG); exit 1; \
	fi
