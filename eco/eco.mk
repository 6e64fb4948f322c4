# Release 1.1 as an ECO on the routed chip of release 1.0

ECO := jarrah_chip_eco
ECO_BUILD := $(BUILD)/$(ECO)
ECO_PATCH := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(RTL_COMMON) $(sort $(wildcard rtl/chip/*.sv rtl/fde_stream/*.sv tb/*.sv)) design.json

# Apply the patch to a copy of the released sources
# The released files stay as they are, so that make still rebuilds release 1.0.
$(ECO_BUILD)/src.sum: FORCE
	$(call write_sum,$(ECO),$(ECO_PATCH) $(ECO_SOURCES) eco/design_json.py,true)

$(ECO_BUILD)/design.json: $(ECO_BUILD)/src.sum
	@echo "== patched sources of $(ECO)"
	rm -rf $(ECO_BUILD)/src
	mkdir -p $(ECO_BUILD)/src
	cp -r rtl tb design.json $(ECO_BUILD)/src/
	for patch in $(ECO_PATCH); do patch -p1 -s -d $(ECO_BUILD)/src < $$patch || exit 1; done
	python3 eco/design_json.py $(ECO_BUILD)/src/design.json build/$(ECO)/src > $@.new
	mv $@.new $@

.PHONY: eco-source
eco-source: $(ECO_BUILD)/design.json

# Run ORFS for the ECO, in its own work folder
eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/eco/config.mk WORK_HOME=$(ECO_BUILD)/orfs ECO_SOURCE=$(ECO_BUILD)/src \
	BLOCK_SDC=$(FLOW_ROOT)/constraints/$(TOP).flow.sdc NUM_CORES=$(NUM_CORES)
ECO_RESULTS := $(ECO_BUILD)/orfs/results/ihp-sg13g2/$(TOP)/base

# Synthesis of the patched chip RTL
# The released chip's synthesis settings and constraints, against the same partition views.
$(ECO_BUILD)/synth.sum: $(ECO_BUILD)/design.json FORCE
	$(call write_sum,$(ECO),$(ECO_BUILD)/src.sum eco/config.mk constraints/$(TOP).*.sdc $(VIEWS_INPUTS_$(TOP)),$(call config_upto,$(TOP),Floorplan))

$(ECO_BUILD)/synth.odb: $(ECO_BUILD)/synth.sum
	@echo "== synthesis of the patched $(TOP)"
	$(eco_orfs) clean_synth
	$(eco_orfs) synth > $(ECO_BUILD)/synth.log 2>&1 || { tail -40 $(ECO_BUILD)/synth.log; exit 1; }
	@test -s $(ECO_RESULTS)/1_synth.odb
	cp $(ECO_RESULTS)/1_2_yosys.v $(ECO_BUILD)/synth.v
	cp $(ECO_RESULTS)/1_synth.odb $@

# Start from release 1.0's routed chip, as its release record gives it
# A checkout dates the record newer than a restored build, so the check is marked + to run again under
# make -n and make -q rather than show the ECO out of date. It writes nothing but its own stamp.
$(ECO_BUILD)/start.ok: $(BUILD)/$(TOP)/final.odb eco/start.md5
	+@mkdir -p $(@D)
	+@md5sum $< | awk '{print $$1}' | cmp -s - <(awk '{print $$1}' eco/start.md5) || \
		{ echo "FAIL: $< is not release 1.0's routed chip (MD5 $$(md5sum $< | awk '{print $$1}'), record $$(awk '{print $$1}' eco/start.md5))"; exit 1; }
	+@echo "eco: the start database is release 1.0's routed chip"
	+@touch $@

# Patch the netlist, place the new cells and stitch them into the chains
$(ECO_BUILD)/patched.sum: $(ECO_BUILD)/synth.odb $(ECO_BUILD)/start.ok FORCE
	$(call write_sum,$(ECO),$(ECO_BUILD)/synth.odb $(BUILD)/$(TOP)/final.odb eco/patch_netlist.py,true)

$(ECO_BUILD)/patched.odb: $(ECO_BUILD)/patched.sum
	@echo "== netlist patch of $(TOP)"
	cd $(ECO_BUILD) && ECO_START=$(BUILD)/$(TOP)/final.odb ECO_SYNTH=$(ECO_BUILD)/synth.odb \
		ECO_LIBERTY=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib ECO_OUTPUT=$@.new \
		ECO_RECORD=$(ECO_BUILD)/record.json ECO_NETS=$(ECO_BUILD)/nets.txt ECO_HELD=$(ECO_BUILD)/held.txt \
		openroad -python -exit $(FLOW_ROOT)/eco/patch_netlist.py > $(ECO_BUILD)/patch.log 2>&1 || { tail -30 $(ECO_BUILD)/patch.log; exit 1; }
	@grep -E '^eco: ([0-9]+ |chains|clock leaf|new register|wrote)' $(ECO_BUILD)/patch.log
	mv $@.new $@

# Spare clusters, routing of the patched nets with the held and kept nets fixed, antenna repair and fill
# Four sessions: route.tcl places the spares, saves the prepared chip and writes the scratch layout;
# route_scratch.tcl routes the patched nets in it from DEF; splice_routes.py puts their wires (and any
# diode of the antenna repair) into the prepared chip; route_finish.tcl checks and fills it.
ECO_WORK := $(ECO_BUILD)/route
$(ECO_BUILD)/routed.sum: $(ECO_BUILD)/patched.odb FORCE
	$(call write_sum,$(ECO),$(ECO_BUILD)/patched.odb $(ECO_BUILD)/nets.txt $(ECO_BUILD)/held.txt eco/route.tcl eco/route_scratch.tcl eco/splice_routes.py eco/route_finish.tcl eco/spares.tcl $(BUILD)/$(TOP)/final.sdc $(VIEWS_INPUTS_$(TOP)),cat flow/$(TOP)/config.mk)

$(ECO_BUILD)/routed.odb: $(ECO_BUILD)/routed.sum
	@echo "== routing of the ECO"
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_RESULTS) $(ECO_WORK)
	cp $(ECO_BUILD)/patched.odb $(ECO_RESULTS)/5_route.odb
	cp $(BUILD)/$(TOP)/final.sdc $(ECO_RESULTS)/5_route.sdc
	$(eco_orfs) run RUN_SCRIPT=$(FLOW_ROOT)/eco/route.tcl ECO_NETS=$(ECO_BUILD)/nets.txt ECO_HELD=$(ECO_BUILD)/held.txt \
		ECO_WORK=$(ECO_WORK) > $(ECO_BUILD)/route.log 2>&1 || { tail -40 $(ECO_BUILD)/route.log; exit 1; }
	@grep -E '^(eco|spares):' $(ECO_BUILD)/route.log | tail -8
	$(eco_orfs) run RUN_SCRIPT=$(FLOW_ROOT)/eco/route_scratch.tcl ECO_WORK=$(ECO_WORK) \
		> $(ECO_BUILD)/route_scratch.log 2>&1 || { tail -40 $(ECO_BUILD)/route_scratch.log; exit 1; }
	@grep -E '^eco:|Number of violations = [0-9]+\.$$' $(ECO_BUILD)/route_scratch.log | tail -8
	ECO_PREPARED=$(ECO_WORK)/prepared.odb ECO_LEFS=$(ECO_WORK)/lefs.txt ECO_ROUTED_DEF=$(ECO_WORK)/routed.def \
		ECO_NETS=$(ECO_BUILD)/nets.txt ECO_OUTPUT=$(ECO_WORK)/spliced.odb \
		openroad -python -exit $(FLOW_ROOT)/eco/splice_routes.py > $(ECO_BUILD)/splice.log 2>&1 || { tail -30 $(ECO_BUILD)/splice.log; exit 1; }
	@grep -E '^eco:' $(ECO_BUILD)/splice.log
	cp $(ECO_WORK)/spliced.odb $(ECO_RESULTS)/5_route.odb
	$(eco_orfs) run RUN_SCRIPT=$(FLOW_ROOT)/eco/route_finish.tcl ECO_OUTPUT=$@.new \
		> $(ECO_BUILD)/route_finish.log 2>&1 || { tail -40 $(ECO_BUILD)/route_finish.log; exit 1; }
	@grep -E '^eco:' $(ECO_BUILD)/route_finish.log
	mv $@.new $@

# Final report, parasitics and the flow's GDS, then seal ring and fill
$(ECO_BUILD)/final.sum: $(ECO_BUILD)/routed.odb FORCE
	$(call write_sum,$(ECO),$(ECO_BUILD)/routed.odb flow/$(TOP)/*.tcl flow/$(TOP)/*.py constraints/$(TOP).*.sdc $(LIBRARY) $(FINAL_INPUTS_$(TOP)),cat flow/$(TOP)/config.mk)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.sum
	@echo "== finishing of the ECO"
	cp $(ECO_BUILD)/routed.odb $(ECO_RESULTS)/5_route.odb
	cp $(BUILD)/$(TOP)/final.sdc $(ECO_RESULTS)/5_route.sdc
	$(eco_orfs) do-finish do-gds > $(ECO_BUILD)/finish.log 2>&1 || { tail -40 $(ECO_BUILD)/finish.log; exit 1; }
	@test -s $(ECO_RESULTS)/6_final.gds
	cp $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/flow.gds
	cp $(ECO_RESULTS)/6_final.spef $(ECO_BUILD)/final.spef
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_BUILD)/final.sdc
	cp $(ECO_RESULTS)/6_final.odb $@

# The final sum reads gds.py, which is no prerequisite here because a checkout dates it newer than the GDS
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb
	@echo "== GDS of the ECO with seal ring and fill"
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
		-r flow/$(TOP)/gds.py -rd input=$(ECO_BUILD)/flow.gds -rd output=$@.new \
		> $(ECO_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }
	mv $@.new $@

.PHONY: eco eco-synth signoff-$(ECO)
eco-synth: $(ECO_BUILD)/synth.odb
eco: $(ECO_BUILD)/final.gds

# Sign-off of release 1.1 with the ECO's configuration
signoff-$(ECO): eco
	-signoff run signoff/$(ECO).toml --out $(BUILD)/signoff/$(ECO) $(RECORD) > $(BUILD)/signoff-$(ECO).log 2>&1
	@tail -3 $(BUILD)/signoff-$(ECO).log

# The project's own checks on release 1.1
# The chip's checks read the ECO's layout and its sign-off; the partition's are those of release 1.0. The
# chains of release 1.1 are 2,218 to 2,224 cycles long (the specification's scan table). The scan netlist
# of the chip is written again from the ECO's database, since its rule goes by dates. The planted spare
# fault's own output, whose scan check fails as intended, stays out of build/checks, where the signoff
# target reads every verdict.
ECO_SCAN_LENGTHS := 2218 2224
.PHONY: own-checks-eco
own-checks-eco:
	rm -f $(BUILD)/scan_shift/$(TOP).v
	-$(MAKE) --no-print-directory -k own-checks \
		CHECK_CHIP_DB=$(ECO_BUILD)/final.odb CHECK_CHIP_IR=$(BUILD)/signoff/$(ECO)/report.json \
		CHECK_CHIP_NETLIST=$(BUILD)/signoff/$(ECO)/layout/final.v \
		CHECK_CHIP_SPEF=$(BUILD)/signoff/$(ECO)/parasitics/CORNER.spef \
		ANTENNA_CHIP_GDS=$(ECO_BUILD)/final.gds SCAN_CHIP_DB=$(ECO_BUILD)/final.odb \
		"SCAN_CHIP_LENGTHS=$(ECO_SCAN_LENGTHS)" \
		XCHECK_DESIGN_ROOT=$(ECO_BUILD)/src
	@mkdir -p $(BUILD)/checks $(BUILD)/scan_shift
	@$(MAKE) --no-print-directory scan-shift-spare-fault SCAN_CHIP_DB=$(ECO_BUILD)/final.odb \
		> $(BUILD)/scan_shift/spare_fault_run.log 2>&1; status=$$?; \
		if [ $$status -eq 0 ]; then echo "scan-spare-fault: PASS (an untied spare flop stops the scan check)"; \
		else echo "scan-spare-fault: FAIL (see $(BUILD)/scan_shift/spare_fault_run.log)"; fi | tee $(BUILD)/checks/scan-spare-fault.log
