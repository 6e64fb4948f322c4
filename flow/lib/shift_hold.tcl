# Hold repair in scan shift mode

source $::env(FLOW_ROOT)/flow/lib/setup.tcl

# Load one corner
# In test mode every tree is fed from CORE_CLK, so paths between the domains become hold paths with latencies
# that the functional constraints never see. The flow repairs only its own constraints, so this session
# repairs the shift mode's, one corner at a time as sign-off times them.
set corner $::env(TIMING_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set pad_corner [dict get {slow slow_1p08V_3p0V_125C fast fast_1p32V_3p6V_m40C} $corner]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_db $::env(STAGE_DB)
set masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    lappend masters [$master getName]
  }
}
foreach name [lsort -unique $masters] {
  if { [string match RM_IHPSG13_* $name] } {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${name}_$sram_corner.lib
  } elseif { $name == "fde_stream" } {
    read_liberty $::env(PARTITION_VIEWS)/$corner/fde_stream.lib
  }
}
if { [lsearch -glob $masters sg13g2_IOPad*] >= 0 } {
  read_liberty $platform/lib/sg13g2_io_$pad_corner.lib
}

# Read the shift constraints on the built tree
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
estimate_parasitics -placement
puts "shift_hold: $corner corner, hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] before repair"

# Repair hold and legalize the new cells
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad* sg13g2_antenna*}
# The margin is the block's HOLD_SLACK_MARGIN, as in the flow's own hold repair.
set hold_margin 0.08
if {[info exists ::env(HOLD_SLACK_MARGIN)]} {
  set hold_margin $::env(HOLD_SLACK_MARGIN)
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
puts "shift_hold: $corner corner, hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] after repair"
write_db $::env(STAGE_DB)
