# Chip units into their areas

source $::env(FLOW_ROOT)/flow/lib/setup.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Find the strips and bands from the placed partitions
foreach name {u_stream0 u_stream1 u_stream2} {
  set box [[$block findInst $name] getBBox]
  set edges($name) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
lassign $edges(u_stream0) west_edge - center_left lane_top
lassign $edges(u_stream1) - lane_bottom
lassign $edges(u_stream2) center_right - east_edge

# Keep the areas clear of the partition keep-outs and the core edge
# The margin leaves the legalizer a few sites on each side.
set margin [expr {$::env(CHIP_PARTITION_HALO) + 2.0}]
set areas [list \
  CHIP_LANE_A_UNITS [list $core_left $lane_bottom $west_edge $lane_top] \
  CHIP_LANE_B_UNITS [list $east_edge $lane_bottom $core_right $lane_top] \
  CHIP_CENTER_UNITS [list $center_left $lane_bottom $center_right $lane_top] \
  CHIP_NORTH_UNITS [list $core_left $lane_top $core_right $core_top] \
  CHIP_SOUTH_UNITS [list $core_left $core_bottom $core_right $lane_bottom]]

# List the units longest name first, so a unit inside another goes to its own area
set units {}
foreach {key box} $areas {
  lassign $box left bottom right top
  set inner [list [expr {$left + $margin}] [expr {$bottom + $margin}] [expr {$right - $margin}] [expr {$top - $margin}]]
  foreach unit $::env($key) {
    lappend units [list $unit $inner]
  }
}
set units [lsort -decreasing -command {apply {{a b} {
  expr {[string length [lindex $a 0]] - [string length [lindex $b 0]]}
}}} $units]

# Pull a coordinate that lies outside a span back into it
# A cell d outside goes d / (d + depth) of the depth inside, so cells keep their order and spread over
# the area instead of piling on its edge, where the legalizer would push them back out.
proc pull {value low high} {
  set depth [expr {$high - $low}]
  if {$value < $low} {
    set over [expr {$low - $value}]
    return [expr {$low + $depth * $over / ($over + $depth)}]
  }
  if {$value > $high} {
    set over [expr {$value - $high}]
    return [expr {$high - $depth * $over / ($over + $depth)}]
  }
  return $value
}

# Move every placed cell of a unit that lies outside its area
# Cells fixed by the floorplan (capture flops, clock muxes, output registers) stay where they are.
set moved {}
set count {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
    continue
  }
  set path [string map {\\ {}} [$inst getName]]
  foreach entry $units {
    lassign $entry unit inner
    if {![string match "$unit/*" $path]} {
      continue
    }
    dict incr count $unit
    lassign $inner left bottom right top
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set new_x [pull $x $left $right]
    set new_y [pull $y $bottom $top]
    if {$new_x != $x || $new_y != $y} {
      set half_width [expr {0.5 * [ord::dbu_to_microns [$box getDX]]}]
      set half_height [expr {0.5 * [ord::dbu_to_microns [$box getDY]]}]
      $inst setLocation [ord::microns_to_dbu [expr {$new_x - $half_width}]] \
        [ord::microns_to_dbu [expr {$new_y - $half_height}]]
      dict incr moved $unit
    }
    break
  }
}

# Report the moves per unit
foreach entry [lsort -index 0 $units] {
  set unit [lindex $entry 0]
  set total [expr {[dict exists $count $unit] ? [dict get $count $unit] : 0}]
  set number [expr {[dict exists $moved $unit] ? [dict get $moved $unit] : 0}]
  if {$total == 0} {
    error "units: no movable cell of $unit"
  }
  puts "units: $unit moved $number of $total cells into its area"
}
estimate_parasitics -placement

# Stitch the scan chains on the placed units
source $::env(FLOW_ROOT)/flow/jarrah_chip/scan_chains.tcl
