# Flow library setup

set ::flow_root $::env(FLOW_ROOT)

# Find the one macro whose instance name matches a pattern
proc macro_inst { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 1 "Pattern $pattern matches [llength $found] macros, expected exactly one."
  }
  return [lindex $found 0]
}

# Place a macro with its placed outline's lower-left corner at x, y (um)
# The corner is rounded down to the site grid so that the rows cut cleanly around the macro.
proc place_macro { inst x y orient } {
  set block [ord::get_db_block]
  set site [lindex [[lindex [$block getRows] 0] getSite] 0]
  set step_x [$site getWidth]
  set step_y [$site getHeight]
  set core [$block getCoreArea]
  set dbu_x [expr { [ord::microns_to_dbu $x] - [$core xMin] }]
  set dbu_y [expr { [ord::microns_to_dbu $y] - [$core yMin] }]
  set dbu_x [expr { [$core xMin] + ($dbu_x / $step_x) * $step_x }]
  set dbu_y [expr { [$core yMin] + ($dbu_y / $step_y) * $step_y }]
  $inst setOrient $orient
  $inst setLocation $dbu_x $dbu_y
  $inst setPlacementStatus FIRM
  puts "place_macro: [$inst getName] [[$inst getMaster] getName] at\
    [ord::dbu_to_microns $dbu_x] [ord::dbu_to_microns $dbu_y] $orient"
}

# Keep standard cells off a margin around a macro (um)
proc macro_halo { inst left bottom right top } {
  set box [$inst getBBox]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x0 [expr { max([$core xMin], [$box xMin] - [ord::microns_to_dbu $left]) }]
  set y0 [expr { max([$core yMin], [$box yMin] - [ord::microns_to_dbu $bottom]) }]
  set x1 [expr { min([$core xMax], [$box xMax] + [ord::microns_to_dbu $right]) }]
  set y1 [expr { min([$core yMax], [$box yMax] + [ord::microns_to_dbu $top]) }]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  $inst setHalo [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $top] 0
}

# Put the ports that match any of the patterns on one side
# An edge range is given in um along the side, or the whole side.
proc pins_on_side { side patterns { from "*" } { to "" } } {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if { $names == {} } {
    utl::error FLW 2 "No port matches $patterns."
  }
  if { $from == "*" } {
    set region "$side:*"
  } else {
    set region "$side:$from-$to"
  }
  set_io_pin_constraint -region $region -pin_names $names
  puts "pins_on_side: [llength $names] ports on $region"
}

# Write setup timing of the loaded corner
proc slow_corner_report { file } {
  set stream [open $file w]
  puts $stream "wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  puts $stream "tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
  close $stream
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew input_pins} \
    -digits 3 >> $file
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 >> $file
}
