# Physical and timing checks across the hierarchy

CHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECK_TOOLS := $(CHECK_ROOT)/tools
FLOW_HOME ?= /opt/orfs/flow

# Inputs
CHECK_OUT ?= $(CHECK_ROOT)/build/checks
CHECK_SIGNOFF ?= $(CHECK_ROOT)/build/signoff
CHECK_CHIP_DB ?= $(CHECK_ROOT)/build/jarrah_chip/final.odb
CHECK_PARTITION_DB ?= $(CHECK_ROOT)/build/fde_stream/final.odb
CHECK_VIEWS ?= $(CHECK_ROOT)/build/fde_stream/views
CHECK_CHIP_IR ?= $(CHECK_SIGNOFF)/jarrah_chip/report.json
CHECK_PARTITION_IR ?= $(CHECK_SIGNOFF)/fde_stream/report.json

# Parasitics, extracted by sign-off or estimated from the databases
# With CHECK_PARASITICS=estimate the netlists and wires come from the two databases, and the flat
# timing uses ideal clocks unless CHECK_CLOCKS=propagated is given.
CHECK_PARASITICS ?= extracted
ifeq ($(CHECK_PARASITICS),estimate)
CHECK_CHIP_NETLIST ?= $(CHECK_OUT)/estimate/jarrah_chip.v
CHECK_PARTITION_NETLIST ?= $(CHECK_OUT)/estimate/fde_stream.v
CHECK_CHIP_SPEF ?= $(CHECK_OUT)/estimate/jarrah_chip.spef
CHECK_PARTITION_SPEF ?= $(CHECK_OUT)/estimate/fde_stream.spef
CHECK_CLOCKS ?= ideal
else
CHECK_CHIP_NETLIST ?= $(CHECK_SIGNOFF)/jarrah_chip/layout/final.v
CHECK_PARTITION_NETLIST ?= $(CHECK_SIGNOFF)/fde_stream/layout/final.v
CHECK_CHIP_SPEF ?= $(CHECK_SIGNOFF)/jarrah_chip/parasitics/CORNER.spef
CHECK_PARTITION_SPEF ?= $(CHECK_SIGNOFF)/fde_stream/parasitics/CORNER.spef
CHECK_CLOCKS ?= propagated
endif

# Sessions
CHECK_THREADS ?= 3
CHECK_TIMEOUT ?= 3600
CHECK_FAULT ?=
CHECK_CORNERS := slow fast
CHECK_MODES := func shift

check_env = FLOW_ROOT=$(CHECK_ROOT) FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp CHECK_FAULT=$(CHECK_FAULT) \
	PARASITICS=$(CHECK_PARASITICS) CLOCKS=$(CHECK_CLOCKS) \
	CHIP_NETLIST=$(CHECK_CHIP_NETLIST) PARTITION_NETLIST=$(CHECK_PARTITION_NETLIST) \
	CHIP_SPEF=$(CHECK_CHIP_SPEF) PARTITION_SPEF=$(CHECK_PARTITION_SPEF)

