# Jarrah-FDE implementation

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_ROOT := $(CURDIR)
export FLOW_HOME ?= /opt/orfs/flow
export NUM_CORES := 4
export TMPDIR := /tmp

BUILD := $(FLOW_ROOT)/build
BLOCKS := $(patsubst flow/%/config.mk,%,$(wildcard flow/*/config.mk))
PARTITION := fde_stream
TOP := jarrah_chip

RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_fde_stream := $(RTL_COMMON) $(sort $(wildcard rtl/fde_stream/*.sv))
RTL_jarrah_chip := $(RTL_COMMON) $(sort $(wildcard rtl/chip/*.sv)) $(wildcard build/fde_stream/views/*/* build/fde_stream/views/*.lef)
LIBRARY := $(sort $(wildcard flow/lib/*.tcl))

.PHONY: all early ci-place signoff views clean FORCE
all: $(addprefix place-,$(BLOCKS))

# Run ORFS for one block
# $(1) block, then the ORFS targets
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1)/orfs \
	BLOCK_SDC=$(FLOW_ROOT)/constraints/$(1).func.sdc NUM_CORES=$(NUM_CORES)

results = $(BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base

# Keep the config.mk lines up to the heading of the next stage
# The stage sums then change only with the settings that a stage and those before it read.
config_upto = awk '/^\# $(2)$$/ {exit} {print}' flow/$(1)/config.mk

# Write a stage's sum of its inputs
# The sum file is rewritten only when the content of an input changed, so the stage behind it is
# redone on content and not on dates.
define write_sum
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(wildcard $(2))) /dev/null; $(3); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

define block_rules
# Synthesis
$(BUILD)/$(1)/synth.sum: FORCE
	$$(call write_sum,$(1),$(RTL_$(1)) constraints/$(1).func.sdc,$$(call config_upto,$(1),Floorplan))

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
	$$(call write_sum,$(1),$(BUILD)/$(1)/synth.v flow/$(1)/*.tcl constraints/$(1).func.sdc $(LIBRARY),$$(call config_upto,$(1),Placement))

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.sum
	@echo "== floorplan of $(1)"
	$$(call orfs,$(1)) do-floorplan > $(BUILD)/$(1)/floorplan.log 2>&1 || { tail -40 $(BUILD)/$(1)/floorplan.log; exit 1; }
	@grep -E '^(Error|ERROR|\[ERROR|\[WARNING (PDN|MPL|PPL))' $(BUILD)/$(1)/floorplan.log || true
	@test -s $(call results,$(1))/2_floorplan.odb
	cp $(call results,$(1))/2_floorplan.odb $$@

# Restore the source constraints for placement
# scan_replace swaps the flops' pins, and OpenSTA then writes the exceptions that named them without their -to.
	cp constraints/$(1).func.sdc $(call results,$(1))/2_1_floorplan.sdc
	cp constraints/$(1).func.sdc $(call results,$(1))/2_floorplan.sdc

# Placement through global placement, repair and legalisation
$(BUILD)/$(1)/placed.sum: $(BUILD)/$(1)/floorplan.odb FORCE
	$$(call write_sum,$(1),$(BUILD)/$(1)/floorplan.odb flow/$(1)/*.tcl constraints/$(1).*.sdc $(LIBRARY),$$(call config_upto,$(1),Clock tree))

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

# Clock tree, routing and finishing
$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/placed.odb
	@echo "== clock tree of $(1)"
	$$(call orfs,$(1)) do-cts > $(BUILD)/$(1)/cts.log 2>&1 || { tail -40 $(BUILD)/$(1)/cts.log; exit 1; }
	@grep -E '^(Error|ERROR|\[ERROR)' $(BUILD)/$(1)/cts.log || true
	cp $(call results,$(1))/4_cts.odb $$@

$(BUILD)/$(1)/routed.odb: $(BUILD)/$(1)/cts.odb
	@echo "== routing of $(1)"
	$$(call orfs,$(1)) do-route > $(BUILD)/$(1)/route.log 2>&1 || { tail -40 $(BUILD)/$(1)/route.log; exit 1; }
	@grep -E '^(Error|ERROR|\[ERROR)' $(BUILD)/$(1)/route.log || true
	cp $(call results,$(1))/5_route.odb $$@

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/routed.odb
	@echo "== finishing of $(1)"
	$$(call orfs,$(1)) do-finish > $(BUILD)/$(1)/finish.log 2>&1 || { tail -40 $(BUILD)/$(1)/finish.log; exit 1; }
	@grep -E '^(Error|ERROR|\[ERROR)' $(BUILD)/$(1)/finish.log || true
	cp $(call results,$(1))/6_final.gds $(BUILD)/$(1)/final.gds
	cp $(call results,$(1))/6_final.odb $$@

.PHONY: synth-$(1) floorplan-$(1) place-$(1) timing-$(1) picture-$(1) early-$(1) final-$(1) signoff-$(1) views-$(1)
synth-$(1): $(BUILD)/$(1)/synth.odb
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
place-$(1): $(BUILD)/$(1)/placed.odb $(BUILD)/$(1)/reports/placed_timing.rpt
timing-$(1): $(BUILD)/$(1)/reports/placed_timing.rpt
picture-$(1): $(BUILD)/$(1)/reports/placed.png
final-$(1): $(BUILD)/$(1)/final.odb

signoff-$(1): final-$(1)
	signoff run signoff/$(1).toml --out $(BUILD)/signoff/$(1)

# Write each timing view in a session of its own
# With several corners loaded, every view gets the slow corner's clock-to-output. The views come from the
# placed database, so they are estimates without a clock tree or routing, and no GDS is copied yet.
# Without a tree the clock port drives every register on one net, and the views would give its wire delay
# (5.6 to 18.6 ns at the slow corner) as clock insertion. The insertion is zeroed, so the views time the
# registers against an ideal clock like the chip's own registers at placement.
# A block's config names no typical Liberty, so the typical list is its slow list with the corner renamed;
# the value is passed unexpanded and ORFS expands it against the block's own SLOW_LIB_FILES.
views-$(1): $(BUILD)/$(1)/views/$(1).lef

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/placed.odb
	@mkdir -p $(BUILD)/$(1)/views
	@for corner in slow typ fast; do \
		echo "== $$$$corner views of $(1) from placement"; \
		$$(call orfs,$(1)) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=$$$$corner \
			'TYP_LIB_FILES=$$$$(subst slow_1p08V_125C,typ_1p20V_25C,$$$$(SLOW_LIB_FILES))' \
			> $(BUILD)/$(1)/views/$$$$corner.log 2>&1 || { tail -20 $(BUILD)/$(1)/views/$$$$corner.log; exit 1; }; \
		mkdir -p $(BUILD)/$(1)/views/$$$$corner; \
		{ echo "/* Clock tree paths set to zero by the views rule of the Makefile */"; \
			perl -0pe 's/(_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\(")[^"]+("\);\s+\}\s+cell_fall\(scalar\) \{\s+values\(")[^"]+/$$$${1}0.0$$$${2}0.0/g' \
			$(call results,$(1))/$(1)_$$$$corner.lib; } > $(BUILD)/$(1)/views/$$$$corner/$(1).lib; \
	done
	cp $(call results,$(1))/3_place.sdc $(BUILD)/$(1)/views/$(1).sdc
	cp $(call results,$(1))/$(1).lef $$@
endef

$(foreach block,$(BLOCKS),$(eval $(call block_rules,$(block))))

# The top is synthesized against the partition's views
$(BUILD)/$(TOP)/synth.sum: $(BUILD)/$(PARTITION)/views/$(PARTITION).lef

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

signoff: $(addprefix signoff-,$(BLOCKS))

views: $(addprefix views-,$(BLOCKS))

clean:
	rm -rf $(addprefix $(BUILD)/,$(BLOCKS)) $(BUILD)/signoff-early $(BUILD)/signoff

# The test command of the README
# The floorplan check runs once more with a planted fault and must fail then.
.PHONY: ci
ci:
	@echo "== reference model self-test"
	python3 -m model.selftest
	@echo "== lock, design, bench, coverage and mutants"
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/$(TOP)
	@echo "== partition through global placement, early sign-off of every level"
	$(MAKE) --no-print-directory ci-place
	@echo "== partition floorplan and scan targets"
	STAGE_DB=$(BUILD)/$(PARTITION)/placed.odb openroad -exit -no_init -threads $(NUM_CORES) tools/check_partition_floorplan.tcl
	@if CHECK_FAULT=orientation STAGE_DB=$(BUILD)/$(PARTITION)/placed.odb \
		openroad -exit -no_init -threads $(NUM_CORES) tools/check_partition_floorplan.tcl > $(BUILD)/ci/planted.log 2>&1; then \
		echo "FAIL: the floorplan check passed a planted fault"; exit 1; \
	else \
		grep -c '^FAIL' $(BUILD)/ci/planted.log | sed 's/^/floorplan check with a planted fault: /; s/$$/ failures, as intended/'; \
	fi
