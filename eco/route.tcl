# Routing of the functional ECO

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_route.odb 5_route.sdc
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]

# Read the nets to route and the nets to hold
set routed {}
set held {}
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
    default { error "eco: line '$line' of $::env(ECO_NETS) is neither route nor hold" }
  }
}
puts "eco: [llength $routed] nets to route, [llength $held] nets held"

# Note the held nets' wires
proc wire_signature { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return "none"
  }
  set entries {}
  for { set index 0 } { $index < [$wire length] } { incr index } {
    lappend entries [$wire getOpcode $index] [$wire getData $index]
  }
  return $entries
}
set held_before [dict create]
foreach net $held {
  if { [$net getWire] eq "NULL" } {
    error "eco: held net [$net getName] has no wires"
  }
  dict set held_before [$net getName] [wire_signature $net]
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

# Read the held nets' wires
set tech [ord::get_db_tech]
set held_shapes [dict create]
set held_file [open $::env(ECO_HELD)]
foreach line [split [read $held_file] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  switch [lindex $fields 0] {
    net {
      set name [lindex $fields 1]
      set net [$block findNet $name]
      if { $net eq "NULL" || [lsearch -exact $held $net] < 0 } {
        error "eco: $name of $::env(ECO_HELD) is not a held net"
      }
      dict set held_shapes $name {}
    }
    box - techvia - via {
      dict lappend held_shapes $name $fields
    }
    {} {}
    default { error "eco: line '$line' of $::env(ECO_HELD)" }
  }
}
close $held_file

# Place the spare clusters in the free rows, off the held wires of the two lowest metals
# Soft placement blockages stand for those wires while the clusters are placed, so that no spare pin lies
# where the router could not reach it; the placement check does not count soft ones.
set margin [ord::microns_to_dbu 0.5]
set keep_out {}
dict for {name shapes} $held_shapes {
  foreach shape $shapes {
    lassign $shape kind what x1 y1 x2 y2
    if { $kind eq "box" && $what in {Metal1 Metal2} } {
      lappend keep_out [odb::dbBlockage_create $block [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
        [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    } elseif { $kind ne "box" } {
      set via [expr {$kind eq "techvia" ? [$tech findVia $what] : [$block findVia $what]}]
      if { [[$via getBottomLayer] getName] in {Metal1 Metal2} } {
        lappend keep_out [odb::dbBlockage_create $block [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
          [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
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

# Hold the held nets
# They are the nets of the TX output registers, their D nets, the tx_div_clk tree and the TXCLK inverter,
# and the nets of the double-width clock trunk whose pins the patch leaves alone. Each becomes special for the routing session, so that the router leaves it alone, and its wires are
# taken off meanwhile, because the router writes the wires of special nets anew. Routing obstructions of
# exactly its shapes make the router route the other nets around it. Special wires would not serve: the
# router extends each of their boxes by half its width, and found spacing errors against the extension
# beside pins that release 1.0 reaches at the minimum spacing. The wires go back unchanged afterwards.
set obstructions {}
set detached [dict create]
dict for {name items} $held_shapes {
  set net [$block findNet $name]
  set wire [$net getWire]
  $wire detach
  dict set detached $name $wire
  $net setSpecial
  $net clearGuides
  foreach shape $items {
    lassign $shape kind what x1 y1 x2 y2
    if { $kind eq "box" } {
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $what] $x1 $y1 $x2 $y2]
      continue
    }
    set via [expr {$kind eq "techvia" ? [$tech findVia $what] : [$block findVia $what]}]
    foreach box [$via getBoxes] {
      lappend obstructions [odb::dbObstruction_create $block [$box getTechLayer] \
        [expr {$x1 + [$box xMin]}] [expr {$y1 + [$box yMin]}] [expr {$x1 + [$box xMax]}] [expr {$y1 + [$box yMax]}]]
    }
  }
}
puts "eco: [dict size $held_shapes] held nets taken off the router with [llength $obstructions] obstructions"

# Route, then repair antennas and route again until the router's check is clean
set_propagated_clock [all_clocks]
# The router's repair stops after 24 iterations: a violation against a held net that it has not mended
# by then is routed again from a new global route below.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 -droute_end_iter 24]
detailed_route {*}$route_args
set round 0
while { [check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas_$round.log] } {
  incr round
  if { $round > 4 } {
    error "eco: antenna violations remain after four rounds of repair"
  }
  puts "eco: antenna repair round $round"
  repair_antennas
  detailed_route {*}$route_args
}
puts "eco: the router's antenna check is clean after $round rounds of repair"

# Route the nets of any remaining violation again from a new global route
# A violation against a held net can't be mended by moving the held net, and the router's repair keeps
# the other net's guide; a new global route of that net finds another way round.
set retry 0
while { 1 } {
  set report [open $::env(REPORTS_DIR)/5_eco_drc.rpt]
  set violations 0
  set dirty {}
  foreach line [split [read $report] "\n"] {
    if { [string match "violation type:*" [string trim $line]] } {
      incr violations
    }
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if { $net ne "NULL" && [lsearch -exact $held $net] < 0 && [lsearch -exact $dirty $net] < 0 } {
        lappend dirty $net
      }
    }
  }
  close $report
  puts "eco: $violations routing violations after round $retry"
  if { $violations == 0 } {
    break
  }
  incr retry
  if { $retry > 3 || [llength $dirty] == 0 } {
    error "eco: $violations routing violations remain"
  }
  global_route -start_incremental
  foreach net $dirty {
    puts "eco: [$net getName] routed again"
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    set pin [lindex [$net getITerms] 0]
    $pin disconnect
    $pin connect $net
  }
  global_route -end_incremental
  detailed_route {*}$route_args
  if { [check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas_retry_$retry.log] } {
    error "eco: antenna violations after routing violations were routed again"
  }
}

# Check that every net with two pins or more has wires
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
  orfs_write_db $::env(ECO_OUTPUT).unrouted
  error "eco: $unrouted nets are not routed"
}

# Release the held nets
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
foreach net $held {
  $net clearSpecial
  if { [$net getWire] ne "NULL" } {
    error "eco: the router wrote wires for held net [$net getName]"
  }
  [dict get $detached [$net getName]] attach $net
}

# Check the held nets
set changed 0
foreach net $held {
  if { [wire_signature $net] ne [dict get $held_before [$net getName]] } {
    puts "eco: held net [$net getName] was rerouted"
    incr changed
  }
}
if { $changed > 0 } {
  error "eco: $changed held nets were rerouted"
}
puts "eco: [llength $held] held nets keep their wires"

# Fill, supplies and the final checks
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(ECO_OUTPUT)
