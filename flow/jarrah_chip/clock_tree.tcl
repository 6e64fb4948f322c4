# Chip clock trees

source $::env(FLOW_ROOT)/flow/lib/setup.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set ::clock_hand_nets {}

# Set the hand-built lines' repeaters
# A buf_8 every 400 um of clock wire keeps the slew near 70 ps at the slow corner.
set ::clock_line_step 400.0
set ::clock_line_cell sg13g2_buf_8
set ::clock_delay_cell sg13g2_buf_2

# Find a pad cell by its port
proc pad_of {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "clock_tree: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  error "clock_tree: port $port reaches no pad cell"
}

# Find the pad's core-side net, p2c for inputs and c2p for outputs
proc pad_net {pad} {
  foreach pin {p2c c2p} {
    set iterm [$pad findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "clock_tree: pad [$pad getName] has no core-side net"
}

# Find the output pin that drives a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock_tree: net [$net getName] has no driver"
}

# Find the loads of a net, without its driver and pad pins
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isPad]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Find a pin's position in um
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# List the ports of a bus
proc bus_ports {name width} {
  set ports {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend ports "$name\[$bit\]"
  }
  return $ports
}

# Name a pin's cell master and the pin itself
proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Tell a register's clock pin from other loads
proc is_register_clock {iterm} {
  set pin [lindex [get_lib_pins -quiet [master_of $iterm]/[[$iterm getMTerm] getName]] 0]
  return [expr {$pin ne "" && [get_property $pin is_register_clock]}]
}

# Move a cell's center to a point, for the legalizer to settle
proc move_cell {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] \
    [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Add a buffer at a point on a net, and return its output net
proc add_buffer {name cell x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  move_cell $inst $x $y
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

# Move pins onto another net
proc move_pins {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Buffer a line through a list of points, one buffer a step and one at the end
# The first buffer can stand closer than a step, to pick up a pad's output at the core edge.
proc buffer_line {name input points {first ""}} {
  if {$first eq ""} {
    set first $::clock_line_step
  }
  set net $input
  set travelled 0.0
  set next $first
  set count 0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$next < $travelled + $length - 1.0} {
      set fraction [expr {($next - $travelled) / $length}]
      incr count
      set net [add_buffer ${name}_$count $::clock_line_cell [expr {$x0 + $fraction * ($x1 - $x0)}] \
        [expr {$y0 + $fraction * ($y1 - $y0)}] $net]
      lappend ::clock_hand_nets $net
      set next [expr {$next + $::clock_line_step}]
    }
    set travelled [expr {$travelled + $length}]
  }
  incr count
  set net [add_buffer ${name}_$count $::clock_line_cell {*}[lrange $points end-1 end] $net]
  lappend ::clock_hand_nets $net
  return $net
}

# Build an H from a center net to partition clock ports
# Each arm runs along the band to the height of its pair of ports, and each port gets its own driver beside it.
proc build_h {name input center_x ports driver_cell} {
  set center_y [pin_y_mean $ports]
  set arms {}
  foreach port $ports {
    dict lappend arms [expr {[lindex [pin_xy $port] 1] > $center_y ? "north" : "south"}] $port
  }
  set root [add_buffer ${name}_root $::clock_line_cell $center_x $center_y $input]
  lappend ::clock_hand_nets $root
  dict for {arm pair} $arms {
    set arm_net [buffer_line ${name}_$arm $root [list $center_x $center_y $center_x [pin_y_mean $pair]]]
    foreach port $pair {
      lassign [pin_xy $port] x y
      set side [expr {$x < $center_x ? "west" : "east"}]
      set inward [expr {$x < $center_x ? 3.0 : -3.0}]
      set port_net [add_buffer ${name}_${arm}_$side $driver_cell [expr {$x + $inward}] $y $arm_net]
      move_pins [list $port] $port_net
      lappend ::clock_hand_nets $port_net
    }
  }
  return [[ord::get_db_block] findInst ${name}_root]
}

# Average pin positions
proc pin_y_mean {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [lindex [pin_xy $iterm] 1]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Read a block's clock insertion from its Liberty view
# The view gives the tree inside the block as min and max clock tree paths on its clock pin.
proc block_insertion {lib_file pin} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    set start [string first "pin($pin)" $text]
  }
  if {$start < 0} {
    error "clock_tree: $lib_file has no pin $pin"
  }
  set end [string first "pin(" $text [expr {$start + 4}]]
  set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set insertion {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type" $group]
    if {$at < 0} {
      error "clock_tree: $lib_file gives $pin no $type"
    }
    set values {}
    foreach edge {cell_rise cell_fall} {
      if {![regexp -start $at "$edge\[^\{\]*\{\\s*values\\(\"(\[^\"\]*)\"" $group -> numbers]} {
        error "clock_tree: $lib_file gives $pin no $edge for $type"
      }
      lappend values {*}[regexp -all -inline {[-0-9.eE+]+} $numbers]
    }
    lappend insertion [expr {$type eq "min_clock_tree_path" ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
  }
  return $insertion
}

# Read the earliest and latest clock arrival over a list of pins
# The pin property gives the late arrival of the worst corner loaded, which is the slow one.
proc arrival_span {iterms} {
  set low 1e9
  set high -1e9
  foreach iterm $iterms {
    set pin [get_pins [pin_name $iterm]]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      error "clock_tree: [pin_name $iterm] has no clock arrival"
    }
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list $low $high]
}

# Insert a chain of delay buffers ahead of one buffer's input
# insert_buffer appends the same number to both names, so the net needs a name of its own, or the written
# netlist declares one name as both a cell and a wire.
proc delay_ahead {inst count} {
  if {$count <= 0} {
    return
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [$box xMin]]
  set y [ord::dbu_to_microns [$box yMin]]
  for {set index 0} {$index < $count} {incr index} {
    set pin [get_pins [$inst getName]/A]
    insert_buffer -buffer_cell $::clock_delay_cell -load_pins $pin -location [list $x $y] \
      -buffer_name [$inst getName]_delay -net_name [$inst getName]_delay_net
  }
}

# Find the partitions and the strips and bands between them
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
  }
}
set west_edge 1e9
set east_edge -1e9
set south_edge 1e9
set north_edge -1e9
foreach inst $partitions {
  set box [$inst getBBox]
  set west_edge [expr {min($west_edge, [ord::dbu_to_microns [$box xMin]])}]
  set east_edge [expr {max($east_edge, [ord::dbu_to_microns [$box xMax]])}]
  set south_edge [expr {min($south_edge, [ord::dbu_to_microns [$box yMin]])}]
  set north_edge [expr {max($north_edge, [ord::dbu_to_microns [$box yMax]])}]
}
set south_y [expr {0.5 * ($core_bottom + $south_edge)}]

