# Routing of the functional ECO, second part: the patched nets in the scratch layout
# The scratch layout (written by route.tcl) is read from DEF with the global routes of the patched nets.
# Only they can be routed: the held and kept nets are special, under obstructions or as special wires. The
# router repairs until no violation is left; then antennas are repaired and the nets routed again until
# both checks are clean. The routed scratch layout goes to DEF, from which splice_routes.py takes the
# patched nets' wires and the diodes that the antenna repair added.

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_WORK)/scratch.def
source $::env(FASTROUTE_TCL)
read_guides $::env(ECO_WORK)/guides.txt
set block [ord::get_db_block]

proc routing_violations { report } {
  set count 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if { [string match "violation type:*" [string trim $line]] } {
      incr count
    }
  }
  close $file
  return $count
}

# Kept shapes on the two lowest metals, in a grid of 10 um squares
# The kept nets' special wires and the held nets' obstructions on Metal1 and Metal2, each grown by 0.3 um
# (the 0.2 um that the spares keep, and the half width by which the special wires are drawn shorter). A
# diode of the antenna repair must not have its pin under one, or the router can't reach it.
set tech [ord::get_db_tech]
set grid_step [ord::microns_to_dbu 10]
set keep_margin [ord::microns_to_dbu 0.3]
set keep_grid [dict create]
proc note_keep { layer x1 y1 x2 y2 } {
  if { [$layer getName] ni {Metal1 Metal2} } {
    return
  }
  set box [list [expr {$x1 - $::keep_margin}] [expr {$y1 - $::keep_margin}] [expr {$x2 + $::keep_margin}] \
    [expr {$y2 + $::keep_margin}]]
  for { set gx [expr {[lindex $box 0] / $::grid_step}] } { $gx <= [lindex $box 2] / $::grid_step } { incr gx } {
    for { set gy [expr {[lindex $box 1] / $::grid_step}] } { $gy <= [lindex $box 3] / $::grid_step } { incr gy } {
      dict lappend ::keep_grid "$gx,$gy" $box
    }
  }
}
foreach net [$block getNets] {
  if { ![$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        set via [$sbox getTechVia]
        if { $via eq "NULL" } {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] x y
        foreach box [$via getBoxes] {
          if { [$box getTechLayer] ne "NULL" } {
            note_keep [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
          }
        }
      } else {
        note_keep [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  note_keep [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Whether a cell's signal pins keep off the kept shapes
proc pins_clear { inst } {
  foreach pin [$inst getITerms] {
    if { [$pin getSigType] in {POWER GROUND} } {
      continue
    }
    set box [$pin getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    for { set gx [expr {$x1 / $::grid_step}] } { $gx <= $x2 / $::grid_step } { incr gx } {
      for { set gy [expr {$y1 / $::grid_step}] } { $gy <= $y2 / $::grid_step } { incr gy } {
        if { ![dict exists $::keep_grid "$gx,$gy"] } {
          continue
        }
        foreach keep [dict get $::keep_grid "$gx,$gy"] {
          lassign $keep kx1 ky1 kx2 ky2
          if { $kx1 < $x2 && $x1 < $kx2 && $ky1 < $y2 && $y1 < $ky2 } {
            return 0
          }
        }
      }
    }
  }
  return 1
}

# Move a diode whose pin stands under a kept shape to the nearest free sites where it doesn't
# The rows within ten of its own are searched, a site at a time up to 30 um to each side.
proc move_diode { diode } {
  set block [$diode getBlock]
  set rows [$block getRows]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set width [[$diode getMaster] getWidth]
  lassign [$diode getLocation] x0 y0
  set others {}
  set box [$diode getBBox]
  set search [ord::microns_to_dbu 40]
  foreach inst [$block getInsts] {
    if { $inst eq $diode } {
      continue
    }
    set ibox [$inst getBBox]
    if { [$ibox xMax] > $x0 - $search && [$ibox xMin] < $x0 + $search && [$ibox yMax] > $y0 - $search \
      && [$ibox yMin] < $y0 + $search } {
      lappend others [list [$ibox xMin] [$ibox yMin] [$ibox xMax] [$ibox yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set ibox [$blockage getBBox]
    lappend others [list [$ibox xMin] [$ibox yMin] [$ibox xMax] [$ibox yMax]]
  }
  set candidates {}
  foreach row $rows {
    lassign [$row getOrigin] row_x row_y
    set height [[$row getSite] getHeight]
    if { abs($row_y - $y0) > 10 * $height } {
      continue
    }
    set row_right [expr {$row_x + [$row getSiteCount] * $site_width}]
    for { set step -62 } { $step <= 62 } { incr step } {
      set x [expr {$row_x + (($x0 - $row_x) / $site_width + $step) * $site_width}]
      if { $x < $row_x || $x + $width > $row_right } {
        continue
      }
      lappend candidates [list [expr {abs($x - $x0) + abs($row_y - $y0)}] $x $row_y [$row getOrient] $height]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate cost x y orient height
    set free 1
    foreach other $others {
      lassign $other ox1 oy1 ox2 oy2
      if { $ox1 < $x + $width && $x < $ox2 && $oy1 < $y + $height && $y < $oy2 } {
        set free 0
        break
      }
    }
    if { !$free } {
      continue
    }
    $diode setOrient $orient
    $diode setLocation $x $y
    if { [pins_clear $diode] } {
      return [list $x $y]
    }
  }
  error "eco: no free place near [$diode getName] with its pin off the kept wires"
}

# Repair antennas with diodes, and move any diode whose pin the kept wires bar
proc antenna_repair {} {
  set before [dict create]
  foreach inst [$::block getInsts] {
    dict set before [$inst getName] 1
  }
  repair_antennas
  set diodes {}
  foreach inst [$::block getInsts] {
    if { ![dict exists $before [$inst getName]] } {
      lappend diodes $inst
    }
  }
  set blocked {}
  foreach diode $diodes {
    if { ![pins_clear $diode] } {
      lappend blocked $diode
    }
  }
  puts "eco: [llength $diodes] diodes added, [llength $blocked] with the pin under a kept wire"
  if { [llength $blocked] == 0 } {
    return
  }
  global_route -start_incremental
  foreach diode $blocked {
    lassign [$diode getLocation] x y
    set place [move_diode $diode]
    puts "eco: diode [$diode getName] moved from [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] to\
      [ord::dbu_to_microns [lindex $place 0]] [ord::dbu_to_microns [lindex $place 1]]"
    foreach pin [$diode getITerms] {
      set net [$pin getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
      $pin disconnect
      $pin connect $net
    }
  }
  global_route -end_incremental
}

set report $::env(REPORTS_DIR)/5_eco_drc.rpt
set route_args [list -output_drc $report -verbose 1 -droute_end_iter 24]
detailed_route {*}$route_args
set antenna_round 0
while { 1 } {
  set violations [routing_violations $report]
  puts "eco: $violations routing violations after antenna round $antenna_round"
  if { $violations > 0 } {
    write_def $::env(ECO_WORK)/failed.def
    error "eco: $violations routing violations remain in the scratch layout"
  }
  if { ![check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas_$antenna_round.log] } {
    break
  }
  incr antenna_round
  if { $antenna_round > 4 } {
    error "eco: antenna violations remain after four rounds of repair"
  }
  puts "eco: antenna repair round $antenna_round"
  antenna_repair
  detailed_route {*}$route_args
}
puts "eco: the router's check and its antenna check are clean after $antenna_round rounds of antenna repair"

# Every regular net with two pins or more has wires
set unrouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL" } {
    puts "eco: net [$net getName] is not routed"
    incr unrouted
  }
}
if { $unrouted > 0 } {
  error "eco: $unrouted nets are not routed in the scratch layout"
}
write_def $::env(ECO_WORK)/routed.def
puts "eco: routed scratch layout written"
