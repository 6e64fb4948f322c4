# Spare cell clusters

namespace eval spares {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  # Stop on a database that has its spares already
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      error "spares: the database holds spare cells already ([$inst getName])"
    }
  }

  # Count the chip's own standard cells
  # Fill, antenna diodes, pads, bond pads and the partitions are of other LEF classes, so only CORE is
  # counted. Tie cells count, because they are part of the synthesized netlist.
  set own 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      incr own
    }
  }

  # Cells of one cluster
  # Master, name, count. Every input of a cluster is tied low by a sg13g2_tielo beside it.
  set recipe {
    sg13g2_nand2_1 nand2 18
    sg13g2_nor2_1 nor2 18
    sg13g2_inv_1 inv 8
    sg13g2_inv_2 inv 2
    sg13g2_buf_2 buf 2
    sg13g2_buf_4 buf 1
    sg13g2_mux2_1 mux2 2
    sg13g2_a21o_1 a21o 2
    sg13g2_sdfrbpq_1 sdfrbpq 1
  }
  set tie_master [$db findMaster sg13g2_tielo]
  foreach {master_name - -} $recipe {
    if {[$db findMaster $master_name] eq "NULL"} {
      error "spares: no master $master_name"
    }
  }

  # Share a tie cell among whole spare cells, up to the fanout limit of the constraints
  set tie_fanout 8

  # Find the strips and bands from the partitions and the core
  set core [$block getCoreArea]
  foreach name {u_stream0 u_stream1 u_stream2 u_stream3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      error "spares: no partition $name"
    }
    set box($name) [$inst getBBox]
  }
  set west_edge [expr {min([$box(u_stream0) xMin], [$box(u_stream1) xMin])}]
  set center_left [expr {max([$box(u_stream0) xMax], [$box(u_stream1) xMax])}]
  set center_right [expr {min([$box(u_stream2) xMin], [$box(u_stream3) xMin])}]
  set east_edge [expr {max([$box(u_stream2) xMax], [$box(u_stream3) xMax])}]
  set lane_bottom [expr {min([$box(u_stream1) yMin], [$box(u_stream3) yMin])}]
  set lane_top [expr {max([$box(u_stream0) yMax], [$box(u_stream2) yMax])}]
  set regions [list \
    north [list [$core xMin] $lane_top [$core xMax] [$core yMax]] \
    south [list [$core xMin] [$core yMin] [$core xMax] $lane_bottom] \
    center [list $center_left $lane_bottom $center_right $lane_top] \
    lane_a [list [$core xMin] $lane_bottom $west_edge $lane_top] \
    lane_b [list $east_edge $lane_bottom [$core xMax] $lane_top]]

  # Center each cluster on the cells that its area holds already
  # The clusters take the free sites nearest to these points, so the logic must be legally placed first.
  set sums {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set cell_box [$inst getBBox]
    set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
    set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
    foreach {cluster area} $regions {
      lassign $area left bottom right top
      if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
        dict lappend sums $cluster $x $y
        break
      }
    }
  }
  set anchors {}
  foreach {cluster area} $regions {
    if {![dict exists $sums $cluster]} {
      error "spares: no placed cell in the $cluster area"
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach {x y} [dict get $sums $cluster] {
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    dict set anchors $cluster [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }

  # Mark the row space that cells and placement blockages take
  # A partition keep-out is a blockage, not a cut row, so it is marked like a cell.
  set rows [$block getRows]
  set site [[lindex $rows 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set first_row [lindex [lsort -integer [lmap row $rows {lindex [$row getOrigin] 1}]] 0]
  set occupied [dict create]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      lappend obstacles [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend obstacles [$blockage getBBox]
  }
  foreach obstacle $obstacles {
    set low [expr {int(floor(double([$obstacle yMin] - $first_row) / $row_height))}]
    set high [expr {int(ceil(double([$obstacle yMax] - $first_row) / $row_height))}]
    for {set index [expr {max($low, 0)}]} {$index < $high} {incr index} {
      dict lappend occupied [expr {$first_row + $index * $row_height}] [list [$obstacle xMin] [$obstacle xMax]]
    }
  }

  # Mark the row space where a pin may not stand
  # On a routed database the caller lists the kept wires of the two lowest metals in ::spare_pin_keep_out. A
  # cell may stand under them, but none of its signal pins may, or the router could not reach the pin. Each
  # row keeps its stretches merged and sorted, with their left ends in a list of their own for a binary search.
  set pin_keep [dict create]
  if {[info exists ::spare_pin_keep_out]} {
    set spans [dict create]
    foreach keep_box $::spare_pin_keep_out {
      lassign $keep_box x1 y1 x2 y2
      set low [expr {int(floor(double($y1 - $first_row) / $row_height))}]
      set high [expr {int(ceil(double($y2 - $first_row) / $row_height))}]
      for {set index [expr {max($low, 0)}]} {$index < $high} {incr index} {
        dict lappend spans [expr {$first_row + $index * $row_height}] [list $x1 $x2]
      }
    }
    dict for {row_y list} $spans {
      set merged {}
      foreach span [lsort -integer -index 0 $list] {
        lassign $span x1 x2
        if {[llength $merged] > 0 && $x1 <= [lindex $merged end 1]} {
          lset merged end 1 [expr {max([lindex $merged end 1], $x2)}]
        } else {
          lappend merged [list $x1 $x2]
        }
      }
      dict set pin_keep $row_y [list [lmap span $merged {lindex $span 0}] $merged]
    }
  }

  # Whether no pin of a cell at a spot of a row stands under a kept wire
  # Pins are given as stretches from the cell's left edge; rows flip cells about x only.
  proc pins_free {spot row_y pins} {
    variable pin_keep
    if {![dict exists $pin_keep $row_y]} {
      return 1
    }
    lassign [dict get $pin_keep $row_y] lefts spans
    foreach pin $pins {
      lassign $pin left right
      set index [lsearch -integer -sorted -bisect $lefts [expr {$spot + $right - 1}]]
      if {$index >= 0 && [lindex $spans $index 1] > $spot + $left} {
        return 0
      }
    }
    return 1
  }

  # The signal pins of a master, as stretches from its left edge on Metal1
  proc signal_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "Metal1"} {
            lappend pins [list [$box xMin] [$box xMax]]
          }
        }
      }
    }
    return $pins
  }

  # Find the free sites nearest to a point, inside an area, for a cell of a given width
  # Rows are searched up to 120 rows from the point, and the stretch taken is marked at once, so that
  # cells of a cluster never overlap. Kept wires bar much of the row space (see the routing script), so a
  # cluster may spread further than 40 rows.
  proc free_site {x y width area {pins {}}} {
    variable rows
    variable row_height
    variable site_width
    variable occupied
    lassign $area left bottom right top
    set best {}
    set best_cost Inf
    foreach row $rows {
      lassign [$row getOrigin] row_x row_y
      set distance [expr {abs($row_y + $row_height / 2 - $y)}]
      if {$distance > 120 * $row_height || $distance >= $best_cost} {
        continue
      }
      if {$row_y < $bottom || $row_y + $row_height > $top} {
        continue
      }
      set row_left [expr {max($row_x, $left)}]
      set row_right [expr {min($row_x + [$row getSiteCount] * $site_width, $right)}]
      set taken [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]
      set start $row_left
      foreach span [concat [lsort -integer -index 0 $taken] [list [list $row_right $row_right]]] {
        lassign $span span_left span_right
        set end [expr {min($span_left, $row_right)}]
        set lowest [expr {$row_x + (($start - $row_x + $site_width - 1) / $site_width) * $site_width}]
        set highest [expr {$row_x + (($end - $width - $row_x) / $site_width) * $site_width}]
        if {$end - $start >= $width && $lowest <= $highest} {
          set wanted [expr {$row_x + round(double($x - $width / 2 - $row_x) / $site_width) * $site_width}]
          set spot [expr {min(max($wanted, $lowest), $highest)}]
          # Step away from the wanted spot, a site at a time, until no pin stands under a kept wire
          set step 0
          while {![pins_free $spot $row_y $pins]} {
            incr step
            set right_spot [expr {min(max($wanted, $lowest), $highest) + $step * $site_width}]
            set left_spot [expr {min(max($wanted, $lowest), $highest) - $step * $site_width}]
            if {$right_spot <= $highest && [pins_free $right_spot $row_y $pins]} {
              set spot $right_spot
              break
            }
            if {$left_spot >= $lowest && [pins_free $left_spot $row_y $pins]} {
              set spot $left_spot
              break
            }
            if {($right_spot > $highest && $left_spot < $lowest) || $step > 400} {
              set spot {}
              break
            }
          }
          if {$spot ne {}} {
            set cost [expr {abs($spot + $width / 2 - $x) + $distance}]
            if {$cost < $best_cost} {
              set best_cost $cost
              set best [list $spot $row_y [$row getOrient]]
            }
          }
        }
        set start [expr {max($start, $span_right)}]
        if {$start >= $row_right} {
          break
        }
      }
    }
    if {$best eq {}} {
      error "spares: no free stretch of [expr {$width / $site_width}] sites within 120 rows of $x $y"
    }
    lassign $best spot row_y
    dict lappend occupied $row_y [list $spot [expr {$spot + $width}]]
    return $best
  }

  # Place a new cell on free sites and keep it there
  proc place_cell {cell x y area} {
    lassign [free_site $x $y [[$cell getMaster] getWidth] $area [signal_pins [$cell getMaster]]] spot row_y orient
    $cell setOrient $orient
    $cell setLocation $spot $row_y
    $cell setPlacementStatus FIRM
  }

  # Build and place the clusters
  set spare_cells {}
  foreach {cluster area} $regions {
    lassign [dict get $anchors $cluster] anchor_x anchor_y
    set numbers {}
    set ties 0
    set pins $tie_fanout
    set placed {}
    foreach {master_name kind count} $recipe {
      set master [$db findMaster $master_name]
      set inputs {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
          lappend inputs [$mterm getName]
        }
      }
      for {set index 0} {$index < $count} {incr index} {
        if {$pins + [llength $inputs] > $tie_fanout} {
          set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie_$ties]
          set low [odb::dbNet_create $block spare_${cluster}_low_$ties]
          [$tie findITerm L_LO] connect $low
          place_cell $tie $anchor_x $anchor_y $area
          lappend placed $tie
          incr ties
          set pins 0
        }
        set number [expr {[dict exists $numbers $kind] ? [dict get $numbers $kind] : 0}]
        dict set numbers $kind [expr {$number + 1}]
        set cell [odb::dbInst_create $block $master spare_${cluster}_${kind}_$number]
        foreach pin $inputs {
          [$cell findITerm $pin] connect $low
        }
        incr pins [llength $inputs]
        place_cell $cell $anchor_x $anchor_y $area
        lappend placed $cell
      }
    }

    # Report the cluster by its outline
    set x_min Inf
    set y_min Inf
    set x_max -Inf
    set y_max -Inf
    foreach cell $placed {
      set cell_box [$cell getBBox]
      set x_min [expr {min($x_min, [$cell_box xMin])}]
      set y_min [expr {min($y_min, [$cell_box yMin])}]
      set x_max [expr {max($x_max, [$cell_box xMax])}]
      set y_max [expr {max($y_max, [$cell_box yMax])}]
    }
    puts [format "spares: %s %d cells at %.2f %.2f, %.1f by %.1f um, %d tie cells" $cluster [llength $placed] \
      [expr {($x_min + $x_max) / 2.0 / $dbu}] [expr {($y_min + $y_max) / 2.0 / $dbu}] \
      [expr {($x_max - $x_min) / double($dbu)}] [expr {($y_max - $y_min) / double($dbu)}] $ties]
    lappend spare_cells {*}$placed
  }

  # Join the supplies, then keep the cells as they are
  # global_connect passes over dont_touch cells, so it runs first. The scan flop stays free of dont_touch,
  # which would stop the tree builder at it.
  global_connect
  foreach cell $spare_cells {
    if {![string match sg13g2_sdf* [[$cell getMaster] getName]]} {
      $cell setDoNotTouch 1
    }
  }

  # Check the rows
  # check_placement judges every cell, so the cells placed before must be legal already.
  check_placement -verbose
  puts [format "spares: %d cells in %d clusters, %.2f%% of the chip's %d own cells" [llength $spare_cells] \
    [expr {[llength $regions] / 2}] [expr {100.0 * [llength $spare_cells] / $own}] $own]
}
