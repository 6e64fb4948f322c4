# Jarrah-FDE implementation

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_ROOT := $(CURDIR)
export FLOW_HOME ?= /opt/orfs/flow
# Pin the thread count
# Placement and routing repeat exactly only at a fixed count.
override NUM_CORES := 8
export NUM_CORES
export TMPDIR := /tmp
VIEWS_FROM ?= placed

BUILD := $(FLOW_ROOT)/build
BLOCKS := $(patsubst flow/%/config.mk,%,$(wildcard flow/*/config.mk))
PARTITION := fde_stream
TOP := jarrah_chip

RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_fde_stream := $(RTL_COMMON) $(sort $(wildcard rtl/fde_stream/*.sv))
# The views are left as patterns for the sum to expand when it runs, after the views rule.
RTL_jarrah_chip := $(RTL_COMMON) $(sort $(wildcard rtl/chip/*.sv)) build/fde_stream/views/*/*.lib build/fde_stream/views/*.lef
LIBRARY := $(sort $(wildcard flow/lib/*.tcl))
LIBRARY_FLOORPLAN := flow/lib/setup.tcl flow/lib/scan_order.tcl flow/lib/tracks.tcl flow/lib/fastroute.tcl
LIBRARY_PLACE := $(LIBRARY_FLOORPLAN) flow/lib/place_repair.tcl
LIBRARY_CTS := $(LIBRARY_PLACE) flow/lib/shift_hold.tcl
LIBRARY_ROUTE := $(LIBRARY_CTS)

.PHONY: all early ci-place signoff views clean FORCE
all: $(addprefix place-,$(BLOCKS))

# Run ORFS for one block
# $(1) block, then the ORFS targets
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1)/orfs \
	BLOCK_SDC=$(FLOW_ROOT)/constraints/$(1).flow.sdc NUM_CORES=$(NUM_CORES)

results = $(BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base

# Keep the config.mk lines up to the heading of the next stage
# The stage sums then change only with the settings that a stage and those before it read.
config_upto = awk '/^\# $(2)$$/ {exit} {print}' flow/$(1)/config.mk

# Write a stage's sum of its inputs
# The sum file is rewritten only when the content of an input changed, so the stage behind it is
# redone on content and not on dates. Inputs are named from the checkout's root, so that another checkout
# with the same content finds the same sums.
# The lines are marked + so that make -n and make -q run them too and judge each stage by its sum's date.
# A dry run moves a sum whose inputs changed aside to NAME.sum.dry instead of rewriting it, and the next run
# puts it back before it compares, so that a dry run with other variables (VIEWS_FROM) leaves the build as it was.
dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))$(findstring q,$(firstword -$(MAKEFLAGS)))
define write_sum
	+@mkdir -p $(@D)
	+@if [ -f $@.dry ]; then if [ -f $@ ]; then rm $@.dry; else mv $@.dry $@; fi; fi
	+@{ sha256sum $(patsubst $(FLOW_ROOT)/%,%,$(sort $(wildcard $(2)))) /dev/null; $(3); } | sha256sum > $@.new
	+@if cmp -s $@.new $@; then rm $@.new; \
	elif [ -n "$(dry_run)" ]; then rm $@.new; if [ -f $@ ]; then mv $@ $@.dry; fi; echo "$(notdir $@): inputs changed"; \
	else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Inputs of a block's stages beyond its own files
# The top's placement, tree and routing time the partition by its views, and its GDS merges the partition's.
VIEWS_INPUTS_$(TOP) = $(BUILD)/$(PARTITION)/views/*/$(PARTITION).lib $(BUILD)/$(PARTITION)/views/$(PARTITION).lef
FINAL_INPUTS_$(TOP) = $(VIEWS_INPUTS_$(TOP)) $(BUILD)/$(PARTITION)/views/$(PARTITION).gds

define block_rules
# Synthesis
$(BUILD)/$(1)/synth.sum: FORCE
	$$(call write_sum,$(1),$(RTL_$(1)) constraints/$(1).*.sdc,$$(call config_upto,$(1),Floorplan))

$(BUILD)/$(1)/synth.odb: $(BUILD)/$(1)/synth.sum
	@echo "== synthesis of $(1)"
	$$(call orfs,$(1)) clean_synth
	$$(call orfs,$(1)) synth > $(BUILD)/$(1)/synth.log 2>&1 || { tail -40 $(BUILD)/$(1)/synth.log; exit 1; }
	@grep -E '^(Error|ERROR|\[ERROR)|Chip area|cells$$$$' $(BUILD)/$(1)/synth.log || true
	@test -s $(call results,$(1))/1_synth.odb
	cp $(call results,$(1))/1_2_yosys.v $(BUILD)/$(1)/synth.v
	cp $(call results,$(1))/1_synth.sdc $(BUILD)/$(1)/synth.sdc
	cp $(call results,$(1))/1_synth.odb $$@

# Floorplan, macros, scan flops and power grid
$(BUILD)/$(1)/floorplan.sum: $(BUILD)/$(1)/synth.odb FORCE
	$$(call write_sum,$(1),$(BUILD)/$(1)/synth.v flow/$(1)/*.tcl constraints/$(1).*.sdc $(LIBRARY_FLOORPLAN) $(VIEWS_INPUTS_$(1)),$$(call config_upto,$(1),Placement))

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.sum
	@echo "== floorplan of $(1)"
	$$(call orfs,$(1)) do-floorplan > $(BUILD)/$(1)/floorplan.log 2>&1 || { tail -40 $(BUILD)/$(1)/floorplan.log; exit 1; }
	@grep -E '^(Error|ERROR|\[ERROR|\[WARNING (PDN|MPL|PPL))' $(BUILD)/$(1)/floorplan.log || true
	@test -s $(call results,$(1))/2_floorplan.odb
	cp $(call results,$(1))/2_floorplan.odb $$@

# Restore the source constraints for placement
# scan_replace swaps the flops' pins, and OpenSTA then writes the exceptions that named them without their -to.
	cp constraints/$(1).flow.sdc $(call results,$(1))/2_1_floorplan.sdc
	cp constraints/$(1).flow.sdc $(call results,$(1))/2_floorplan.sdc

# Placement through global placement, repair and legalisation
$(BUILD)/$(1)/placed.sum: $(BUILD)/$(1)/floorplan.odb FORCE
	$$(call write_sum,$(1),$(BUILD)/$(1)/floorplan.odb flow/$(1)/*.tcl constraints/$(1).*.sdc $(LIBRARY_PLACE) $(VIEWS_INPUTS_$(1)),$$(call config_upto,$(1),Clock tree))

$(BUILD)/$(1)/placed.odb: $(BUILD)/$(1)/placed.sum
	@echo "== placement of $(1)"
	$$(call orfs,$(1)) do-place > $(BUILD)/$(1)/place.log 2>&1 || { tail -40 $(BUILD)/$(1)/place.log; exit 1; }
	@grep -E '^(Error|ERROR|\[ERROR)|overflow: 0\.[0-9]+ HPWL|Instance count' $(BUILD)/$(1)/place.log || true
	@test -s $(call results,$(1))/3_place.odb
	cp $(call results,$(1))/3_place.sdc $(BUILD)/$(1)/placed.sdc
	cp $(call results,$(1))/3_place.odb $$@

$(BUILD)/$(1)/reports/placed_timing.rpt: $(BUILD)/$(1)/placed.odb constraints/$(1).func.sdc flow/lib/timing.tcl
	@mkdir -p $$(@D)
	@echo "== placed timing of $(1) at the slow corner"
	cd $(BUILD)/$(1)/reports && STAGE_DB=$$< BLOCK=$(1) REPORT=$$@ \
		openroad -exit -no_init -threads $(NUM_CORES) $(FLOW_ROOT)/flow/lib/timing.tcl 2>&1 | tee placed_timing.log | grep -E '^(wns|tns|worst|Unconstrained|Error)'

$(BUILD)/$(1)/reports/placed.png: $(BUILD)/$(1)/placed.odb flow/lib/picture.tcl
	@mkdir -p $$(@D)
	cd $(BUILD)/$(1)/reports && STAGE_DB=$$< PICTURE=$$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -gui -exit $(FLOW_ROOT)/flow/lib/picture.tcl > picture.log 2>&1
	@test -s $$@

# Clock tree with timing repair on the built tree
# Hold is then repaired once more with one corner loaded at a time, as sign-off times it, for each mode that
# the block's HOLD_MODES names (shift alone by default).
$(BUILD)/$(1)/cts.sum: $(BUILD)/$(1)/placed.odb FORCE
	$$(call write_sum,$(1),$(BUILD)/$(1)/placed.odb flow/$(1)/*.tcl constraints/$(1).*.sdc $(LIBRARY_CTS) $(VIEWS_INPUTS_$(1)),$$(call config_upto,$(1),Routing))

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.sum
	@echo "== clock tree of $(1)"
	$$(call orfs,$(1)) do-cts > $(BUILD)/$(1)/cts.log 2>&1 || { tail -40 $(BUILD)/$(1)/cts.log; exit 1; }
	@grep -E '^(Error|ERROR|\[ERROR)|^ +final \|' $(BUILD)/$(1)/cts.log || true
	@test -s $(call results,$(1))/4_cts.odb
	@modes=$$$$(sed -n 's/^export HOLD_MODES = //p' flow/$(1)/config.mk); \
	margin=$$$$(sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/$(1)/config.mk); \
	for mode in $$$${modes:-shift}; do \
		for corner in fast slow; do \
			echo "shift_hold: constraints of mode $$$$mode" >> $(BUILD)/$(1)/cts.log; \
			STAGE_DB=$(call results,$(1))/4_cts.odb TIMING_CORNER=$$$$corner SHIFT_SDC=$(FLOW_ROOT)/constraints/$(1).$$$$mode.sdc \
				PARTITION_VIEWS=$(BUILD)/$(PARTITION)/views HOLD_SLACK_MARGIN=$$$${margin:-0.08} \
				openroad -exit -no_init -threads $(NUM_CORES) $(FLOW_ROOT)/flow/lib/shift_hold.tcl \
				>> $(BUILD)/$(1)/cts.log 2>&1 || { tail -20 $(BUILD)/$(1)/cts.log; exit 1; }; \
		done; \
	done
	@grep '^shift_hold:' $(BUILD)/$(1)/cts.log
	cp $(call results,$(1))/4_cts.odb $$@

# Global and detailed routing with antenna repair
$(BUILD)/$(1)/routed.sum: $(BUILD)/$(1)/cts.odb FORCE
	$$(call write_sum,$(1),$(BUILD)/$(1)/cts.odb flow/$(1)/*.tcl constraints/$(1).*.sdc $(LIBRARY_ROUTE) $(VIEWS_INPUTS_$(1)),$$(call config_upto,$(1),Finishing))

$(BUILD)/$(1)/routed.odb: $(BUILD)/$(1)/routed.sum
	@echo "== routing of $(1)"
	$$(call orfs,$(1)) do-route > $(BUILD)/$(1)/route.log 2>&1 || { tail -40 $(BUILD)/$(1)/route.log; exit 1; }
	@grep -E '^(Error|ERROR|\[ERROR)|^ +final \||Total +[0-9]+ +[0-9]+ |Number of violations = [0-9]+\.$$$$' $(BUILD)/$(1)/route.log | tail -8 || true
	@test -s $(call results,$(1))/5_route.odb
	cp $(call results,$(1))/5_route.odb $$@

# Routed ECO: antenna diodes and buffers that flow/BLOCK/eco.txt names
# The list is written for the block's last layout, from the stricter antenna deck and sign-off's timing.
# Without a list the routed database passes unchanged. The ECO reads the routing's own result, so it is
# redone from the routed database whenever that or the list changes.
$(BUILD)/$(1)/eco.sum: $(BUILD)/$(1)/routed.odb FORCE
	$$(call write_sum,$(1),$(BUILD)/$(1)/routed.odb flow/lib/eco.tcl flow/$(1)/eco.txt $(VIEWS_INPUTS_$(1)),cat flow/$(1)/config.mk)

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.sum
	cp $(BUILD)/$(1)/routed.odb $(call results,$(1))/5_route.odb
	@if [ -f flow/$(1)/eco.txt ]; then \
		echo "== routed ECO of $(1)"; \
		$$(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/eco.tcl ECO_LIST=$(FLOW_ROOT)/flow/$(1)/eco.txt \
			ECO_OUTPUT=$$@.new > $(BUILD)/$(1)/eco.log 2>&1 || { tail -40 $(BUILD)/$(1)/eco.log; exit 1; }; \
		grep -E '^eco:|Number of violations = [0-9]+\.$$$$' $(BUILD)/$(1)/eco.log | tail -12; \
		test -s $$@.new && mv $$@.new $$@; \
	else \
		cp $(BUILD)/$(1)/routed.odb $$@; \
	fi

# Fill cells, final report and the flow's GDS
# The top's GDS merges the partition's, so the partition's GDS is among the top's inputs.
$(BUILD)/$(1)/final.sum: $(BUILD)/$(1)/eco.odb FORCE
	$$(call write_sum,$(1),$(BUILD)/$(1)/eco.odb flow/$(1)/*.tcl flow/$(1)/*.py constraints/$(1).*.sdc $(LIBRARY) $(FINAL_INPUTS_$(1)),cat flow/$(1)/config.mk)

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.sum
	@echo "== finishing of $(1)"
	cp $(BUILD)/$(1)/eco.odb $(call results,$(1))/5_route.odb
	$$(call orfs,$(1)) do-finish do-gds > $(BUILD)/$(1)/finish.log 2>&1 || { tail -40 $(BUILD)/$(1)/finish.log; exit 1; }
	@grep -E '^(Error|ERROR|\[ERROR)' $(BUILD)/$(1)/finish.log || true
	@test -s $(call results,$(1))/6_final.gds
	cp $(call results,$(1))/6_final.gds $(BUILD)/$(1)/flow.gds
	cp $(call results,$(1))/6_final.spef $(BUILD)/$(1)/final.spef
	cp $(call results,$(1))/6_final.sdc $(BUILD)/$(1)/final.sdc
	cp $(call results,$(1))/6_final.odb $$@

$(BUILD)/$(1)/reports/routed.png: $(BUILD)/$(1)/final.odb flow/lib/picture.tcl
	@mkdir -p $$(@D)
	cd $(BUILD)/$(1)/reports && STAGE_DB=$$< PICTURE=$$@ ROUTED=1 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -gui -exit $(FLOW_ROOT)/flow/lib/picture.tcl > picture_routed.log 2>&1
	@test -s $$@

$(BUILD)/$(1)/reports/final_timing_%.rpt: $(BUILD)/$(1)/final.odb constraints/$(1).func.sdc flow/lib/timing.tcl
	@mkdir -p $$(@D)
	cd $(BUILD)/$(1)/reports && STAGE_DB=$$< BLOCK=$(1) REPORT=$$@ TIMING_CORNER=$$* \
		openroad -exit -no_init -threads $(NUM_CORES) $(FLOW_ROOT)/flow/lib/timing.tcl 2>&1 | tee final_timing_$$*.log | grep -E '^(wns|tns|worst|corner|Error)'

.PHONY: synth-$(1) floorplan-$(1) place-$(1) timing-$(1) picture-$(1) early-$(1) final-$(1) signoff-$(1) views-$(1)
synth-$(1): $(BUILD)/$(1)/synth.odb
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
place-$(1): $(BUILD)/$(1)/placed.odb $(BUILD)/$(1)/reports/placed_timing.rpt
timing-$(1): $(BUILD)/$(1)/reports/placed_timing.rpt
picture-$(1): $(BUILD)/$(1)/reports/placed.png
final-$(1): $(BUILD)/$(1)/final.gds

# The signed-off GDS
# A block's own script adds shapes that live only in the GDS (seal ring, fill); without one it is the flow's.
# The script is one of the final sum's inputs and not a prerequisite, since a checkout dates it newer than a
# restored GDS.
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb
	@if [ -f flow/$(1)/gds.py ]; then \
		echo "== GDS of $(1) with seal ring and fill"; \
		PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
			-r flow/$(1)/gds.py -rd input=$(BUILD)/$(1)/flow.gds -rd output=$$@.new \
			> $(BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/gds.log; exit 1; }; \
		mv $$@.new $$@; \
	else \
		cp $(BUILD)/$(1)/flow.gds $$@; \
	fi

# Sign-off of one level
# A verdict other than PASS is recorded and reported by the signoff target, so that every level still runs.
signoff-$(1): final-$(1)
	-signoff run signoff/$(1).toml --out $(BUILD)/signoff/$(1) $(RECORD) > $(BUILD)/signoff-$(1).log 2>&1
	@tail -3 $(BUILD)/signoff-$(1).log

# Write each timing view in a session of its own
# With several corners loaded, every view gets the slow corner's clock-to-output. VIEWS_FROM=placed writes them
# from placement, for CI and the early sign-off of the top: without a tree the clock port drives every register on
# one net, so the clock insertion is zeroed and the registers are timed against an ideal clock like the top's own.
# VIEWS_FROM=final writes them from the routed block with its extracted wires and propagated tree, in a work
# folder of their own and from constraints without set_driving_cell, which would add the clock port's driver
# to every arc. The GDS that the top merges is then the block's own.
# A block's config names no typical Liberty, so the typical list is its slow list with the corner renamed;
# the value is passed unexpanded and ORFS expands it against the block's own SLOW_LIB_FILES.
views-$(1): $(BUILD)/$(1)/views/$(1).lef

$(BUILD)/$(1)/views.sum: $(BUILD)/$(1)/$(VIEWS_FROM).odb FORCE
	$$(call write_sum,$(1),$(BUILD)/$(1)/$(VIEWS_FROM).odb,echo $(VIEWS_FROM))

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views.sum $(if $(filter final,$(VIEWS_FROM)),$(BUILD)/$(1)/final.gds)
	@rm -rf $(BUILD)/$(1)/views && mkdir -p $(BUILD)/$(1)/views
	@if [ $(VIEWS_FROM) = final ]; then \
		work=$(BUILD)/$(1)/views/orfs; stage=6_final; source=$$$$work/results/ihp-sg13g2/$(1)/base; \
		mkdir -p $$$$source; \
		cp $(BUILD)/$(1)/final.odb $$$$source/6_final.odb; \
		cp $(BUILD)/$(1)/final.spef $$$$source/6_final.spef; \
		grep -v '^set_driving_cell' $(BUILD)/$(1)/final.sdc > $$$$source/6_final.sdc; \
	else \
		work=$(BUILD)/$(1)/orfs; stage=3_place; source=$(call results,$(1)); \
	fi; \
	for corner in slow typ fast; do \
		echo "== $$$$corner views of $(1) from $(VIEWS_FROM)"; \
		$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
			WORK_HOME=$$$$work NUM_CORES=$(NUM_CORES) do-generate_abstract ABSTRACT_SOURCE=$$$$stage CORNERS=$$$$corner \
			'TYP_LIB_FILES=$$$$(subst slow_1p08V_125C,typ_1p20V_25C,$$$$(SLOW_LIB_FILES))' \
			> $(BUILD)/$(1)/views/$$$$corner.log 2>&1 || { tail -20 $(BUILD)/$(1)/views/$$$$corner.log; exit 1; }; \
		mkdir -p $(BUILD)/$(1)/views/$$$$corner; \
		if [ $(VIEWS_FROM) = final ]; then \
			{ echo "/* Written from the routed block by the views rule of the Makefile */"; \
				cat $$$$source/$(1)_$$$$corner.lib; } > $(BUILD)/$(1)/views/$$$$corner/$(1).lib; \
		else \
			{ echo "/* Clock tree paths set to zero by the views rule of the Makefile */"; \
				perl -0pe 's/(_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\(")[^"]+("\);\s+\}\s+cell_fall\(scalar\) \{\s+values\(")[^"]+/$$$${1}0.0$$$${2}0.0/g' \
				$$$$source/$(1)_$$$$corner.lib; } > $(BUILD)/$(1)/views/$$$$corner/$(1).lib; \
		fi; \
	done; \
	cp $$$$source/$$$$stage.sdc $(BUILD)/$(1)/views/$(1).sdc; \
	if [ $(VIEWS_FROM) = final ]; then cp $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/views/$(1).gds || exit 1; fi; \
	cp $$$$source/$(1).lef $$@
endef

$(foreach block,$(BLOCKS),$(eval $(call block_rules,$(block))))

# The top is synthesized against the partition's views
$(BUILD)/$(TOP)/synth.sum: $(BUILD)/$(PARTITION)/views/$(PARTITION).lef
$(BUILD)/$(TOP)/final.sum: $(BUILD)/$(PARTITION)/views/$(PARTITION).lef

# Constraints and taps before routing
# The partition is judged on its placed database, the top on its netlist until it is placed.
early-$(PARTITION): $(BUILD)/$(PARTITION)/placed.odb
	signoff run signoff/$(PARTITION).toml --early $< --out $(BUILD)/signoff-early/$(PARTITION)

early-$(TOP): $(BUILD)/$(TOP)/synth.odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/$(TOP)/synth.v --out $(BUILD)/signoff-early/$(TOP)

early: $(addprefix early-,$(BLOCKS))

# CI: the partition through global placement, then the early sign-off of every level
# A name that matches nothing or an unconstrained endpoint is only a warning in OpenSTA, so it is failed here.
ci-place: place-$(PARTITION) early
	@for sdc in constraints/$(PARTITION).*.sdc; do \
		log=$(BUILD)/$(PARTITION)/reports/check_$$(basename $$sdc .sdc).log; \
		STAGE_DB=$(BUILD)/$(PARTITION)/placed.odb CHECK_SDC=$(FLOW_ROOT)/$$sdc \
			openroad -exit -no_init -threads $(NUM_CORES) $(FLOW_ROOT)/flow/lib/check_place.tcl > $$log 2>&1 \
			|| { tail -20 $$log; exit 1; }; \
		if grep -E 'STA-0(349|361|363|366|473)|unconstrained endpoint' $$log; then \
			echo "FAIL: $$sdc, see $$log"; exit 1; \
		fi; \
		grep '^check_place' $$log; \
	done

# Full sign-off from a clean checkout
# Every level is built to GDS, the chip with the partition's views from its routed database, and the project's
# own checks run on the result. The own checks take VIEWS_FROM=final too: the chip's stages count the
# partition's views, and with the default (views from the placed database) the scan shift's dependency on the
# final databases would rebuild the chip on other views. The target fails unless every level says SIGNOFF
# PASS and every own check passes, after all have run.
signoff:
	$(MAKE) --no-print-directory VIEWS_FROM=final signoff-$(PARTITION)
	$(MAKE) --no-print-directory VIEWS_FROM=final views-$(PARTITION) signoff-$(TOP)
	rm -rf $(BUILD)/checks
	$(MAKE) --no-print-directory -k VIEWS_FROM=final own-checks; echo $$? > $(BUILD)/own-checks.status
	@$(MAKE) --no-print-directory signoff-gate

# Verdict of the full sign-off
# Every level must say SIGNOFF PASS, the own checks' make must end with status 0 (a check that stops before
# its verdict ends with another), and no log of build/checks may hold a failed verdict.
.PHONY: signoff-gate
signoff-gate:
	@fail=0; for block in $(PARTITION) $(TOP); do \
		verdict=$$(tail -1 $(BUILD)/signoff-$$block.log 2>/dev/null); echo "$$block: $${verdict:-no verdict}"; \
		case "$$verdict" in "SIGNOFF PASS"*) ;; *) fail=1 ;; esac; \
	done; \
	status=$$(cat $(BUILD)/own-checks.status 2>/dev/null); \
	if [ "$$status" != 0 ]; then echo "own checks: FAIL (make exit status $${status:-unknown})"; fail=1; fi; \
	grep -h -E ': (PASS|FAIL)' $(BUILD)/checks/*.log 2>/dev/null || { echo "own checks: no result"; fail=1; }; \
	if grep -q -h -E ': FAIL' $(BUILD)/checks/*.log 2>/dev/null; then fail=1; fi; \
	if [ $$fail -ne 0 ]; then echo "signoff: FAIL"; else echo "signoff: PASS"; fi; \
	exit $$fail

views: $(addprefix views-,$(BLOCKS))

# The project's own checks
# Each fragment adds its targets to OWN_CHECKS and writes its log under build/checks.
OWN_CHECKS :=
SCAN_PARTITION_DB ?= $(BUILD)/$(PARTITION)/final.odb
SCAN_CHIP_DB ?= $(BUILD)/$(TOP)/final.odb
-include $(sort $(wildcard tools/*.mk))

# Flush every chain of both levels on the final databases
OWN_CHECKS += check-scan-shift
.PHONY: check-scan-shift
check-scan-shift:
	@mkdir -p $(BUILD)/checks
	@$(MAKE) --no-print-directory scan-shift > $(BUILD)/checks/scan-shift.log 2>&1; status=$$?; \
		if ! grep -q -E '^scan-shift [a-z_]+: (PASS|FAIL)' $(BUILD)/checks/scan-shift.log; then \
			echo "scan-shift: FAIL (no verdict, exit status $$status)" >> $(BUILD)/checks/scan-shift.log; \
		elif [ $$status -ne 0 ] && ! grep -q -E '^scan-shift [a-z_]+: FAIL' $(BUILD)/checks/scan-shift.log; then \
			echo "scan-shift: FAIL (exit status $$status)" >> $(BUILD)/checks/scan-shift.log; \
		fi; \
		grep -E '^scan-shift' $(BUILD)/checks/scan-shift.log; exit $$status

# Run the scan check once more with a spare scan flop's D on a functional net, which must fail
OWN_CHECKS += check-scan-spare-fault
.PHONY: check-scan-spare-fault
check-scan-spare-fault:
	@mkdir -p $(BUILD)/checks $(BUILD)/scan_shift
	@$(MAKE) --no-print-directory scan-shift-spare-fault > $(BUILD)/scan_shift/spare_fault_run.log 2>&1; status=$$?; \
		if [ $$status -eq 0 ]; then echo "scan-spare-fault: PASS (an untied spare flop stops the scan check)"; \
		else echo "scan-spare-fault: FAIL (see $(BUILD)/scan_shift/spare_fault_run.log)"; fi | tee $(BUILD)/checks/scan-spare-fault.log; \
		exit $$status

.PHONY: own-checks
own-checks: $(OWN_CHECKS)

clean:
	rm -rf $(addprefix $(BUILD)/,$(BLOCKS)) $(BUILD)/signoff-early $(BUILD)/signoff $(BUILD)/handoff

# The test command of the README
# Each stage prints a line when it starts and one when it passes, which .ci/run counts. The floorplan check runs
# once more for each planted fault and must fail then.
.PHONY: ci
ci:
	@echo "ci stage: reference model self-test"
	python3 -m model.selftest
	@echo "ci stage passed: reference model self-test"
	@echo "ci stage: lock, design, bench, coverage and mutants of the chip"
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/$(TOP)
	@echo "ci stage passed: lock, design, bench, coverage and mutants of the chip"
	@echo "ci stage: late error returns at the partition's ports"
	$(MAKE) --no-print-directory check-late-error
	@echo "ci stage passed: late error returns"
	@echo "ci stage: equivalence proofs of surviving mutants (each with a counterpart that must differ)"
	$(MAKE) --no-print-directory check-survivor-proof
	@echo "ci stage passed: survivor proofs"
	@echo "ci stage: partition through global placement, early sign-off of every level"
	$(MAKE) --no-print-directory ci-place
	@echo "ci stage passed: placement and early sign-off"
	@echo "ci stage: partition floorplan and scan targets"
	STAGE_DB=$(BUILD)/$(PARTITION)/placed.odb openroad -exit -no_init -threads $(NUM_CORES) tools/check_partition_floorplan.tcl
	@echo "ci stage passed: floorplan and scan targets"
	@echo "ci stage: floorplan check with planted faults"
	@for fault in orientation chain; do \
		if CHECK_FAULT=$$fault STAGE_DB=$(BUILD)/$(PARTITION)/placed.odb openroad -exit -no_init -threads $(NUM_CORES) \
			tools/check_partition_floorplan.tcl > $(BUILD)/ci/planted_$$fault.log 2>&1; then \
			echo "FAIL: the floorplan check passed the planted fault $$fault"; exit 1; \
		fi; \
		grep -q '^FAIL' $(BUILD)/ci/planted_$$fault.log || { echo "FAIL: planted $$fault stopped the check early"; exit 1; }; \
		grep '^FAIL' $(BUILD)/ci/planted_$$fault.log | sed "s/^/planted $$fault, as intended: /"; \
	done
	@echo "ci stage passed: floorplan check with planted faults"
	@echo "ci stage: TopMetal2 wide-space deck on planted pairs"
	$(MAKE) --no-print-directory check-tm2-wide-space-planted
	@echo "ci stage passed: TopMetal2 wide-space deck"