# Write netlists and estimated wires of both levels
# $(1) check name
define estimate_levels
if [ "$(CHECK_PARASITICS)" = estimate ]; then \
		mkdir -p $(CHECK_OUT)/estimate; \
		for level in jarrah_chip:$(CHECK_CHIP_DB) fde_stream:$(CHECK_PARTITION_DB); do \
			name=$${level%%:*}; database=$${level#*:}; \
			echo "== $(1): netlist and estimated wires of $$name from $$(basename $$database)"; \
			if [ ! -r "$$database" ]; then \
				echo "$(1): FAIL (missing input $$database)" | tee $(CHECK_OUT)/$(1).log; exit 1; \
			fi; \
			LEVEL_DB=$$database LEVEL_VERILOG=$(CHECK_OUT)/estimate/$$name.v LEVEL_SPEF=$(CHECK_OUT)/estimate/$$name.spef \
				PARTITION_VIEWS=$(CHECK_VIEWS) $(check_env) timeout $(CHECK_TIMEOUT) \
				openroad -no_init -exit -threads $(CHECK_THREADS) $(CHECK_TOOLS)/level_estimate.tcl \
				> $(CHECK_OUT)/estimate/$$name.log 2>&1; \
			if [ ! -s $(CHECK_OUT)/estimate/$$name.spef ] || ! grep -q '^level_estimate: wrote' $(CHECK_OUT)/estimate/$$name.log; then \
				tail -5 $(CHECK_OUT)/estimate/$$name.log; \
				echo "$(1): FAIL (no estimate for $$name)" | tee $(CHECK_OUT)/$(1).log; exit 1; \
			fi; \
		done; \
	fi
endef

# Run one STA session of a check
# $(1) check name, $(2) script, $(3) record stem, $(4) mode, $(5) corner
define sta_session
	echo "== $(1): $(4) mode, $(5) corner"; \
	rm -f $(CHECK_OUT)/$(3).tsv; \
	CHECK_MODE=$(4) CHECK_CORNER=$(5) CHECK_RECORD=$(CHECK_OUT)/$(3).tsv \
		CHECK_SDC=$(CHECK_ROOT)/constraints/jarrah_chip.$(4).sdc $(check_env) \
		timeout $(CHECK_TIMEOUT) sta -no_init -no_splash -threads $(CHECK_THREADS) -exit $(CHECK_TOOLS)/$(2) 2>&1 \
		| tee $(CHECK_OUT)/$(3).log | grep --line-buffered '^check-'
endef

# Each check writes its verdict to $(CHECK_OUT)/CHECK.log, the session logs go into folders below it
OWN_CHECKS += check-flat-timing check-clock-tree check-lane-table check-partition-budget check-ir-split check-top-layer
.PHONY: check-flat-timing check-clock-tree check-lane-table check-partition-budget check-ir-split check-top-layer

# Flat timing, every mode at both corners
check-flat-timing:
	@mkdir -p $(CHECK_OUT)/flat_timing && rm -f $(CHECK_OUT)/$@.log
	@$(call estimate_levels,$@)
	@for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
		$(call sta_session,$@,flat_timing.tcl,flat_timing/$$mode.$$corner,$$mode,$$corner); \
	done; done; true
	@python3 $(CHECK_TOOLS)/check_tables.py flat-timing --log $(CHECK_OUT)/$@.log \
		$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECK_OUT)/flat_timing/$(mode).$(corner).tsv))

# Core clock insertion and skew at both corners
check-clock-tree:
	@mkdir -p $(CHECK_OUT)/clock_tree && rm -f $(CHECK_OUT)/$@.log
	@$(call estimate_levels,$@)
	@for corner in $(CHECK_CORNERS); do \
		$(call sta_session,$@,clock_tree.tcl,clock_tree/$$corner,func,$$corner); \
	done; true
	@python3 $(CHECK_TOOLS)/check_tables.py clock-tree --log $(CHECK_OUT)/$@.log \
		$(foreach corner,$(CHECK_CORNERS),$(CHECK_OUT)/clock_tree/$(corner).tsv)

# Lane table at both corners, also written as reStructuredText for the run records
# LANE_RUN names the run in the table. The build folder records no commit, so the default names the
# checkout's, which is right only when the build was made from it.
LANE_RUN ?= the build of $(shell git -C $(CHECK_ROOT) rev-parse --short HEAD)$(shell git -C $(CHECK_ROOT) diff --quiet HEAD || echo " with local changes")
LANE_COMMAND ?= make check-lane-table
LANE_COPY ?=
check-lane-table:
	@if [ -n "$(LANE_COPY)" ] && [ -n "$(CHECK_FAULT)" ]; then \
		echo "$@: FAIL (no table is written to $(LANE_COPY) with a planted fault)"; exit 1; \
	fi
	@mkdir -p $(CHECK_OUT)/lane_table && rm -f $(CHECK_OUT)/$@.log $(CHECK_OUT)/lane_table.rst
	@$(call estimate_levels,$@)
	@for corner in $(CHECK_CORNERS); do \
		$(call sta_session,$@,lane_table.tcl,lane_table/$$corner,func,$$corner); \
	done; true
	@python3 $(CHECK_TOOLS)/check_tables.py lane-table --log $(CHECK_OUT)/$@.log --run "$(LANE_RUN)" \
		--command "$(LANE_COMMAND)" --rst $(CHECK_OUT)/lane_table.rst $(if $(LANE_COPY),--rst $(LANE_COPY)) \
		$(foreach corner,$(CHECK_CORNERS),$(CHECK_OUT)/lane_table/$(corner).tsv)

