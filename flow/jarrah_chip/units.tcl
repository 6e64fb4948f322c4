# Chip units into their areas

source $::env(FLOW_ROOT)/flow/lib/setup.tcl
source $::env(FLOW_ROOT)/flow/jarrah_chip/areas.tcl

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

# Pull every placed cell of a unit that lies outside its area
# Cells fixed by the floorplan (capture flops, clock muxes, output registers) stay where they are.
set moved {}
set count {}
set cells {}
foreach inst [$block getInsts] {
  set entry [unit_of $inst $units]
  if {$entry eq {}} {
    continue
  }
  lassign $entry unit - inner
  dict incr count $unit
  lassign $inner left bottom right top
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set new_x [pull $x $left $right]
  set new_y [pull $y $bottom $top]
  if {$new_x != $x || $new_y != $y} {
    dict incr moved $unit
  }
  dict lappend cells $unit [list $inst $new_x $new_y]
}

# Spread a unit that was placed mostly outside its area
# The placer put the TX formatter in the center band, and the pull alone stacked it in a 250 um stretch of
# the north band, where detailed routing could not converge. Such a unit keeps the order of its cells along
# both axes and is spread over the area's depth and over a length that holds it at the placement density,
# centered where the pull left it.
proc spread {entries low high length} {
  set sum 0.0
  foreach entry $entries {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  set center [expr {$sum / [llength $entries]}]
  set first [expr {max($low, min($center - 0.5 * $length, $high - $length))}]
  set last [expr {min($high, $first + $length)}]
  set count [llength $entries]
  set index 0
  set result {}
  foreach entry [lsort -real -index 1 $entries] {
    lappend result [list [lindex $entry 0] [expr {$first + ($last - $first) * ($index + 0.5) / $count}]]
    incr index
  }
  return $result
}

foreach entry $units {
  lassign $entry unit - inner
  if {![dict exists $cells $unit]} {
    continue
  }
  set members [dict get $cells $unit]
  set number [expr {[dict exists $moved $unit] ? [dict get $moved $unit] : 0}]
  if {2 * $number <= [llength $members]} {
    set positions {}
    foreach member $members {
      lassign $member inst x y
      dict set positions $inst [list $x $y]
    }
  } else {
    lassign $inner left bottom right top
    set area 0.0
    set along_x {}
    set along_y {}
    foreach member $members {
      lassign $member inst x y
      set master [$inst getMaster]
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      lappend along_x [list $inst $x]
      lappend along_y [list $inst $y]
    }
    set density $::env(PLACE_DENSITY)
    if {$right - $left >= $top - $bottom} {
      set length [expr {min($right - $left, $area / ($density * ($top - $bottom)))}]
      set spread_x [spread $along_x $left $right $length]
      set spread_y [spread $along_y $bottom $top [expr {$top - $bottom}]]
    } else {
      set length [expr {min($top - $bottom, $area / ($density * ($right - $left)))}]
      set spread_x [spread $along_x $left $right [expr {$right - $left}]]
      set spread_y [spread $along_y $bottom $top $length]
    }
    set positions {}
    foreach pair $spread_x {
      dict set positions [lindex $pair 0] [list [lindex $pair 1]]
    }
    foreach pair $spread_y {
      dict lappend positions [lindex $pair 0] [lindex $pair 1]
    }
    puts "units: $unit spread over [format %.0f $length] um of its area"
  }

  # Move the cells to their new centers
  dict for {inst center} $positions {
    lassign $center x y
    set box [$inst getBBox]
    $inst setLocation [ord::microns_to_dbu [expr {$x - 0.5 * [ord::dbu_to_microns [$box getDX]]}]] \
      [ord::microns_to_dbu [expr {$y - 0.5 * [ord::dbu_to_microns [$box getDY]]}]]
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
