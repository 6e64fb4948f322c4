# Routed ECO: antenna diodes and buffers that a block's list names
#
# Reads the routed database (5_route.odb of the block's ORFS results) and the list ECO_LIST, one change a
# line as the database spells the names ('#' starts a comment):
#   diode INSTANCE PIN            an sg13g2_antennanp beside the gate, on the gate's net, so that the diode
#                                 and the gate meet on the lowest metal
#   buffer INSTANCE PIN MASTER [LOAD_INSTANCE LOAD_PIN]...
#                                 a buffer of that master beside the driver, which takes over the named loads
#                                 of the driver's output net, or every load if none is named
# Only the new cells move in legalisation, and only the touched nets lose their wires and are routed again.
# Writes ECO_OUTPUT. Any name that the database lacks, a cell that can't be placed, or a net left unrouted
# stops the run.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_route.odb 5_route.sdc
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set db [ord::get_db]

# Read the list
set changes {}
set list_file [open $::env(ECO_LIST)]
foreach line [split [read $list_file] "\n"] {
  set line [string trim [regsub {#.*$} $line ""]]
  if { $line eq "" } {
    continue
  }
  # Split on blanks, not as a Tcl list, so that the names keep their backslashes
  set fields [regexp -all -inline {\S+} $line]
  set kind [lindex $fields 0]
  set count [llength $fields]
  if { !(($kind eq "diode" && $count == 3) || ($kind eq "buffer" && $count >= 4 && $count % 2 == 0)) } {
    error "eco: line '$line' of $::env(ECO_LIST) is neither 'diode INSTANCE PIN' nor 'buffer INSTANCE PIN MASTER \[LOAD_INSTANCE LOAD_PIN\]...'"
  }
  lappend changes $fields
}
close $list_file
if { [llength $changes] == 0 } {
  error "eco: $::env(ECO_LIST) names no change"
}

# Fillers make way for the new cells, and are put back once they stand
remove_fillers
global_route -start_incremental

# Keep every cell's location, so that the run stops if legalisation moves any cell but a new one
# (with the other cells locked the legaliser placed nothing, DPL-0036)
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

# Find the free stretch of a row nearest to a point for a cell of a given width
# Rows are searched outwards from the point's row, and the first stretch found within the nearest rows wins.
# Each placed cell's stretch is taken out, so that new cells never overlap each other.
set rows [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} [$block getRows]]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set occupied [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}
proc free_spot {x y width} {
  global rows row_height site_width occupied
  set best {}
  set best_cost Inf
  foreach row $rows {
    lassign [$row getOrigin] row_x row_y
    if {abs($row_y - $y) > 10 * $row_height || abs($row_y - $y) >= $best_cost} {
      continue
    }
    set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
    set taken [lsort -integer -index 0 [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]]
    set start $row_x
    foreach span [concat $taken [list [list $row_end $row_end]]] {
      lassign $span left right
      if {$left - $start >= $width} {
        set spot [expr {min(max($x, $start), $left - $width)}]
        set spot [expr {$row_x + (($spot - $row_x) / $site_width) * $site_width}]
        if {$spot < $start} {
          incr spot $site_width
        }
        if {$spot + $width <= $left} {
          set cost [expr {abs($spot - $x) + abs($row_y - $y)}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $spot $row_y [$row getOrient]]
          }
        }
      }
      set start [expr {max($start, $right)}]
    }
  }
  if {$best eq {}} {
    error "eco: no free stretch of [expr {$width / $site_width}] sites within ten rows of $x $y"
  }
  lassign $best spot row_y
  dict lappend occupied $row_y [list $spot [expr {$spot + $width}]]
  return $best
}

set touched {}
set added {}
set diodes 0
set buffers 0
foreach change $changes {
  lassign $change kind inst_name pin_name master_name
  set named_loads [lrange $change 4 end]
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    error "eco: $inst_name has no connected pin $pin_name"
  }
  set net [$iterm getNet]
  lassign [$inst getLocation] x y

  # Join a diode to the gate's net
  if { $kind eq "diode" } {
    if { ![$iterm isInputSignal] } {
      error "eco: $inst_name/$pin_name is not an input"
    }
    set cell [odb::dbInst_create $block [$db findMaster sg13g2_antennanp] "eco_diode_$diodes"]
    incr diodes
    [$cell findITerm A] connect $net
    lappend touched $net
    puts "eco: [$cell getName] on [$net getName] beside $inst_name/$pin_name"
  }

  # Put a buffer between the driver and every load of its net
  if { $kind eq "buffer" } {
    if { ![$iterm isOutputSignal] } {
      error "eco: $inst_name/$pin_name is not an output"
    }
    set master [$db findMaster $master_name]
    if { $master eq "NULL" } {
      error "eco: no master $master_name"
    }
    set cell [odb::dbInst_create $block $master "eco_buffer_$buffers"]
    set output [odb::dbNet_create $block "eco_buffer_${buffers}_out"]
    incr buffers
    set moving {}
    foreach {load_name load_pin} $named_loads {
      set load_inst [$block findInst $load_name]
      set load [expr { $load_inst eq "NULL" ? "NULL" : [$load_inst findITerm $load_pin] }]
      if { $load eq "NULL" || [$load getNet] ne $net || ![$load isInputSignal] } {
        error "eco: $load_name/$load_pin is not a load of [$net getName]"
      }
      lappend moving $load
    }
    if { [llength $named_loads] == 0 } {
      foreach load [$net getITerms] {
        if { $load ne $iterm } {
          lappend moving $load
        }
      }
      foreach port [$net getBTerms] {
        $port disconnect
        $port connect $output
      }
    }
    set loads [llength $moving]
    foreach load $moving {
      $load disconnect
      $load connect $output
    }
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $output
    lappend touched $net $output
    puts "eco: [$cell getName] ($master_name) after $inst_name/$pin_name, taking $loads loads of [$net getName]"
  }

  lassign [free_spot $x $y [[$cell getMaster] getWidth]] spot_x spot_y orient
  $cell setOrient $orient
  $cell setLocation $spot_x $spot_y
  $cell setPlacementStatus PLACED
  lappend added [list $cell $inst]
}
global_connect

