# Equalizer partition

export DESIGN_NAME = fde_stream
export DESIGN_NICKNAME = fde_stream
export PLATFORM = ihp-sg13g2

BLOCK_DIR := $(FLOW_ROOT)/flow/fde_stream
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
CELL_LIB_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lib

export SDC_FILE = $(FLOW_ROOT)/constraints/fde_stream.flow.sdc
export SKIP_REPORT_METRICS = 1

# Views of both corners, SRAMs included
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# Synthesis
export VERILOG_FILES = $(sort $(wildcard $(FLOW_ROOT)/rtl/common/*.sv)) \
	$(sort $(wildcard $(FLOW_ROOT)/rtl/fde_stream/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7272
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# Core of 1,500 x 1,459 um (386 rows) for 52% of the routed design, as the specification derives it. The
# first outline of 365 rows, sized from the placed design, measured 54.4% after routing.
export DIE_AREA = 0 0 1509.6 1466.64
export CORE_AREA = 4.8 3.78 1504.8 1462.86
export MAKE_TRACKS = $(FLOW_ROOT)/flow/lib/tracks.tcl
export FASTROUTE_TCL = $(FLOW_ROOT)/flow/lib/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 40 40
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl

# Placement
# Sign-off extracts with 12% more capacitance than the flow's nominal rules, which cost the first routed
# partition 0.24 ns of setup, 2.74 ns slews against 2.51 and an SRAM output at 76 fF against 64. One bank
# read register still drove 338 fF against 300 after routing with a capacitance margin of 20%, so that
# margin is 35%.
export SLEW_MARGIN = 20
export CAP_MARGIN = 35
export SETUP_SLACK_MARGIN = 0.25
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BLOCK_DIR)/scan_chains.tcl
export PRE_IO_PLACEMENT_TCL = $(BLOCK_DIR)/pins.tcl
export POST_RESIZE_TCL = $(FLOW_ROOT)/flow/lib/place_repair.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl
# The flow's estimate read +0.080 ns on a scan data input that sign-off then found at -0.007 ns at the fast
# corner (run 3), so the hold margin covers that difference with room.
export HOLD_SLACK_MARGIN = 0.15

# Routing
# The stock global and detailed routing, with the layer adjustments of FASTROUTE_TCL.

# Finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
