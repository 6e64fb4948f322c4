# Read hand-off views back

source $::env(FLOW_ROOT)/tools/handoff/corners.tcl
set level $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_DIR)/$level
set views $::env(HANDOFF_DIR)/$::env(HANDOFF_PARTITION)
set netlist $folder/$level.v
if { [info exists ::env(HANDOFF_NETLIST)] } {
  set netlist $folder/$::env(HANDOFF_NETLIST)
}

proc fail { text } {
  puts "readback: FAIL $text"
  exit 1
}

# Link a netlist from LEF alone
# The kit's Liberty has no supply pins, so the cells' supply ports are taken from the LEF and the Liberty
# is read after the link. Linking before the Liberty warns once for each master (ORD-2011), which is expected.
proc link_netlist { netlist views corner } {
  foreach lef [level_lefs $netlist $views] {
    read_lef $lef
  }
  suppress_message ORD 2011
  read_verilog $netlist
  link_design $::env(HANDOFF_LEVEL)
  foreach lib [level_libs $netlist $views $corner] {
    read_liberty $lib
  }
  unsuppress_message ORD 2011

  # Find the cells that no Liberty covers
  # Only the bond pads may lack one, as the kit draws them as cover cells without timing.
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getMaster] 1
  }
  foreach master [dict keys $masters] {
    if { [$master getType] ne "COVER" && [llength [get_lib_cells -quiet */[$master getName]]] == 0 } {
      fail "[file tail $netlist]: no Liberty at $corner for [$master getName]"
    }
  }
}

# Tell an output left open from a net
proc open_output { name } {
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    return 0
  }
  return [expr { [get_nets -quiet -of_objects $pin] in {"" NULL} }]
}

# Tell a supply net, which reaches the supply pins of cells and has no parasitics
proc supply_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net eq "NULL" } {
    return 0
  }
  foreach term [$net getITerms] {
    if { [[$term getMTerm] getSigType] in {POWER GROUND} } {
      return 1
    }
  }
  return 0
}

switch $::env(HANDOFF_CHECK) {
  lef {
    # Read the partition's abstract on the technology
    read_lef $handoff_platform/lef/sg13g2_tech.lef
    read_lef $folder/$level.lef
    set master [[ord::get_db] findMaster $level]
    if { $master eq "NULL" } {
      fail "$level.lef defines no macro $level"
    }
    set pins [llength [$master getMTerms]]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    puts "readback: read $level.lef, macro $level of $width x $height um with $pins pins"
  }
  liberty {
    # Read each corner's Liberty beside the abstract
    set corner $::env(HANDOFF_CORNER)
    read_lef $handoff_platform/lef/sg13g2_tech.lef
    read_lef $folder/$level.lef
    read_liberty $folder/$level.$corner.lib
    if { [llength [get_lib_cells -quiet $level/$level]] != 1 } {
      fail "$level.$corner.lib has no cell $level"
    }

    # Match the Liberty's pins to the LEF's, buses taken bit by bit
    set lef_pins [lsort [lmap term [[[ord::get_db] findMaster $level] getMTerms] { $term getName }]]
    set lib_pins [lmap pin [get_lib_pins $level/$level/*] { get_name $pin }]
    set lib_bits {}
    foreach pin $lib_pins {
      if { [lsearch -glob $lib_pins "$pin\\\[*"] < 0 } {
        lappend lib_bits $pin
      }
    }
    if { $lef_pins ne [lsort $lib_bits] } {
      fail "$level.$corner.lib and $level.lef differ in their pins"
    }
    puts "readback: read $level.$corner.lib, cell $level with the LEF's [llength $lef_pins] pins"
  }
  parasitics {
    # Annotate a netlist with one corner's parasitics
    set corner $::env(HANDOFF_CORNER)
    link_netlist $netlist $views $corner
    read_spef $folder/$level.$corner.spef
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]

    # Count the unannotated nets
    # The report lists driver pins. An output that is left open (a clock tree's dummy load) has no net, and
    # the supply nets of the netlist with supply pins carry no parasitics, so neither counts as a fault.
    set section ""
    set open 0
    set supply 0
    set missing {}
    foreach line [split $report \n] {
      if { [regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial] } {
        set section [expr { $partial eq "" ? "unannotated" : "partial" }]
        continue
      }
      set name [string trim $line]
      if { $name eq "" } {
        continue
      }
      if { $section eq "partial" } {
        lappend missing "$name (partly)"
      } elseif { [open_output $name] } {
        incr open
      } elseif { [supply_net $name] } {
        incr supply
      } else {
        lappend missing $name
      }
    }
    set nets [expr { [llength [get_nets *]] - $supply }]
    if { [llength $missing] > 0 } {
      fail "[file tail $netlist] with $level.$corner.spef: [llength $missing] of $nets nets unannotated, [join [lrange $missing 0 9] {, }]"
    }
    puts "readback: read [file tail $netlist] with $level.$corner.spef, no driven net of $nets unannotated\
      ($supply supply nets, $open open outputs apart)"
  }
  constraints {
    # Read one mode's constraints against the netlist
    set mode $::env(HANDOFF_MODE)
    link_netlist $netlist $views slow_1p08V_125C
    read_sdc $folder/$level.$mode.sdc
    set clocks [lmap clock [all_clocks] { get_property $clock name }]
    puts "readback: read $level.$mode.sdc on [file tail $netlist], clocks [join $clocks {, }]"
  }
}