# Find the core clock's pad, its partition ports and its other loads
set core_pad [pad_of CORE_CLK]
set core_net [pad_net $core_pad]
set core_ports {}
set core_other {}
foreach iterm [loads_of $core_net] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend core_ports $iterm
  } else {
    lappend core_other $iterm
  }
}
if {[llength $core_ports] != [llength $partitions]} {
  error "clock_tree: [llength $core_ports] partition clock ports on [$core_net getName], expected [llength $partitions]"
}
lassign [centroid $core_ports] center_x center_y
puts "clock_tree: [llength $core_ports] partition ports about ($center_x, $center_y), band edges $west_edge $east_edge $south_edge $north_edge"

# Read the partition's tree from its slow view
set partition_master [[[lindex $core_ports 0] getInst] getMaster]
set partition_lib ""
foreach lib_file $::env(SLOW_LIB_FILES) {
  if {[file tail $lib_file] eq "[$partition_master getName].lib"} {
    set partition_lib $lib_file
  }
}
if {$partition_lib eq ""} {
  error "clock_tree: no slow view of [$partition_master getName] in SLOW_LIB_FILES"
}
set port_name [[[lindex $core_ports 0] getMTerm] getName]
lassign [block_insertion $partition_lib $port_name] partition_min partition_max
set ::clock_partition_insertion_min $partition_min
set ::clock_partition_insertion_max $partition_max
puts "clock_tree: [$partition_master getName]/$port_name insertion $partition_min to $partition_max ns in [file tail [file dirname $partition_lib]]/[file tail $partition_lib]"

