# Routing of the functional ECO, first part: the prepared chip and the scratch layout
# The spare clusters are placed and the patched nets get their global routes; the prepared chip is saved,
# and a scratch layout is written in which only the patched nets can be routed. The scratch session
# (route_scratch.tcl) routes them, splice_routes.py puts their wires into the prepared chip, and
# route_finish.tcl checks and fills it.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_route.odb 5_route.sdc
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]

# Read the nets to route, the nets to hold and the nets to keep
# A held net (TX output registers, tx_div_clk tree, clock trunk) and a kept net (every other routed net
# whose pins the patch leaves alone) keep their wires; they differ only in what the spares keep off.
set routed {}
set held {}
set kept {}
set list_file [open $::env(ECO_NETS)]
foreach line [split [read $list_file] "\n"] {
  if { $line eq "" } {
    continue
  }
  set kind [lindex [regexp -inline {^\S+} $line] 0]
  set name [string range $line [expr {[string length $kind] + 1}] end]
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "eco: no net $name"
  }
  switch $kind {
    route { lappend routed $net }
    hold { lappend held $net }
    keep { lappend kept $net }
    default { error "eco: line '$line' of $::env(ECO_NETS) is neither route, hold nor keep" }
  }
}
puts "eco: [llength $routed] nets to route, [llength $held] nets held, [llength $kept] nets kept"

# Every held and kept net must have its wires
foreach net [concat $held $kept] {
  if { [$net getWire] eq "NULL" } {
    error "eco: held or kept net [$net getName] has no wires"
  }
}

# Start the incremental global route and mark the patched nets
# The netlist was patched in another session. A patched net of the routed chip loses its old wires and is
# marked by taking one of its pins off and on again. A net that the patch made is made once more here, so
# that the router sees it as new: its pins move to a net of the same name, and the first one goes.
global_route -start_incremental
set remade 0
foreach net $routed {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    set pins [$net getITerms]
    if { [llength $pins] > 0 } {
      set pin [lindex $pins 0]
      $pin disconnect
      $pin connect $net
    }
    continue
  }
  set name [$net getName]
  set type [$net getSigType]
  $net rename "${name}_eco_old"
  set fresh [odb::dbNet_create $block $name]
  $fresh setSigType $type
  foreach pin [$net getITerms] {
    $pin disconnect
    $pin connect $fresh
  }
  foreach port [$net getBTerms] {
    $port disconnect
    $port connect $fresh
  }
  odb::dbNet_destroy $net
  incr remade
}
puts "eco: $remade new nets made again for the router"

# Read the held and kept nets' wires
set tech [ord::get_db_tech]
set held_names [dict create]
foreach net $held {
  dict set held_names [$net getName] 1
}
set kept_names [dict create]
foreach net $kept {
  dict set kept_names [$net getName] 1
}
set held_shapes [dict create]
set kept_shapes [dict create]
set held_file [open $::env(ECO_HELD)]
set target ""
while { [gets $held_file line] >= 0 } {
  set fields [regexp -all -inline {\S+} $line]
  switch [lindex $fields 0] {
    net {
      set name [lindex $fields 1]
      if { [dict exists $held_names $name] } {
        set target held_shapes
      } elseif { [dict exists $kept_names $name] } {
        set target kept_shapes
      } else {
        error "eco: $name of $::env(ECO_HELD) is neither a held nor a kept net"
      }
      dict set $target $name {}
    }
    box - techvia - via {
      dict lappend $target $name $fields
    }
    {} {}
    default { error "eco: line '$line' of $::env(ECO_HELD)" }
  }
}
close $held_file
if { [dict size $held_shapes] != [llength $held] || [dict size $kept_shapes] != [llength $kept] } {
  error "eco: $::env(ECO_HELD) lacks the wires of some held or kept nets"
}

