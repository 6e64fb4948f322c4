# Release 1.2 as a metal-only ECO on the routed chip of release 1.1

ECO12_DIR := eco/release_1.2
ECO12_RESULTS := $(ECO12_BUILD)/orfs/results/ihp-sg13g2/$(TOP)/base
ECO12_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO12_MODES := func shift
ECO12_CORNERS := slow typ fast

# Run ORFS for release 1.2, in its own work folder
eco12_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/eco/config.mk WORK_HOME=$(ECO12_BUILD)/orfs ECO_SOURCE=$(ECO12_BUILD)/src \
	BLOCK_SDC=$(FLOW_ROOT)/constraints/$(TOP).flow.sdc NUM_CORES=$(NUM_CORES)

# Time a database in every mode and corner, a session each, side by side
# $(1) database, $(2) its parasitics, $(3) output folder, $(4) nets to time through
define eco12_timing
	rm -rf $(3) && mkdir -p $(3)
	for mode in $(ECO12_MODES); do for corner in $(ECO12_CORNERS); do \
		STAGE_DB=$(1) STAGE_SPEF=$(2) TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_NETS=$(4) \
			PARTITION_VIEWS=$(BUILD)/$(PARTITION)/views TIMING_OUTPUT=$(3)/$$mode.$$corner.tsv \
			openroad -exit -no_init -threads 2 $(FLOW_ROOT)/$(ECO12_DIR)/timing.tcl > $(3)/$$mode.$$corner.log 2>&1 & \
	done; done; status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	if [ $$status -ne 0 ]; then tail -5 $(3)/*.log; exit 1; fi
	@ls $(3)/*.tsv | wc -l | grep -qx 6 || { echo "FAIL: a timing session wrote no result in $(3)"; exit 1; }
endef

# Synthesis of the release 1.2 RTL, for equiv and rtl, and for the gate change
$(ECO12_BUILD)/synth.sum: $(ECO12_BUILD)/design.json FORCE
	$(call write_sum,$(ECO12),$(ECO12_BUILD)/src.sum eco/config.mk constraints/$(TOP).*.sdc $(VIEWS_INPUTS_$(TOP)),$(call config_upto,$(TOP),Floorplan))

$(ECO12_BUILD)/synth.odb: $(ECO12_BUILD)/synth.sum
	@echo "== synthesis of release 1.2"
	$(eco12_orfs) clean_synth
	$(eco12_orfs) synth > $(ECO12_BUILD)/synth.log 2>&1 || { tail -40 $(ECO12_BUILD)/synth.log; exit 1; }
	@test -s $(ECO12_RESULTS)/1_synth.odb
	cp $(ECO12_RESULTS)/1_2_yosys.v $(ECO12_BUILD)/synth.v
	cp $(ECO12_RESULTS)/1_synth.odb $@

# Start from release 1.1's routed chip, as its release record gives it
# Like release 1.1's check, it runs under make -n and make -q too, since a checkout dates the record newer
# than a restored build.
$(ECO12_BUILD)/start.ok: $(ECO_BUILD)/final.odb $(ECO12_DIR)/start.md5
	+@mkdir -p $(@D)
	+@md5sum $< | awk '{print $$1}' | cmp -s - <(awk '{print $$1}' $(ECO12_DIR)/start.md5) || \
		{ echo "FAIL: $< is not release 1.1's routed chip (MD5 $$(md5sum $< | awk '{print $$1}'), record $$(awk '{print $$1}' $(ECO12_DIR)/start.md5))"; exit 1; }
	+@echo "eco: the start database is release 1.1's routed chip"
	+@touch $@

# Derive the gate change and read release 1.1's slack
# The header and pattern_request nets that the change can read from are timed with the frame counter's
# endpoints in every mode and corner, on release 1.1's chip with its extracted wires.
ECO12_CHANGE = FLOW_ROOT=$(FLOW_ROOT) ECO_LIBERTY=$(ECO12_LIBERTY) ECO_START=$(ECO_BUILD)/final.odb ECO_SYNTH=$(ECO12_BUILD)/synth.odb

$(ECO12_BUILD)/before.sum: $(ECO12_BUILD)/synth.odb $(ECO12_BUILD)/start.ok FORCE
	$(call write_sum,$(ECO12),$(ECO12_BUILD)/synth.odb $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.spef $(ECO12_DIR)/spare_change.py $(ECO12_DIR)/timing.tcl eco/patch_netlist.py constraints/$(TOP).*.sdc $(VIEWS_INPUTS_$(TOP)),true)

$(ECO12_BUILD)/before/done: $(ECO12_BUILD)/before.sum
	@echo "== gate change of release 1.2 and release 1.1's slack"
	$(ECO12_CHANGE) ECO_MODE=derive ECO_CANDIDATES=$(ECO12_BUILD)/candidates.txt ECO_PLAN=$(ECO12_BUILD)/derive.json \
		openroad -python -exit $(FLOW_ROOT)/$(ECO12_DIR)/spare_change.py > $(ECO12_BUILD)/derive.log 2>&1 || { tail -20 $(ECO12_BUILD)/derive.log; exit 1; }
	@grep '^eco:' $(ECO12_BUILD)/derive.log
	$(call eco12_timing,$(ECO_BUILD)/final.odb,$(ECO_BUILD)/final.spef,$(ECO12_BUILD)/before,$(ECO12_BUILD)/candidates.txt)
	@touch $@

# Map the change onto the north cluster's spares
$(ECO12_BUILD)/mapped.odb: $(ECO12_BUILD)/before/done
	@echo "== spare mapping of release 1.2"
	$(ECO12_CHANGE) ECO_MODE=map ECO_TIMING=$(ECO12_BUILD)/before/func.slow.tsv ECO_OUTPUT=$@.new \
		ECO_PLAN=$(ECO12_BUILD)/plan.json ECO_NETS=$(ECO12_BUILD)/nets.txt ECO_SHAPES=$(ECO12_BUILD)/shapes.txt \
		openroad -python -exit $(FLOW_ROOT)/$(ECO12_DIR)/spare_change.py > $(ECO12_BUILD)/map.log 2>&1 || { tail -20 $(ECO12_BUILD)/map.log; exit 1; }
	@grep '^eco:' $(ECO12_BUILD)/map.log
	mv $@.new $@

# Route the changed nets with every other net kept, in release 1.1's scheme of four sessions
ECO12_WORK := $(ECO12_BUILD)/route
$(ECO12_BUILD)/routed.sum: $(ECO12_BUILD)/mapped.odb FORCE
	$(call write_sum,$(ECO12),$(ECO12_BUILD)/mapped.odb $(ECO12_BUILD)/nets.txt $(ECO12_DIR)/route.tcl $(ECO12_DIR)/route_scratch.tcl eco/splice_routes.py $(ECO12_DIR)/route_finish.tcl $(ECO_BUILD)/final.sdc $(VIEWS_INPUTS_$(TOP)),cat flow/$(TOP)/config.mk)

$(ECO12_BUILD)/routed.odb: $(ECO12_BUILD)/routed.sum
	@echo "== routing of release 1.2"
	rm -rf $(ECO12_WORK)
	mkdir -p $(ECO12_RESULTS) $(ECO12_WORK)
	cp $(ECO12_BUILD)/mapped.odb $(ECO12_RESULTS)/5_route.odb
	cp $(ECO_BUILD)/final.sdc $(ECO12_RESULTS)/5_route.sdc
	$(eco12_orfs) run RUN_SCRIPT=$(FLOW_ROOT)/$(ECO12_DIR)/route.tcl ECO_NETS=$(ECO12_BUILD)/nets.txt \
		ECO_SHAPES=$(ECO12_BUILD)/shapes.txt ECO_WORK=$(ECO12_WORK) > $(ECO12_BUILD)/route.log 2>&1 || { tail -40 $(ECO12_BUILD)/route.log; exit 1; }
	@grep -E '^eco:' $(ECO12_BUILD)/route.log
	$(eco12_orfs) run RUN_SCRIPT=$(FLOW_ROOT)/$(ECO12_DIR)/route_scratch.tcl ECO_WORK=$(ECO12_WORK) \
		> $(ECO12_BUILD)/route_scratch.log 2>&1 || { tail -40 $(ECO12_BUILD)/route_scratch.log; exit 1; }
	@grep -E '^eco:' $(ECO12_BUILD)/route_scratch.log
	ECO_PREPARED=$(ECO12_WORK)/prepared.odb ECO_LEFS=$(ECO12_WORK)/lefs.txt ECO_ROUTED_DEF=$(ECO12_WORK)/routed.def \
		ECO_NETS=$(ECO12_BUILD)/nets.txt ECO_OUTPUT=$(ECO12_WORK)/spliced.odb \
		openroad -python -exit $(FLOW_ROOT)/eco/splice_routes.py > $(ECO12_BUILD)/splice.log 2>&1 || { tail -30 $(ECO12_BUILD)/splice.log; exit 1; }
	@grep -E '^eco:' $(ECO12_BUILD)/splice.log
	cp $(ECO12_WORK)/spliced.odb $(ECO12_RESULTS)/5_route.odb
	$(eco12_orfs) run RUN_SCRIPT=$(FLOW_ROOT)/$(ECO12_DIR)/route_finish.tcl ECO_OUTPUT=$@.new \
		> $(ECO12_BUILD)/route_finish.log 2>&1 || { tail -40 $(ECO12_BUILD)/route_finish.log; exit 1; }
	@grep -E '^eco:' $(ECO12_BUILD)/route_finish.log
	mv $@.new $@

# Final report, parasitics and the flow's GDS, then seal ring and fill
$(ECO12_BUILD)/final.sum: $(ECO12_BUILD)/routed.odb FORCE
	$(call write_sum,$(ECO12),$(ECO12_BUILD)/routed.odb flow/$(TOP)/*.tcl flow/$(TOP)/*.py constraints/$(TOP).*.sdc $(LIBRARY) $(FINAL_INPUTS_$(TOP)),cat flow/$(TOP)/config.mk)

$(ECO12_BUILD)/final.odb: $(ECO12_BUILD)/final.sum
	@echo "== finishing of release 1.2"
	cp $(ECO12_BUILD)/routed.odb $(ECO12_RESULTS)/5_route.odb
	cp $(ECO_BUILD)/final.sdc $(ECO12_RESULTS)/5_route.sdc
	$(eco12_orfs) do-finish do-gds > $(ECO12_BUILD)/finish.log 2>&1 || { tail -40 $(ECO12_BUILD)/finish.log; exit 1; }
	@test -s $(ECO12_RESULTS)/6_final.gds
	cp $(ECO12_RESULTS)/6_final.gds $(ECO12_BUILD)/flow.gds
	cp $(ECO12_RESULTS)/6_final.spef $(ECO12_BUILD)/final.spef
	cp $(ECO12_RESULTS)/6_final.sdc $(ECO12_BUILD)/final.sdc
	cp $(ECO12_RESULTS)/6_final.odb $@

$(ECO12_BUILD)/final.gds: $(ECO12_BUILD)/final.odb
	@echo "== GDS of release 1.2 with seal ring and fill"
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
		-r flow/$(TOP)/gds.py -rd input=$(ECO12_BUILD)/flow.gds -rd output=$@.new \
		> $(ECO12_BUILD)/gds.log 2>&1 || { tail -20 $(ECO12_BUILD)/gds.log; exit 1; }
	mv $@.new $@

# Timing and electrical limits of release 1.2 in every mode and corner, against release 1.1
$(ECO12_BUILD)/after.sum: $(ECO12_BUILD)/final.odb $(ECO12_BUILD)/before/done FORCE
	$(call write_sum,$(ECO12),$(ECO12_BUILD)/final.odb $(ECO12_BUILD)/final.spef $(ECO12_BUILD)/candidates.txt $(ECO12_DIR)/timing.tcl $(ECO12_DIR)/record.py constraints/$(TOP).*.sdc,true)

$(ECO12_BUILD)/after/done: $(ECO12_BUILD)/after.sum
	@echo "== timing of release 1.2 in every mode and corner"
	$(call eco12_timing,$(ECO12_BUILD)/final.odb,$(ECO12_BUILD)/final.spef,$(ECO12_BUILD)/after,$(ECO12_BUILD)/candidates.txt)
	python3 $(ECO12_DIR)/record.py timing --before $(ECO12_BUILD)/before --after $(ECO12_BUILD)/after \
		--plan $(ECO12_BUILD)/plan.json --output $(ECO12_BUILD)/timing.rst
	@touch $@

# Mask layers that differ from release 1.1's GDS
# Only metal and via layers below TopMetal1 may differ, and the fill of Activ and GatPoly must come out as
# in release 1.1.
$(ECO12_BUILD)/mask_layers.sum: $(ECO12_BUILD)/final.gds $(ECO_BUILD)/final.gds FORCE
	$(call write_sum,$(ECO12),$(ECO12_BUILD)/final.gds $(ECO_BUILD)/final.gds $(ECO12_DIR)/gds_layers.py,true)

$(ECO12_BUILD)/mask_layers.txt: $(ECO12_BUILD)/mask_layers.sum
	@echo "== mask layers of release 1.2 against release 1.1"
	klayout -b -r $(ECO12_DIR)/gds_layers.py -rd before=$(ECO_BUILD)/final.gds -rd after=$(ECO12_BUILD)/final.gds -rd output=$@.new \
		> $(ECO12_BUILD)/gds_layers.log 2>&1 || { tail -20 $(ECO12_BUILD)/gds_layers.log; exit 1; }
	@cat $@.new
	mv $@.new $@

# Close-up of the north cluster with the new wires
$(ECO12_BUILD)/closeup.png: $(ECO12_BUILD)/mask_layers.txt
	PDK_ROOT=$(PDK_ROOT) klayout -zz -r $(ECO12_DIR)/closeup.py -rd before=$(ECO_BUILD)/final.gds -rd after=$(ECO12_BUILD)/final.gds \
		-rd plan=$(ECO12_BUILD)/plan.json -rd picture=$@ > $(ECO12_BUILD)/closeup.log 2>&1 || { tail -5 $(ECO12_BUILD)/closeup.log; exit 1; }

.PHONY: eco12 eco12-synth signoff-$(ECO12)
eco12-synth: $(ECO12_BUILD)/synth.odb
eco12: $(ECO12_BUILD)/final.gds $(ECO12_BUILD)/after/done $(ECO12_BUILD)/mask_layers.txt $(ECO12_BUILD)/closeup.png

# Sign-off of release 1.2 with the metal-only ECO's configuration
signoff-$(ECO12): eco12
	-signoff run signoff/$(ECO12).toml --out $(BUILD)/signoff/$(ECO12) $(RECORD) > $(BUILD)/signoff-$(ECO12).log 2>&1
	@tail -3 $(BUILD)/signoff-$(ECO12).log

# The project's own checks on release 1.2
# As for release 1.1 (own-checks-eco), on release 1.2's layout and sign-off. No register was added, so the
# chains keep release 1.1's lengths.
.PHONY: own-checks-eco12
own-checks-eco12:
	rm -f $(BUILD)/scan_shift/$(TOP).v
	-$(MAKE) --no-print-directory -k own-checks \
		CHECK_CHIP_DB=$(ECO12_BUILD)/final.odb CHECK_CHIP_IR=$(BUILD)/signoff/$(ECO12)/report.json \
		CHECK_CHIP_NETLIST=$(BUILD)/signoff/$(ECO12)/layout/final.v \
		CHECK_CHIP_SPEF=$(BUILD)/signoff/$(ECO12)/parasitics/CORNER.spef \
		ANTENNA_CHIP_GDS=$(ECO12_BUILD)/final.gds SCAN_CHIP_DB=$(ECO12_BUILD)/final.odb \
		"SCAN_CHIP_LENGTHS=$(ECO_SCAN_LENGTHS)" \
		XCHECK_DESIGN_ROOT=$(ECO12_BUILD)/src
	@mkdir -p $(BUILD)/checks $(BUILD)/scan_shift
	@$(MAKE) --no-print-directory scan-shift-spare-fault SCAN_CHIP_DB=$(ECO12_BUILD)/final.odb \
		> $(BUILD)/scan_shift/spare_fault_run.log 2>&1; status=$$?; \
		if [ $$status -eq 0 ]; then echo "scan-spare-fault: PASS (an untied spare flop stops the scan check)"; \
		else echo "scan-spare-fault: FAIL (see $(BUILD)/scan_shift/spare_fault_run.log)"; fi | tee $(BUILD)/checks/scan-spare-fault.log
