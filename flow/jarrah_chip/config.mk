# Jarrah chip

export DESIGN_NAME = jarrah_chip
export DESIGN_NICKNAME = jarrah_chip
export PLATFORM = ihp-sg13g2

CHIP_FLOW := $(FLOW_ROOT)/flow/jarrah_chip
export PARTITION_VIEWS ?= $(FLOW_ROOT)/build/fde_stream/views

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(PARTITION_VIEWS)/slow/fde_stream.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(PARTITION_VIEWS)/fast/fde_stream.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/fde_stream.lef
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/fde_stream.gds

# Synthesis
# The partition comes in as its Liberty cell, so its RTL and SRAMs stay out.
export VERILOG_FILES = $(sort $(wildcard $(FLOW_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(FLOW_ROOT)/rtl/chip/*.sv))
export SDC_FILE = $(FLOW_ROOT)/constraints/jarrah_chip.flow.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
# buf_1 stays out of the repairs: chip run 3 routed chains of them from the fanout repair on the XPIC's stage
# selects at 0.45 to 0.8 ns each, and sign-off found -0.51 ns there.
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_buf_1

# Floorplan
# The chip flow notes derive the die: pad ring 320 um deep, the core ring in a 35 um gap, two partitions across
# with 80 um lane strips and a 250 um centre band, two partitions up with a 40 um channel and 87 um bands.
export DIE_AREA = 0 0 4140 3858.76
export CORE_AREA = 355 355 3785 3503.76
export FOOTPRINT_TCL = $(CHIP_FLOW)/pad.tcl
export MACRO_PLACEMENT_TCL = $(CHIP_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO = 5 5
export PDN_TCL = $(CHIP_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(CHIP_FLOW)/scan.tcl
export MAKE_TRACKS = $(FLOW_ROOT)/flow/lib/tracks.tcl
export FASTROUTE_TCL = $(CHIP_FLOW)/fastroute.tcl
export MAX_ROUTING_LAYER = Metal5
export CHIP_STRIP_WIDTH = 80
export CHIP_CHANNEL = 40
export CHIP_PARTITION_HALO = 5
export CHIP_LANE_A_UNITS = u_rx_lane_a u_fifo_a_h u_fifo_a_v u_lane_reader_a u_clock_ctrl/u_rx_a_rst_sync
export CHIP_LANE_B_UNITS = u_rx_lane_b u_fifo_b_h u_fifo_b_v u_lane_reader_b u_clock_ctrl/u_rx_b_rst_sync
export CHIP_CENTER_UNITS = u_xpic_a u_xpic_b
export CHIP_NORTH_UNITS = u_tx_formatter u_clock_ctrl/u_tx_rst_sync
export CHIP_SOUTH_UNITS = u_clock_ctrl u_chip_config

# Placement
export DONT_BUFFER_PORTS = 1
export PARTITION_DB = $(FLOW_ROOT)/build/fde_stream/placed.odb
# Sign-off extracts with 12% more capacitance than the flow's nominal rules. A hold buffer on a long net that
# the flow kept inside a capacitance margin of 20% drove 308.5 fF against 300 in chip run 2, so it is 30%.
export SLEW_MARGIN = 20
export CAP_MARGIN = 30
export SETUP_SLACK_MARGIN = 0.25
# The stock flow passes SETUP_SLACK_MARGIN to its own steps only, so place.tcl reads a copy.
export CHIP_PLACE_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export SKIP_REPORT_METRICS = 1
export POST_GLOBAL_PLACE_TCL = $(CHIP_FLOW)/units.tcl
export POST_DETAIL_PLACE_TCL = $(CHIP_FLOW)/place.tcl

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(CHIP_FLOW)/clock_tree.tcl
export POST_CTS_TCL = $(CHIP_FLOW)/clock.tcl
# Sign-off's extraction took 0.09 ns more from the fast shift-mode hold of chip run 4 than the estimate after the
# tree (-0.012 ns on status bits into the chip's ring segment), as in the partition, which closed at 0.15.
export HOLD_SLACK_MARGIN = 0.15
# With both corners loaded, the TX clock's latency up to its divider mixes the corners, and the flow read
# -4.4 ns of hold into the TX output registers and repaired none; sign-off found -1.38 ns on 17 of them.
export HOLD_MODES = shift func

# Routing
export MIN_ROUTING_LAYER = Metal2
export PRE_GLOBAL_ROUTE_TCL = $(CHIP_FLOW)/antenna.tcl

# Finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Routed ECO
# Judged by its non-default rule, the double-width clock trunk drew 272 spacing markers from the antenna ECO's
# router, which reworked 61 clock nets and left 13 open; its nets keep their routed wires instead
# (flow/lib/eco.tcl).
export ECO_KEEP_NDR_WIRES = 1