# Regenerate tools/lane_table.rst from the current build
# The table is written even when a lane fails, and the target then fails with the check.
.PHONY: lane-table
lane-table: LANE_COMMAND = make lane-table
lane-table: LANE_COPY = $(CHECK_TOOLS)/lane_table.rst
lane-table: check-lane-table

# Partition utilization and channel widths
# The script prints its own verdict, so a session that ends without one has crashed.
check-partition-budget:
	@mkdir -p $(CHECK_OUT)/partition_budget && rm -f $(CHECK_OUT)/$@.log
	@echo "== $@: $(notdir $(CHECK_PARTITION_DB)) of the partition, $(notdir $(CHECK_CHIP_DB)) of the chip"
	@PARTITION_DB=$(CHECK_PARTITION_DB) CHIP_DB=$(CHECK_CHIP_DB) $(check_env) timeout $(CHECK_TIMEOUT) \
		openroad -no_init -exit -threads $(CHECK_THREADS) $(CHECK_TOOLS)/partition_budget.tcl \
		> $(CHECK_OUT)/partition_budget/session.log 2>&1; true
	@grep -v -E '^(OpenROAD|Features|This program|Components|\[INFO ORD)' $(CHECK_OUT)/partition_budget/session.log \
		> $(CHECK_OUT)/$@.log; true
	@if ! tail -1 $(CHECK_OUT)/$@.log | grep -q '^$@: \(PASS\|FAIL\)'; then \
		echo "$@: FAIL (the session ended without a verdict, see $(CHECK_OUT)/partition_budget/session.log)" >> $(CHECK_OUT)/$@.log; \
	fi
	@cat $(CHECK_OUT)/$@.log
	@tail -1 $(CHECK_OUT)/$@.log | grep -q '^$@: PASS$$'

# Signal layers of the routed chip
# Stands in for the sign-off's top_layer item, which counts the bond pads on TopMetal2 as signal routing.
check-top-layer:
	@mkdir -p $(CHECK_OUT)/top_layer && rm -f $(CHECK_OUT)/$@.log
	@echo "== $@: $(notdir $(CHECK_CHIP_DB)) of the chip"
	@CHIP_DB=$(CHECK_CHIP_DB) $(check_env) timeout $(CHECK_TIMEOUT) \
		openroad -no_init -exit -threads 1 $(CHECK_TOOLS)/top_layer.tcl > $(CHECK_OUT)/top_layer/session.log 2>&1; true
	@grep -v -E '^(OpenROAD|Features|This program|Components|\[INFO ORD)' $(CHECK_OUT)/top_layer/session.log \
		> $(CHECK_OUT)/$@.log; true
	@if ! tail -1 $(CHECK_OUT)/$@.log | grep -q '^$@: \(PASS\|FAIL\)'; then \
		echo "$@: FAIL (the session ended without a verdict, see $(CHECK_OUT)/top_layer/session.log)" >> $(CHECK_OUT)/$@.log; \
	fi
	@cat $(CHECK_OUT)/$@.log
	@tail -1 $(CHECK_OUT)/$@.log | grep -q '^$@: PASS$$'

# IR-drop split between the levels
check-ir-split:
	@mkdir -p $(CHECK_OUT)
	@echo "== $@: $(CHECK_PARTITION_IR) and $(CHECK_CHIP_IR)"
	@python3 $(CHECK_TOOLS)/check_tables.py ir-split --log $(CHECK_OUT)/$@.log \
		--partition-ir $(CHECK_PARTITION_IR) --chip-ir $(CHECK_CHIP_IR) --fault "$(CHECK_FAULT)"
