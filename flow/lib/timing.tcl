# Stage timing at one corner

source $::env(FLOW_ROOT)/flow/lib/setup.tcl

set corner slow
if { [info exists ::env(TIMING_CORNER)] } {
  set corner $::env(TIMING_CORNER)
}
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Load one corner only
# With several corners in one session, generated and divided clocks mix their latencies.
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_db $::env(STAGE_DB)
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isBlock] && [string match RM_IHPSG13_* [$master getName]] } {
      read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/[$master getName]_$sram_corner.lib
    }
  }
}
set pad_corner [dict get {slow slow_1p08V_3p0V_125C fast fast_1p32V_3p6V_m40C typ typ_1p2V_3p3V_25C} $corner]
set pads_read 0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { !$pads_read && [string match sg13g2_IOPad* [$master getName]] } {
      read_liberty $platform/lib/sg13g2_io_$pad_corner.lib
      set pads_read 1
    }
    if { [$master getName] == "fde_stream" } {
      set views $::env(FLOW_ROOT)/build/fde_stream/views
      if { [info exists ::env(PARTITION_VIEWS)] } {
        set views $::env(PARTITION_VIEWS)
      }
      read_liberty $views/$corner/fde_stream.lib
    }
  }
}
if { [info exists ::env(EXTRA_LIBS)] } {
  foreach lib $::env(EXTRA_LIBS) {
    read_liberty [string map [list CORNER $corner] $lib]
  }
}

# Read the block's constraints
source $platform/setRC.tcl
set sdc $::env(FLOW_ROOT)/constraints/$::env(BLOCK).func.sdc
if { [info exists ::env(TIMING_SDC)] } {
  set sdc $::env(TIMING_SDC)
}

# Propagate clocks once a tree exists
set has_tree 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match clkbuf_* [$inst getName]] } {
    set has_tree 1
    break
  }
}
if { $has_tree } {
  set ::clock_tree_built 1
}
read_sdc $sdc

# Estimate wires from placement, or extract the routed ones
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getWire] != "NULL" } {
    set routed 1
    break
  }
}
if { $routed } {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set wires "extracted"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}

# Report
puts "corner $corner, constraints [file tail $sdc], wires $wires, clock tree $has_tree"
slow_corner_report $::env(REPORT)
set stream [open $::env(REPORT) a]
puts $stream "\ncheck_setup:"
close $stream
check_setup -verbose >> $::env(REPORT)
report_tns
report_wns
report_worst_slack -max
puts "worst hold [format %.3f [sta::worst_slack_cmd min]]"