# Find the TX clock path: the inverter on TXCLK, the TX clock mux and the divider behind it
set tx_inverter [driver_of [pad_net [pad_of TXCLK]]]
set tx_clock_net [[[$tx_inverter getInst] findITerm A] getNet]
set tx_mux [driver_of $tx_clock_net]
if {![string match sg13g2_mux2_* [master_of $tx_mux]]} {
  error "clock_tree: TXCLK is not forwarded from a clock mux ([pin_name $tx_mux])"
}
set divider [driver_of [[[$tx_mux getInst] findITerm A0] getNet]]
while {[string match sg13g2_buf_* [master_of $divider]]} {
  set divider [driver_of [[[$divider getInst] findITerm A] getNet]]
}
if {![[[$divider getInst] getMaster] isSequential]} {
  error "clock_tree: the TX clock mux is not fed by a register ([pin_name $divider])"
}
set divider [$divider getInst]
set feedback [[driver_of [[$divider findITerm D] getNet]] getInst]
lassign [pin_xy $tx_mux] tx_x tx_y

# Place the divider and its feedback inverter beside the TX clock mux
# Placement keeps u_clock_ctrl in the south band, which would put 3 mm of wire into the source of tx_div_clk.
# The repair buffers along that wire are taken out with it; timing repair after the tree buffers what is left.
move_cell $divider [expr {$tx_x - 8.0}] [expr {$tx_y - 3.78}]
if {[string match sg13g2_inv_* [[$feedback getMaster] getName]]} {
  move_cell $feedback [expr {$tx_x - 16.0}] [expr {$tx_y - 3.78}]
}
set repair_buffers {}
set nets [list [[$divider findITerm Q] getNet] [[$feedback findITerm Y] getNet]]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [loads_of $net] {
    if {[string match sg13g2_buf_* [master_of $iterm]]} {
      lappend repair_buffers [[$iterm getInst] getName]
      lappend nets [[[$iterm getInst] findITerm X] getNet]
    }
  }
}
if {[llength $repair_buffers] > 0} {
  remove_buffers {*}$repair_buffers
}
puts "clock_tree: divider [$divider getName] beside the TX clock mux, [llength $repair_buffers] repair buffers taken out"

# Place the TX domain's registers that lie outside the north band beside the TX clock mux
set shift 0
foreach iterm [loads_of $tx_clock_net] {
  if {[is_register_clock $iterm] && [lindex [pin_xy $iterm] 1] < $north_edge} {
    incr shift
    move_cell [$iterm getInst] [expr {$tx_x + 8.0 * $shift}] [expr {$tx_y - 3.78}]
    puts "clock_tree: [[$iterm getInst] getName] moved beside the TX clock mux"
  }
}

# Build the core trunk from the pad along the south band and up the center band
lassign [pin_xy [driver_of $core_net]] pad_x pad_y
set trunk_end [buffer_line clock_trunk $core_net \
  [list $pad_x $pad_y $pad_x $south_y $center_x $south_y $center_x $center_y] [expr {$core_bottom + 4.0 - $pad_y}]]
puts "clock_tree: trunk of [llength $::clock_hand_nets] buffers from ($pad_x, $pad_y)"

# Build the H to the partition ports
# The placement view's clock port carries the partition's unbuffered clock net (about 5 pF), so each port gets a buf_16.
set h_root [build_h clock_h $trunk_end $center_x $core_ports sg13g2_buf_16]

# Sort the chip's own core loads into strips and bands
set regions {}
set test_pins {}
foreach iterm $core_other {
  lassign [pin_xy $iterm] x y
  if {$x < $west_edge} {
    set region west
  } elseif {$x > $east_edge} {
    set region east
  } elseif {$y < $south_edge} {
    set region south
  } elseif {$y > $north_edge} {
    set region north
  } elseif {$y < $center_y} {
    set region center_south
  } else {
    set region center_north
  }
  if {[is_register_clock $iterm]} {
    dict lappend regions $region $iterm
  } elseif {[string match sg13g2_mux2_* [master_of $iterm]]} {
    dict lappend test_pins $region $iterm
  } else {
    error "clock_tree: unexpected core clock load [pin_name $iterm] ([master_of $iterm])"
  }
}

