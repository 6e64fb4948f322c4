# Hand-off views of both levels

HANDOFF_FROM ?= $(BUILD)
HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_RUN ?= the final databases in $(HANDOFF_FROM)
HANDOFF_THREADS ?= 2
HANDOFF_MANIFEST ?= runs/handoff_manifest.rst
HANDOFF_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift
HANDOFF_LEVELS := $(PARTITION) $(TOP)
# The folder of each level's final database under HANDOFF_FROM
HANDOFF_DB_$(PARTITION) := $(PARTITION)
HANDOFF_DB_$(TOP) ?= $(TOP)
HANDOFF_WRITERS := $(addprefix tools/handoff/,corners.tcl extract.tcl sdc.tcl same_layout.py)
HANDOFF_READERS := $(addprefix tools/handoff/,corners.tcl readback.sh read_views.tcl read_gds.py)

handoff_part = $(HANDOFF_OUT)/$(PARTITION)/$(PARTITION)
handoff_env = FLOW_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) HANDOFF_DIR=$(HANDOFF_OUT) HANDOFF_PARTITION=$(PARTITION) \
	HANDOFF_THREADS=$(HANDOFF_THREADS)
handoff_openroad = openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)

.PHONY: handoff handoff-readback
handoff: $(HANDOFF_MANIFEST)

