# Scan chain ordering

# Find the net that roots a clock pin's tree, through buffers and clock gates
proc scan_clock_root {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq "NULL"} {
      return $net
    }
    set master [$driver getMaster]
    if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
      set next [[$driver findITerm A] getNet]
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
      set next [[$driver findITerm CLK] getNet]
    } else {
      return $net
    }
    if {$next eq "NULL"} {
      return $net
    }
    set net $next
  }
}

# Give a point's index along a Hilbert curve over a square of side 2^order
proc scan_hilbert {x y order} {
  set side [expr {1 << $order}]
  set index 0
  for {set half [expr {$side / 2}]} {$half > 0} {set half [expr {$half / 2}]} {
    set right [expr {($x & $half) > 0}]
    set up [expr {($y & $half) > 0}]
    incr index [expr {$half * $half * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Give the centre of a box in um
proc scan_centre {box} {
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order cells along a Hilbert curve over the core
proc scan_hilbert_order {block cells} {
  set core [$block getCoreArea]
  set left [ord::dbu_to_microns [$core xMin]]
  set bottom [ord::dbu_to_microns [$core yMin]]
  set grid [expr {max([ord::dbu_to_microns [$core dx]], [ord::dbu_to_microns [$core dy]]) / 1024.0}]
  set keyed {}
  foreach inst $cells {
    lassign [scan_centre [$inst getBBox]] x y
    set column [expr {min(1023, max(0, int(($x - $left) / $grid)))}]
    set row [expr {min(1023, max(0, int(($y - $bottom) / $grid)))}]
    lappend keyed [list $inst [scan_hilbert $column $row 10]]
  }
  lmap entry [lsort -integer -index 1 $keyed] {lindex $entry 0}
}