# Legalise the new cells
detailed_placement
check_placement
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] ne [$inst getLocation] } {
    puts "eco: $name moved"
    incr moved
  }
}
if { $moved > 0 } {
  error "eco: legalisation moved $moved cells that were placed already"
}
set dbu [$block getDbUnitsPerMicron]
foreach entry $added {
  lassign $entry cell inst
  lassign [$cell getLocation] cx cy
  lassign [$inst getLocation] ix iy
  puts [format "eco: %s placed %.2f um from %s" [$cell getName] \
    [expr {(abs($cx - $ix) + abs($cy - $iy)) / double($dbu)}] [$inst getName]]
}

# Route the touched nets again
foreach net $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Keep the routed wires of nets with a non-default rule, where the block asks for it
# Judged by its rule, the chip's double-width clock trunk drew 272 spacing markers from the router's first
# pass, which reworked 61 clock nets and left 13 of them open. Judged without the rule, the trunk drew none,
# but the router wrote its wires back at the default width; with a copy of the rule at the default spacing,
# it wrote the pin stubs at the rule's width. So the router sees each such net with the copy of its rule and
# a copy of its wires, and once it has finished, the net gets its own wires and rule back unchanged.
set kept {}
if { [env_var_equals ECO_KEEP_NDR_WIRES 1] } {
  set tech [ord::get_db_tech]
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if { $rule eq "NULL" || [lsearch -exact $touched $net] >= 0 } {
      continue
    }
    set name "[$rule getName]_eco"
    set copy [$block findNonDefaultRule $name]
    if { $copy eq "NULL" } {
      set copy [odb::dbTechNonDefaultRule_create $block $name]
      foreach layer [$tech getLayers] {
        set layer_rule [$rule getLayerRule $layer]
        if { $layer_rule ne "NULL" } {
          set copy_rule [odb::dbTechLayerRule_create $copy $layer]
          $copy_rule setWidth [$layer_rule getWidth]
          $copy_rule setSpacing [$layer getSpacing]
        }
      }
    }
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      error "eco: [$net getName] has a non-default rule and no wires"
    }
    $wire detach
    set working [odb::dbWire_create $net]
    $working append $wire
    $net setNonDefaultRule $copy
    lappend kept [list $net $rule $wire]
  }
  puts "eco: [llength $kept] nets with a non-default rule keep their wires"
}
# Keep a copy of every other routed net's wires where nets keep their wires
# The router sees a kept net's old wires by the copy of its rule, and may rework them to clear a marker that
# it finds on them, moving a neighbour to make room. The kept net then gets its old wires back, and so must
# any net that the router moved although the ECO did not touch it, or the two break the spacing between them.
# Nets are compared by their wires' encoding.
proc wire_code { wire } {
  set code {}
  for { set i 0 } { $i < [$wire count] } { incr i } {
    lappend code [$wire getOpcode $i] [$wire getData $i]
  }
  return $code
}
set saved {}
if { [env_var_equals ECO_KEEP_NDR_WIRES 1] } {
  set skip [dict create]
  foreach net $touched {
    dict set skip [$net getName] 1
  }
  foreach entry $kept {
    dict set skip [[lindex $entry 0] getName] 1
  }
  foreach net [$block getNets] {
    if { [dict exists $skip [$net getName]] || [$net isSpecial] || [$net getWire] eq "NULL" } {
      continue
    }
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    lappend saved [list $net $copy]
  }
  puts "eco: copies of the wires of [llength $saved] untouched nets"
}
set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
if { ![design_is_routed] } {
  error "eco: the design has unrouted nets"
}
foreach entry $kept {
  lassign $entry net rule wire
  odb::dbWire_destroy [$net getWire]
  $wire attach $net
  $net setNonDefaultRule $rule
}
set moved 0
foreach entry $saved {
  lassign $entry net copy
  set wire [$net getWire]
  if { $wire ne "NULL" && [wire_code $wire] eq [wire_code $copy] } {
    odb::dbWire_destroy $copy
    continue
  }
  puts "eco: [$net getName], moved by the router, gets its wires back"
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  $copy attach $net
  incr moved
}
if { [env_var_equals ECO_KEEP_NDR_WIRES 1] } {
  puts "eco: $moved untouched nets moved by the router got their wires back"
}

# Fillers back, supplies joined, antennas as the router sees them
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
orfs_write_db $::env(ECO_OUTPUT)
puts "eco: $diodes diodes and $buffers buffers added"
