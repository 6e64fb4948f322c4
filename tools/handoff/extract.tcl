# Hand-off netlists and parasitics of one level

source $::env(FLOW_ROOT)/tools/handoff/corners.tcl
set level $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_LEVEL_DIR)

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
if { [$block getName] ne $level } {
  error "[file tail $::env(HANDOFF_DB)] holds [$block getName], not $level"
}

# Leave out the cells without signal pins
# Fill, decap, pad filler, corner and supply pad cells hold no logic. The GDS and its LVS keep them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if { [$term getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}
puts "extract: $level leaves out [join $physical {, }]"

# Write the netlists with and without supply pins
write_verilog -remove_cells $physical $folder/$level.v
write_verilog -include_pwr_gnd -remove_cells $physical $folder/$level.pg.v
puts "extract: wrote $level.v and $level.pg.v"

# Escape a name as OpenRCX does
# The second pass reaches a character that follows one escaped by the first.
proc spef_name { name } {
  regsub -all {(^|[^\\])([][$.])} $name {\1\\\2} name
  regsub -all {(^|[^\\])([][$.])} $name {\1\\\2} name
  return $name
}

# Add the nets without wires
# OpenRCX writes no entry for a net that has no wire: an SRAM output that drives nothing, or a pad net whose
# port, bond pad and pad cell overlap. Each gets an entry of zero capacitance and resistance, which is exact,
# so that a timer sees every net annotated.
proc add_unwired { block spef } {
  set direction {INPUT I OUTPUT O INOUT B}
  set file [open $spef a]
  set added 0
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" } {
      continue
    }
    set pins {}
    set nodes {}
    foreach term [$net getBTerms] {
      set port [regsub -all {\\([][])} [$term getName] {\1}]
      lappend pins "*P $port [dict get $direction [$term getIoType]]"
      lappend nodes $port
    }
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set node [spef_name [$inst getName]]:[[$term getMTerm] getName]
      lappend pins "*I $node [dict get $direction [$term getIoType]] *D [[$inst getMaster] getName]"
      lappend nodes $node
    }
    if { [llength $pins] == 0 } {
      continue
    }
    set name [spef_name [$net getName]]
    if { [$block findBTerm [$net getName]] ne "NULL" } {
      set name [regsub -all {\\([][])} [$net getName] {\1}]
    }
    puts $file "\n*D_NET $name 0\n*CONN\n[join $pins \n]"

    # Join the pins by zero resistance, since they touch
    if { [llength $nodes] > 1 } {
      puts $file "*RES"
      set index 0
      foreach node [lrange $nodes 1 end] {
        puts $file "[incr index] [lindex $nodes 0] $node 0"
      }
    }
    puts $file "*END"
    incr added
  }
  close $file
  puts "extract: $added nets without wires added at zero capacitance to [file tail $spef]"
}

# Extract the routed wires and write each corner
# The platform has one rule set, at nominal capacitance. As sign-off does, the slow corner gets its
# capacitance times 1.12 and the fast corner times 0.88, with the resistance unchanged.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
set scale 1.0
foreach corner $handoff_corners {
  set factor [dict get {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88} $corner]
  adjust_rc -res_factor 1.0 -cc_factor [expr {$factor / $scale}] -gndc_factor [expr {$factor / $scale}]
  set scale $factor
  write_spef $folder/$level.$corner.spef
  add_unwired $block $folder/$level.$corner.spef
  puts "extract: wrote $level.$corner.spef from [file tail $::env(HANDOFF_RULES)], capacitance times $factor"
}
