# Flat chip and partitions at one corner

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set fault $::env(CHECK_FAULT)

# Open the record of this session
# A session that stops early leaves no "done" row, and the table fails it.
file mkdir [file dirname $::env(CHECK_RECORD)]
set record_stream [open $::env(CHECK_RECORD) w]
proc record {args} {
  puts $::record_stream [join $args "\t"]
  flush $::record_stream
}
proc stop {message} {
  puts "$::check: $message"
  record error $message
  close $::record_stream
  exit 1
}
proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}
record session $mode $corner $::env(PARASITICS) $::env(CLOCKS)

# Name the corner's views
# The SRAMs ship their fast view at -55 C only, so that view stands in for -40 C. Sign-off names each
# parasitics file after the standard cells' corner.
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set pad_corner [dict get {slow slow_1p08V_3p0V_125C fast fast_1p32V_3p6V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

# Check the inputs
set chip_spef [string map [list CORNER $cell_corner] $::env(CHIP_SPEF)]
set partition_spef [string map [list CORNER $cell_corner] $::env(PARTITION_SPEF)]
foreach file [list $::env(CHIP_NETLIST) $::env(PARTITION_NETLIST) $chip_spef $partition_spef $::env(CHECK_SDC)] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}

# Read the libraries of the corner
puts "$check: $mode mode, $corner corner, parasitics $::env(PARASITICS), clocks $::env(CLOCKS)"
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $platform/lib/sg13g2_io_$pad_corner.lib
set srams {}
foreach netlist [list $::env(PARTITION_NETLIST) $::env(CHIP_NETLIST)] {
  set stream [open $netlist]
  lappend srams {*}[regexp -all -inline {RM_IHPSG13_\w+} [read $stream]]
  close $stream
}
foreach sram [lsort -unique $srams] {
  read_liberty $sram_lib_dir/${sram}_$sram_corner.lib
}

# Link the chip with the partition netlist under each copy
# A later module replaces an earlier one of the same name, so the partition is read last and wins over
# any stub of it in the chip netlist.
read_verilog $::env(CHIP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
link_design jarrah_chip
set partitions [get_cells * -filter "ref_name == fde_stream"]
if {[llength $partitions] == 0} {
  stop "no instance of fde_stream in the chip netlist"
}
foreach partition $partitions {
  if {[llength [get_cells [get_full_name $partition]/*]] == 0} {
    stop "[get_full_name $partition] is empty, so the partition netlist did not link under it"
  }
}
set partition_names [lmap partition $partitions {get_full_name $partition}]
puts "$check: partitions $partition_names"

# Fail on a cell without a timing view
# Bond pads, corners and fillers of the pad ring have no Liberty and carry no signal.
set unknown {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    set reference [get_property $cell ref_name]
    if {![string match bondpad_* $reference] && ![string match sg13g2_Corner $reference]
        && ![string match sg13g2_Filler* $reference]} {
      lappend unknown $reference
    }
  }
}
if {[llength $unknown] > 0} {
  stop "cells without a timing view: [lsort -unique $unknown]"
}

# Read the parasitics of each level
read_spef $chip_spef
foreach name $partition_names {
  read_spef -path $name $partition_spef
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing 0
set reading 0
set counted 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set reading 1
    set counted 1
    continue
  }
  if {[regexp {^Found} $line]} {
    set reading 0
    continue
  }
  set name [string trim $line]
  if {!$reading || $name eq ""} {
    continue
  }

  # Skip ports, pads driving ports, tie cells and drivers without a load
  if {[llength [get_ports -quiet $name]] > 0} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    incr missing
    puts "$check: unannotated driver $name not found in the netlist"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL} || [llength [get_ports -quiet [get_full_name $net]]] > 0
      || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    continue
  }
  if {![string match sg13g2_tie* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr missing
    puts "$check: no parasitics on the net of $name"
  }
}
if {!$counted} {
  stop "report_parasitic_annotation gave no count of unannotated drivers"
}
if {$missing > 0 && $::env(PARASITICS) eq "extracted"} {
  stop "$missing loaded nets have no parasitics"
}
record annotation $missing

# Read the mode's constraints
set ::clock_tree_built [expr {$::env(CLOCKS) eq "propagated"}]
read_sdc $::env(CHECK_SDC)
puts "$check: [file tail $::env(CHECK_SDC)] read, [llength [all_registers]] registers"