# Branch the chip's own loads from the trunk's end, one tap a region
# Strips are reached along the channel between the partitions, the bands along the center band.
set chip_root [add_buffer clock_chip_root $::clock_line_cell $center_x $center_y $trunk_end]
set chip_root_inst [$block findInst clock_chip_root]
set branches {}
set tap_nets {}
dict for {region sinks} $regions {
  lassign [centroid $sinks] tap_x tap_y
  if {$region in {west east}} {
    set points [list $center_x $center_y $tap_x $center_y $tap_x $tap_y]
  } else {
    set points [list $center_x $center_y $center_x $tap_y $tap_x $tap_y]
  }
  set tap_net [buffer_line clock_$region $chip_root $points]
  set tap [[driver_of $tap_net] getInst]
  move_pins $sinks $tap_net
  if {[dict exists $test_pins $region]} {
    move_pins [dict get $test_pins $region] [[$tap findITerm A] getNet]
  }
  dict set branches $region [$block findInst clock_${region}_1]
  lappend tap_nets [$tap_net getName]
  puts "clock_tree: core tap $region at ([format %.0f $tap_x], [format %.0f $tap_y]) with [llength $sinks] registers"
}

# Split each lane clock after its mux into the capture flops and the rest of the lane
set lane_captures [dict create]
foreach lane {A B} {
  set pad [pad_of RXCLK_$lane]
  set rx_mux ""
  foreach iterm [loads_of [pad_net $pad]] {
    if {[string match sg13g2_mux2_* [master_of $iterm]]} {
      set rx_mux [$iterm getInst]
    }
  }
  if {$rx_mux eq ""} {
    error "clock_tree: RXCLK_$lane reaches no clock mux"
  }
  set lane_net [[$rx_mux findITerm X] getNet]
  lassign [pin_xy [$rx_mux findITerm X]] mux_x mux_y
  set inward [expr {$mux_x < $center_x ? 1.0 : -1.0}]

  # Find the capture flops from the lane's data pads
  set captures {}
  foreach port [concat RXFRAME_$lane [bus_ports RXDATA_$lane 5]] {
    foreach iterm [loads_of [pad_net [pad_of $port]]] {
      if {[[[$iterm getInst] getMaster] isSequential]} {
        lappend captures [$iterm getInst]
      }
    }
  }

  set rise {}
  set domain {}
  set fall_inputs {}
  foreach iterm [loads_of $lane_net] {
    if {[is_register_clock $iterm]} {
      if {[$iterm getInst] in $captures} {
        lappend rise $iterm
      } else {
        lappend domain $iterm
      }
    } elseif {[regexp {^sg13g2_(inv|mux2)_} [master_of $iterm]]} {
      lappend fall_inputs $iterm
    } else {
      error "clock_tree: unexpected RXCLK_$lane load [pin_name $iterm] ([master_of $iterm])"
    }
  }

  # Place the odd-beat inverter and mux beside the lane's clock mux
  set inverter ""
  foreach iterm $fall_inputs {
    if {[string match sg13g2_inv_* [master_of $iterm]]} {
      set inverter [$iterm getInst]
    }
  }
  if {$inverter eq "" || [llength $rise] == 0} {
    error "clock_tree: RXCLK_$lane has [llength $rise] rising capture flops and no odd-beat inverter"
  }
  set fall_mux [[lindex [loads_of [[$inverter findITerm Y] getNet]] 0] getInst]
  set fall_net [[$fall_mux findITerm X] getNet]
  move_cell $inverter [expr {$mux_x + $inward * 6.0}] [expr {$mux_y - 3.78}]
  move_cell $fall_mux [expr {$mux_x + $inward * 6.0}] [expr {$mux_y + 3.78}]

  # Tap the rising capture flops and the rest of the lane apart
  # The odd-beat inverter stays on the mux output, so the falling capture flops see only it and their own mux
  # ahead of their tree.
  set capture_net [add_buffer clock_rx_[string tolower $lane]_capture $::clock_line_cell [expr {$mux_x + $inward * 4.0}] $mux_y $lane_net]
  move_pins $rise $capture_net
  set fall {}
  foreach capture $captures {
    set clock_pin [$capture findITerm CLK]
    if {$clock_pin ni $rise} {
      lappend fall $clock_pin
    }
  }
  dict set lane_captures $lane [list clock_rx_[string tolower $lane]_capture $rise $fall $domain]
  set domain_net [add_buffer clock_rx_[string tolower $lane]_lane $::clock_line_cell {*}[centroid $domain] $lane_net]
  move_pins $domain $domain_net
  lappend tap_nets [$capture_net getName] [$fall_net getName] [$domain_net getName]
  puts "clock_tree: RXCLK_$lane taps: [llength $rise] rising and [llength [loads_of $fall_net]] falling capture flops, [llength $domain] lane registers"
}

