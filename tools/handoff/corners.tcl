# Hand-off corners and libraries

set handoff_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set handoff_srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set handoff_corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}

# Name each corner's SRAM and pad views
# The kit characterizes its SRAMs at -55 C for the fast corner, the nearest it has to -40 C.
set handoff_sram_corner {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C}
set handoff_pad_corner {slow_1p08V_125C slow_1p08V_3p0V_125C typ_1p20V_25C typ_1p2V_3p3V_25C
  fast_1p32V_m40C fast_1p32V_3p6V_m40C}

# Find the cells of a name that a netlist instantiates
proc netlist_cells { netlist pattern } {
  set file [open $netlist]
  set text [read $file]
  close $file
  set cells {}
  foreach {line cell} [regexp -all -inline -line "^\\s+(${pattern}\\w*)\\s" $text] {
    lappend cells $cell
  }
  return [lsort -unique $cells]
}

# LEF files of a level, technology first
# The chip takes the partition's LEF from the hand-off folder beside its own.
proc level_lefs { netlist views } {
  global handoff_platform handoff_srams
  set lefs [list $handoff_platform/lef/sg13g2_tech.lef $handoff_platform/lef/sg13g2_stdcell.lef]
  foreach sram [netlist_cells $netlist RM_IHPSG13_] {
    lappend lefs $handoff_srams/lef/$sram.lef
  }
  if { [llength [netlist_cells $netlist sg13g2_IOPad]] > 0 } {
    lappend lefs $handoff_platform/lef/sg13g2_io.lef $handoff_platform/lef/bondpad_70x70.lef
  }
  if { [llength [netlist_cells $netlist fde_stream]] > 0 } {
    lappend lefs $views/fde_stream.lef
  }
  return $lefs
}

# Liberty files of a level at one corner
proc level_libs { netlist views corner } {
  global handoff_platform handoff_srams handoff_sram_corner handoff_pad_corner
  set libs [list $handoff_platform/lib/sg13g2_stdcell_$corner.lib]
  foreach sram [netlist_cells $netlist RM_IHPSG13_] {
    lappend libs $handoff_srams/lib/${sram}_[dict get $handoff_sram_corner $corner].lib
  }
  if { [llength [netlist_cells $netlist sg13g2_IOPad]] > 0 } {
    lappend libs $handoff_platform/lib/sg13g2_io_[dict get $handoff_pad_corner $corner].lib
  }
  if { [llength [netlist_cells $netlist fde_stream]] > 0 } {
    lappend libs $views/fde_stream.$corner.lib
  }
  return $libs
}