# Place the spare clusters in the free rows, off the held wires of the two lowest metals
# Soft placement blockages stand for the held wires while the clusters are placed, so that no spare pin
# lies where the router could not reach it; the placement check does not count soft ones. Kept wires on
# the two lowest metals bar only the spares' pins (::spare_pin_keep_out, read by the spare script), by
# 0.2 um: barring whole cells left the west lane strip no room for a scan flop within 120 rows, and with
# kept wires on Metal1 alone the spares' tie nets met kept Metal2 wires above the spares' inputs in 238
# places.
set keep_out {}
set ::spare_pin_keep_out {}
foreach {margin kind shapes} [list [ord::microns_to_dbu 0.5] held $held_shapes [ord::microns_to_dbu 0.2] kept $kept_shapes] {
  dict for {name items} $shapes {
    foreach shape $items {
      lassign $shape what layer x1 y1 x2 y2
      if { $what eq "box" && $layer in {Metal1 Metal2} } {
        set keep_box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
      } elseif { $what ne "box" } {
        set via [expr {$what eq "techvia" ? [$tech findVia $layer] : [$block findVia $layer]}]
        if { [[$via getBottomLayer] getName] ni {Metal1 Metal2} } {
          continue
        }
        set keep_box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
      } else {
        continue
      }
      if { $kind eq "held" } {
        lappend keep_out [odb::dbBlockage_create $block {*}$keep_box]
      } else {
        lappend ::spare_pin_keep_out $keep_box
      }
    }
  }
}
foreach blockage $keep_out {
  $blockage setSoft
}
source $::env(FLOW_ROOT)/eco/spares.tcl
foreach blockage $keep_out {
  odb::dbBlockage_destroy $blockage
}

# Check that every cell stands legally
global_connect
check_placement -verbose

global_route -end_incremental

# Save the prepared chip
# Every held and kept net has its wires, the patched nets have none and have their global routes.
file mkdir $::env(ECO_WORK)
write_db $::env(ECO_WORK)/prepared.odb

# Write the scratch layout, in which only the patched nets can be routed
# A session that reads the database crashed (double free) as its detailed route ended once more than
# about 500 nets were held, whichever way they were held, so the patched nets are routed in a session of
# their own that reads the layout from DEF, and their wires go into the prepared chip afterwards. In the
# scratch layout each held net is special, without wires, under routing obstructions of exactly its
# shapes; each kept net is special, with its wires as special wires. The router lengthens a special wire
# by half its width at each end, so each kept wire is drawn that much shorter, and the router sees it as
# it is. The kept and held nets' wires in the prepared chip are not touched by any of this.
foreach {kind shapes} [list held $held_shapes kept $kept_shapes] {
  dict for {name items} $shapes {
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    $net clearGuides
    $net setSpecial
    if { $kind eq "held" } {
      foreach shape $items {
        lassign $shape what layer x1 y1 x2 y2
        if { $what eq "box" } {
          odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
        } else {
          set via [expr {$what eq "techvia" ? [$tech findVia $layer] : [$block findVia $layer]}]
          foreach box [$via getBoxes] {
            odb::dbObstruction_create $block [$box getTechLayer] [expr {$x1 + [$box xMin]}] \
              [expr {$y1 + [$box yMin]}] [expr {$x1 + [$box xMax]}] [expr {$y1 + [$box yMax]}]
          }
        }
      }
      continue
    }
    set swire [odb::dbSWire_create $net "ROUTED"]
    foreach shape $items {
      lassign $shape what layer x1 y1 x2 y2
      if { $what eq "box" } {
        set width [expr {$x2 - $x1}]
        set height [expr {$y2 - $y1}]
        if { $width > $height } {
          set x1 [expr {$x1 + $height / 2}]
          set x2 [expr {$x2 - $height / 2}]
        } elseif { $height > $width } {
          set y1 [expr {$y1 + $width / 2}]
          set y2 [expr {$y2 - $width / 2}]
        }
        odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 "NONE"
      } elseif { $what eq "techvia" } {
        odb::dbSBox_create $swire [$tech findVia $layer] $x1 $y1 "NONE"
      } else {
        odb::dbSBox_create $swire [$block findVia $layer] $x1 $y1 "NONE"
      }
    }
  }
}
write_guides $::env(ECO_WORK)/guides.txt
write_def $::env(ECO_WORK)/scratch.def
set lef_file [open $::env(ECO_WORK)/lefs.txt w]
puts $lef_file [join [concat [list $::env(TECH_LEF)] $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] "\n"]
close $lef_file
puts "eco: prepared chip and scratch layout written, [dict size $held_shapes] held and [dict size $kept_shapes] kept nets fixed in it"