# Split the ring clock after its mux into the chip's segment and an H to the partitions' ring ports
set ring_mux ""
foreach iterm [loads_of [pad_net [pad_of RING_CLK]]] {
  if {[string match sg13g2_mux2_* [master_of $iterm]]} {
    set ring_mux [$iterm getInst]
  }
}
if {$ring_mux eq ""} {
  error "clock_tree: RING_CLK reaches no clock mux"
}
set ring_net [[$ring_mux findITerm X] getNet]
set ring_ports {}
set ring_sinks {}
foreach iterm [loads_of $ring_net] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ring_ports $iterm
  } elseif {[is_register_clock $iterm]} {
    lappend ring_sinks $iterm
  } else {
    error "clock_tree: unexpected ring clock load [pin_name $iterm] ([master_of $iterm])"
  }
}
lassign [pin_xy [$ring_mux findITerm X]] ring_x ring_y
set ring_center_y [pin_y_mean $ring_ports]
set ring_trunk [buffer_line clock_ring_trunk $ring_net [list $ring_x $ring_y $center_x $ring_y $center_x $ring_center_y]]
build_h clock_ring_h $ring_trunk $center_x $ring_ports sg13g2_buf_4
set ring_tap [add_buffer clock_ring_segment $::clock_line_cell {*}[centroid $ring_sinks] $ring_net]
move_pins $ring_sinks $ring_tap
lappend tap_nets [$ring_tap getName]
puts "clock_tree: ring taps: [llength $ring_ports] partition ports, [llength $ring_sinks] registers"

# Tap the TX clock after its mux for the output registers and the rest of the TX domain
set tx_sinks {}
foreach iterm [loads_of $tx_clock_net] {
  if {[is_register_clock $iterm]} {
    lappend tx_sinks $iterm
  } elseif {$iterm ne [[$tx_inverter getInst] findITerm A]} {
    error "clock_tree: unexpected TX clock load [pin_name $iterm] ([master_of $iterm])"
  }
}
set tx_tap [add_buffer clock_tx $::clock_line_cell $tx_x [expr {$tx_y - 7.56}] $tx_clock_net]
move_pins $tx_sinks $tx_tap
lappend tap_nets [$tx_tap getName]

# Give the long hand-built nets double width and spacing, and keep clock nets above the tree's leaves on Metal4 and Metal5
create_ndr -name clock_double -width *2 -spacing *2
foreach net $::clock_hand_nets {
  assign_ndr -ndr clock_double -net [$net getName]
}
set_routing_layers -clock Metal4-Metal5
puts "clock_tree: [llength $::clock_hand_nets] hand-built nets on clock_double"

# Build the local trees below the taps with the kit's fanout limit
clock_tree_synthesis -clk_nets $tap_nets -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets -apply_ndr none

# Hang the TXCLK inverter on the leaf net of its nearest output register
set tx_registers {}
foreach port [concat TXVALID [bus_ports TXDATA 16]] {
  lappend tx_registers [[driver_of [pad_net [pad_of $port]]] getInst]
}
lassign [pin_xy $tx_inverter] inverter_x inverter_y
set nearest ""
set best 1e9
foreach register $tx_registers {
  lassign [pin_xy [$register findITerm CLK]] x y
  set distance [expr {abs($x - $inverter_x) + abs($y - $inverter_y)}]
  if {$distance < $best} {
    set best $distance
    set nearest $register
  }
}
move_pins [list [[$tx_inverter getInst] findITerm A]] [[$nearest findITerm CLK] getNet]
puts "clock_tree: TXCLK inverter on the leaf net of [$nearest getName]"

# Delay TXCLK by five buffers, about 0.5 ns at the slow corner
# The data pads switch about 0.85 ns slower rising than the TXCLK pad falls, and the window at sign-off of chip
# run 3 read -0.139 ns for setup and +1.317 ns for hold at the slow corner, +0.492 and +1.406 ns at the fast
# corner. The delay moves the clock edge toward the middle of the window at every corner.
set inverter_input [[$tx_inverter getInst] findITerm A]
for {set index 0} {$index < 5} {incr index} {
  insert_buffer -buffer_cell $::clock_delay_cell -load_pins [get_pins [pin_name $inverter_input]] \
    -location [list $inverter_x $inverter_y] -buffer_name clock_txclk_delay -net_name clock_txclk_delay_net
}