# Sum the inputs of the hand-off
# The sum passes over a file that is missing, so each input is looked for first.
$(HANDOFF_OUT)/handoff.sum: FORCE
	@for file in $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_FROM)/$(HANDOFF_DB_$(level))/final.odb $(HANDOFF_FROM)/$(HANDOFF_DB_$(level))/final.gds) \
		$(HANDOFF_FROM)/$(PARTITION)/views/$(PARTITION).lef $(HANDOFF_FROM)/$(PARTITION)/views/$(PARTITION).gds \
		$(foreach corner,slow typ fast,$(HANDOFF_FROM)/$(PARTITION)/views/$(corner)/$(PARTITION).lib); do \
		test -s $$file || { echo "handoff: missing $$file; run make signoff first, or name a build with HANDOFF_FROM"; exit 1; }; \
	done
	$(call write_sum,,$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_FROM)/$(HANDOFF_DB_$(level))/final.odb $(HANDOFF_FROM)/$(HANDOFF_DB_$(level))/final.gds) \
		$(HANDOFF_FROM)/$(PARTITION)/views/*/$(PARTITION).lib \
		$(HANDOFF_FROM)/$(PARTITION)/views/$(PARTITION).lef constraints/*.func.sdc constraints/*.shift.sdc $(HANDOFF_WRITERS) \
		$(HANDOFF_RULES) /opt/signoff/sdc.tcl,echo $(HANDOFF_CORNERS) $(HANDOFF_MODES) $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DB_$(level))))

# Copy the partition's GDS, LEF and Liberty
# The views rule writes its Liberty from the routed block only with VIEWS_FROM=final, and then copies the
# final GDS beside it for the chip to merge. Both are checked here. The GDS is compared shape by shape, since
# a rebuilt final GDS of the same layout differs from the views' copy in its time stamps.
$(handoff_part).gds $(handoff_part).lef $(foreach corner,$(HANDOFF_CORNERS),$(handoff_part).$(corner).lib) &: $(HANDOFF_OUT)/handoff.sum
	@mkdir -p $(@D)
	@echo "== hand-off: $(PARTITION) GDS, LEF and Liberty"
	@for corner in slow typ fast; do \
		head -1 $(HANDOFF_FROM)/$(PARTITION)/views/$$corner/$(PARTITION).lib | grep -q 'Written from the routed block' || \
			{ echo "handoff: the $$corner Liberty was not written from the routed block; run make VIEWS_FROM=final views-$(PARTITION)"; exit 1; }; \
	done
	@$(PYTHON_EXE) tools/handoff/same_layout.py $(HANDOFF_FROM)/$(PARTITION)/views/$(PARTITION).gds $(HANDOFF_FROM)/$(PARTITION)/final.gds || \
		{ echo "handoff: the partition's views are not of its final GDS; run make VIEWS_FROM=final views-$(PARTITION)"; exit 1; }
	cp $(HANDOFF_FROM)/$(PARTITION)/final.gds $(handoff_part).gds
	cp $(HANDOFF_FROM)/$(PARTITION)/views/$(PARTITION).lef $(handoff_part).lef
	cp $(HANDOFF_FROM)/$(PARTITION)/views/slow/$(PARTITION).lib $(handoff_part).slow_1p08V_125C.lib
	cp $(HANDOFF_FROM)/$(PARTITION)/views/typ/$(PARTITION).lib $(handoff_part).typ_1p20V_25C.lib
	cp $(HANDOFF_FROM)/$(PARTITION)/views/fast/$(PARTITION).lib $(handoff_part).fast_1p32V_m40C.lib

# Copy the chip's GDS with seal ring and fill (release 1.1's)
$(HANDOFF_OUT)/$(TOP)/$(TOP).gds: $(HANDOFF_OUT)/handoff.sum
	@mkdir -p $(@D)
	@echo "== hand-off: $(TOP) GDS"
	cp $(HANDOFF_FROM)/$(HANDOFF_DB_$(TOP))/final.gds $@

# Netlists, parasitics and constraints of one level
# $(1) level
define handoff_level
$(HANDOFF_OUT)/$(1)/$(1).v $(HANDOFF_OUT)/$(1)/$(1).pg.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(1)/$(1).$(corner).spef) &: \
		$(HANDOFF_OUT)/handoff.sum
	@mkdir -p $(HANDOFF_OUT)/$(1) $(HANDOFF_OUT)/logs
	@echo "== hand-off: $(1) netlists and parasitics"
	$(handoff_env) HANDOFF_LEVEL=$(1) HANDOFF_LEVEL_DIR=$(HANDOFF_OUT)/$(1) HANDOFF_DB=$(HANDOFF_FROM)/$(HANDOFF_DB_$(1))/final.odb \
		HANDOFF_RULES=$(HANDOFF_RULES) $(handoff_openroad) $(FLOW_ROOT)/tools/handoff/extract.tcl \
		> $(HANDOFF_OUT)/logs/$(1).extract.log 2>&1 || { tail -20 $(HANDOFF_OUT)/logs/$(1).extract.log; exit 1; }
	@grep '^extract:' $(HANDOFF_OUT)/logs/$(1).extract.log

$(HANDOFF_OUT)/$(1)/$(1).%.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(1)/$(1).$(corner).spef) \
		$(foreach corner,$(HANDOFF_CORNERS),$(handoff_part).$(corner).lib)
	@echo "== hand-off: $(1) constraints of mode $$*"
	$(handoff_env) HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$* HANDOFF_DB=$(HANDOFF_FROM)/$(HANDOFF_DB_$(1))/final.odb \
		$(handoff_openroad) $(FLOW_ROOT)/tools/handoff/sdc.tcl \
		> $(HANDOFF_OUT)/logs/$(1).$$*.sdc.log 2>&1 || { tail -20 $(HANDOFF_OUT)/logs/$(1).$$*.sdc.log; exit 1; }
	@grep '^sdc:' $(HANDOFF_OUT)/logs/$(1).$$*.sdc.log
	@test -s $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

HANDOFF_VIEWS := $(handoff_part).gds $(handoff_part).lef $(foreach corner,$(HANDOFF_CORNERS),$(handoff_part).$(corner).lib) \
	$(HANDOFF_OUT)/$(TOP)/$(TOP).gds \
	$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_OUT)/$(level)/$(level).v \
		$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/$(level)/$(level).$(mode).sdc))

# Read every view back
# The stamp is written only when every view reads cleanly, so a failed read-back runs again.
$(HANDOFF_OUT)/logs/readback.pass: $(HANDOFF_VIEWS) $(HANDOFF_READERS)
	@rm -f $@
	@echo "== hand-off: read-back"
	$(handoff_env) tools/handoff/readback.sh $(HANDOFF_OUT) $(PARTITION) $(TOP) | tee $(HANDOFF_OUT)/logs/readback.log
	@touch $@

# Read back a folder as it stands, such as a copy with a planted fault
handoff-readback:
	$(handoff_env) tools/handoff/readback.sh $(HANDOFF_OUT) $(PARTITION) $(TOP)

# List every view with its size, sum and origin
$(HANDOFF_MANIFEST): $(HANDOFF_OUT)/logs/readback.pass tools/handoff/manifest.py
	python3 tools/handoff/manifest.py --folder $(HANDOFF_OUT) --levels $(HANDOFF_LEVELS) --source $(HANDOFF_FROM) \
		$(foreach level,$(HANDOFF_LEVELS),--database $(level)=$(HANDOFF_DB_$(level))) \
		--run "$(HANDOFF_RUN)" --rules $(HANDOFF_RULES) --readback $(HANDOFF_OUT)/logs/readback.log --output $@
