# Chip unit areas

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
set unit_areas [dict create]
foreach {key left bottom right top} [list \
  CHIP_LANE_A_UNITS $core_left $lane_bottom $west_edge $lane_top \
  CHIP_LANE_B_UNITS $east_edge $lane_bottom $core_right $lane_top \
  CHIP_CENTER_UNITS $center_left $lane_bottom $center_right $lane_top \
  CHIP_NORTH_UNITS $core_left $lane_top $core_right $core_top \
  CHIP_SOUTH_UNITS $core_left $core_bottom $core_right $lane_bottom] {
  dict set unit_areas $key [list [expr {$left + $margin}] [expr {$bottom + $margin}] \
    [expr {$right - $margin}] [expr {$top - $margin}]]
}

# List the units longest name first, so a unit inside another goes to its own area
set units {}
dict for {key inner} $unit_areas {
  foreach unit $::env($key) {
    lappend units [list $unit $key $inner]
  }
}
set units [lsort -decreasing -command {apply {{a b} {
  expr {[string length [lindex $a 0]] - [string length [lindex $b 0]]}
}}} $units]

# Find the unit entry of a movable cell, or an empty list
proc unit_of {inst units} {
  if {[$inst isFixed] || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
    return {}
  }
  set path [string map {\\ {}} [$inst getName]]
  foreach entry $units {
    if {[string match "[lindex $entry 0]/*" $path]} {
      return $entry
    }
  }
  return {}
}