# Balance the chip's own registers against the partitions' registers at the slow corner
# The partitions' registers lie their view's insertion behind their ports. The chip's regions share one delay
# chain ahead of their branches and each gets its own trim, and the H gets delay only when the chip is later.
# A group gets whole buffers only once it lies 0.7 of a buffer early, so that no group overshoots the others.
# One buf_2 in a chain adds about 0.1 ns at the slow corner.
set_propagated_clock [all_clocks]
set delay_step 0.1
set balanced 0
for {set round 1} {$round <= 8} {incr round} {
  estimate_parasitics -placement
  lassign [arrival_span $core_ports] low high
  set middles [dict create partitions [expr {0.5 * ($low + $partition_min + $high + $partition_max)}]]
  dict for {region sinks} $regions {
    lassign [arrival_span $sinks] low high
    dict set middles $region [expr {0.5 * ($low + $high)}]
  }
  set target [tcl::mathfunc::max {*}[dict values $middles]]
  set chip_latest [tcl::mathfunc::max {*}[dict values [dict remove $middles partitions]]]
  puts "clock_tree: balance round $round, middle arrivals (ns): [dict map {group middle} $middles {format %.3f $middle}]"

  set added {}
  set count [expr {int(floor(($target - $chip_latest) / $delay_step + 0.3))}]
  delay_ahead $chip_root_inst $count
  if {$count > 0} {
    dict set added chip $count
  }
  dict for {group middle} $middles {
    if {$group eq "partitions"} {
      set count [expr {int(floor(($target - $middle) / $delay_step + 0.3))}]
      delay_ahead $h_root $count
    } else {
      set count [expr {int(floor(($chip_latest - $middle) / $delay_step + 0.3))}]
      delay_ahead [dict get $branches $group] $count
    }
    if {$count > 0} {
      dict set added $group $count
    }
  }
  if {[dict size $added] == 0} {
    set balanced 1
    break
  }
  puts "clock_tree: delay buffers added: $added"
}
if {!$balanced} {
  utl::warn FLW 20 "Chip and partition clock arrivals still apart after 8 rounds of delay buffers."
}

# Feed the ring clock mux's test input from the trunk, so that the partitions' ring ports meet their core ports
# In mode shift the ring clock mux passes core_clk, and a partition was judged with both of its clock ports at one
# arrival. Behind the south band's tap the ring ports came about 3.3 ns after the core ports, and the flat timing
# of chip run 2 found shift-mode hold at -1.568 ns from core to ring registers inside the partitions, which their
# views hide. The test input therefore moves to the latest trunk net that leaves room for the mux, the ring trunk
# and the ring H, and whole delay buffers ahead of it make up the rest. The ring clock's delay from the mux's ring
# input to the ports stands in for the test input's, since both inputs pass the same mux. The chip's own segment
# then runs early against the chip's registers in mode shift, and the shift-mode hold repair after the tree
# covers its paths into the core domain; mode func is unchanged.
set ring_pad_net [pad_net [pad_of RING_CLK]]
set ring_test_pin ""
set ring_func_pin ""
foreach name {A0 A1} {
  set iterm [$ring_mux findITerm $name]
  if {[$iterm getNet] eq $ring_pad_net} {
    set ring_func_pin $iterm
  } else {
    set ring_test_pin $iterm
  }
}
if {$ring_test_pin eq "" || $ring_func_pin eq ""} {
  error "clock_tree: the ring clock mux [$ring_mux getName] has no test input beside RING_CLK"
}
estimate_parasitics -placement
lassign [arrival_span $core_ports] low high
set core_port_middle [expr {0.5 * ($low + $high)}]
lassign [arrival_span [list $ring_func_pin]] ring_input
lassign [arrival_span $ring_ports] low high
set ring_port_delay [expr {0.5 * ($low + $high) - $ring_input}]
set ring_source_target [expr {$core_port_middle - $ring_port_delay}]
set ring_source ""
set ring_source_arrival -1e9
foreach net [concat [list $core_net] $::clock_hand_nets] {
  set driver [driver_of $net]
  if {$net ne $core_net && ![string match clock_trunk_* [[$driver getInst] getName]]} {
    continue
  }
  lassign [arrival_span [list $driver]] arrival
  if {$arrival <= $ring_source_target && $arrival > $ring_source_arrival} {
    set ring_source $net
    set ring_source_arrival $arrival
  }
}
if {$ring_source eq ""} {
  error "clock_tree: no trunk net reaches the ring ports by the core ports' arrival ([format %.3f $ring_source_target] ns at the mux)"
}
move_pins [list $ring_test_pin] $ring_source
estimate_parasitics -placement
lassign [arrival_span [list $ring_test_pin]] ring_source_arrival
set count [expr {int(floor(($ring_source_target - $ring_source_arrival) / $delay_step + 0.5))}]
lassign [pin_xy $ring_test_pin] test_x test_y
for {set index 0} {$index < $count} {incr index} {
  insert_buffer -buffer_cell $::clock_delay_cell -load_pins [get_pins [pin_name $ring_test_pin]] -location [list $test_x $test_y] \
    -buffer_name clock_ring_test_delay -net_name clock_ring_test_delay_net
}
estimate_parasitics -placement
lassign [arrival_span [list $ring_test_pin]] ring_test_arrival
puts "clock_tree: ring clock test input on [$ring_source getName] ([format %.3f $ring_source_arrival] ns) with $count delay buffers:\
  [format %.3f $ring_test_arrival] ns at the mux, ring ports about [format %.3f [expr {$ring_test_arrival + $ring_port_delay}]] ns\
  against core ports at [format %.3f $core_port_middle] ns"

# Delay the chip's ring segment to the chip's balanced registers
# The segment hangs on the same mux as the ring H, whose test input now arrives early enough for the H. Without
# a delay of its own the segment came 2.66 ns before the mean of the core clock's port registers in mode shift at
# sign-off of chip run 3, against 1.2. The chain ahead of its tap also applies in mode func, where it brings the
# segment near the partitions' ring registers, and the 20 ns ring window leaves room for the hold delay on
# RING_DIN and RING_UPDATE that the hold repair after the tree adds.
estimate_parasitics -placement
lassign [arrival_span $ring_sinks] low high
set segment_shift [expr {$ring_test_arrival + 0.5 * ($low + $high) - $ring_input}]
set count [expr {int(floor(($target - $segment_shift) / $delay_step + 0.5))}]
delay_ahead [$block findInst clock_ring_segment] $count
estimate_parasitics -placement
lassign [arrival_span $ring_sinks] low high
puts "clock_tree: ring segment about [format %.3f [expr {$ring_test_arrival + 0.5 * ($low + $high) - $ring_input}]] ns in mode shift\
  against [format %.3f $target] ns, $count delay buffers"

# Delay the rising capture flops of each lane to the lane's other registers
# The falling capture flops see the odd-beat inverter and mux ahead of their tree, and sign-off found the rising
# ones 0.64 ns below the mean arrival of the lane's registers, against 0.6. Delayed all the way to the falling
# ones (9 buffers, 1.3 ns when routed) they lay 0.69 ns above it, and lane B's insertion reached 2.55 ns
# against 2.5. They are now brought to the middle of the lane's other registers, where most of the clock's
# registers sit. The falling group's arrival is measured from its own edge, half the lane period later.
foreach lane {A B} {
  lassign [dict get $lane_captures $lane] capture_name rise fall domain
  set half_period [expr {0.5 * [get_property [get_clocks rxclk_[string tolower $lane]] period]}]
  estimate_parasitics -placement
  lassign [arrival_span $rise] rise_low rise_high
  lassign [arrival_span $fall] fall_low fall_high
  lassign [arrival_span $domain] domain_low domain_high
  set rise_middle [expr {fmod(0.5 * ($rise_low + $rise_high), $half_period)}]
  set fall_middle [expr {fmod(0.5 * ($fall_low + $fall_high), $half_period)}]
  set domain_middle [expr {0.5 * ($domain_low + $domain_high)}]
  set count [expr {int(floor(($domain_middle - $rise_middle) / $delay_step + 0.5))}]
  delay_ahead [$block findInst $capture_name] $count
  puts "clock_tree: RXCLK_$lane arrivals rising captures [format %.3f $rise_middle], falling captures\
    [format %.3f $fall_middle], lane registers [format %.3f $domain_middle] ns, $count delay buffers on the rising captures"
}

# Keep the stock tree step from building again on the finished trees
# cts.tcl calls clock_tree_synthesis after this hook; CTS_ARGS and the CTS_* settings are read above instead.
proc clock_tree_synthesis {args} {
  puts "clock_tree: trees built by clock_tree.tcl, stock clock_tree_synthesis skipped"
}

global_connect
