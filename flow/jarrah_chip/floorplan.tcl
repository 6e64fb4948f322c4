# Chip floorplan

source $::env(FLOW_ROOT)/flow/lib/setup.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site_width 0.48
set row_height 3.78

# Round a coordinate down onto the placement grid
proc on_grid {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# Find the partition copies
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fde_stream"} {
    dict set partitions [$inst getName] $inst
  }
}
if {[lsort [dict keys $partitions]] ne {u_stream0 u_stream1 u_stream2 u_stream3}} {
  error "floorplan: expected fde_stream copies u_stream0 to u_stream3, found [dict keys $partitions]"
}
set master [[dict get $partitions u_stream0] getMaster]
set partition_width [ord::dbu_to_microns [$master getWidth]]
set partition_height [ord::dbu_to_microns [$master getHeight]]

# Size the strips, bands and the channel from the core and the partition outline
set strip_width $::env(CHIP_STRIP_WIDTH)
set channel $::env(CHIP_CHANNEL)
set halo $::env(CHIP_PARTITION_HALO)
set west_x [on_grid [expr {$core_left + $strip_width}] $core_left $site_width]
set east_x [on_grid [expr {$core_right - $strip_width - $partition_width}] $core_left $site_width]
set band_height [expr {0.5 * ($core_top - $core_bottom - 2 * $partition_height - $channel)}]
set south_y [on_grid [expr {$core_bottom + $band_height}] $core_bottom $row_height]
set north_y [on_grid [expr {$south_y + $partition_height + $channel}] $core_bottom $row_height]
if {$north_y - $south_y - $partition_height > $channel + 1e-3} {
  set north_y [expr {$north_y - $row_height}]
}
set center_left [expr {$west_x + $partition_width}]
set center_right $east_x
puts "floorplan: partition $partition_width x $partition_height, strips $strip_width, center band\
  [format %.2f [expr {$center_right - $center_left}]], channel [format %.2f [expr {$north_y - $south_y - $partition_height}]],\
  south band [format %.2f [expr {$south_y - $core_bottom}]], north band\
  [format %.2f [expr {$core_top - $north_y - $partition_height}]]"

# Place the partitions with their centre-band edges facing each other and their clock ports at the die centre
foreach {name orientation x y} [list \
  u_stream0 R0 $west_x $north_y \
  u_stream1 MX $west_x $south_y \
  u_stream2 MY $east_x $north_y \
  u_stream3 R180 $east_x $south_y] {
  set inst [dict get $partitions $name]
  place_macro $inst $x $y $orientation
  macro_halo $inst $halo $halo $halo $halo
}

# Cut the rows under the partitions now
# Rows that hold a placed cell are not cut, and cells are fixed beside the pads below.
cut_rows

# Find a pad cell by its port
proc port_pad {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "floorplan: port $port reaches no pad cell"
}

# Find the pad's core-side net, p2c for inputs and c2p for outputs
proc core_net {pad} {
  foreach pin {p2c c2p} {
    set iterm [$pad findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "floorplan: pad [$pad getName] has no core-side net"
}

# Place a cell in the row nearest to a point inside the core, and keep it there
proc place_beside {inst x y} {
  global core_left core_bottom core_right core_top site_width row_height
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set x [expr {min(max($x, $core_left), $core_right - $width)}]
  set y [expr {min(max($y, $core_bottom), $core_top - $row_height)}]
  set row [expr {round(($y - $core_bottom) / $row_height)}]
  set orientation [expr {$row % 2 ? "MX" : "R0"}]
  place_inst -name [$inst getName] -location [list [on_grid $x $core_left $site_width] \
    [expr {$core_bottom + $row * $row_height}]] -orientation $orientation -status FIRM
}

# Find where a pad meets the core: opposite its centre, a given depth inside the core edge of its side
proc pad_entry {pad depth} {
  global core_left core_bottom core_right core_top
  set box [$pad getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set sides [list \
    [expr {$core_bottom - $y}] [list $x [expr {$core_bottom + $depth}]] \
    [expr {$y - $core_top}] [list $x [expr {$core_top - $depth}]] \
    [expr {$core_left - $x}] [list [expr {$core_left + $depth}] $y] \
    [expr {$x - $core_right}] [list [expr {$core_right - $depth}] $y]]
  set best -1e9
  foreach {distance point} $sides {
    if {$distance > $best} {
      set best $distance
      set entry $point
    }
  }
  return $entry
}

# Find the registers and muxes that a net drives, through buffers and inverters
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      continue
    }
    if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[net_loads [$output getNet]]
        }
      }
    } else {
      lappend loads $inst
    }
  }
  return $loads
}

# Find the cell that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Place the lane capture flops beside their pads, one row per edge, at the same depth for every pin
set capture_depth 4.0
foreach lane {A B} {
  set pins [list RXFRAME_$lane]
  for {set bit 0} {$bit < 5} {incr bit} {
    lappend pins RXDATA_$lane\[$bit\]
  }
  foreach port $pins {
    set pad [port_pad $port]
    lassign [pad_entry $pad $capture_depth] x y
    set step 0
    foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [net_loads [core_net $pad]]] {
      if {![[$flop getMaster] isSequential]} {
        puts "floorplan: $port drives [$flop getName] ([[$flop getMaster] getName]), not a register"
        continue
      }
      place_beside $flop $x [expr {$y + ($step - 0.5) * 2 * $row_height}]
      incr step
    }
  }
}

# Place each test clock mux at its own clock's entry
set muxes {}
foreach port {RXCLK_A RXCLK_B RING_CLK} {
  set pad [port_pad $port]
  lassign [pad_entry $pad 12.0] x y
  foreach load [net_loads [core_net $pad]] {
    if {[string match sg13g2_mux2_* [[$load getMaster] getName]]} {
      place_beside $load $x $y
      lappend muxes [$load getName]
    }
  }
}

# Place the output registers under their pads and the TXCLK inverter with them
set tx_pins [list TXVALID TXCLK]
for {set bit 0} {$bit < 16} {incr bit} {
  lappend tx_pins TXDATA\[$bit\]
}
foreach port $tx_pins {
  set pad [port_pad $port]
  lassign [pad_entry $pad $capture_depth] x y
  set driver [net_driver [core_net $pad]]
  if {$driver eq "NULL"} {
    error "floorplan: $port has no driver"
  }
  place_beside $driver $x [expr {$y - $row_height}]
}

# Place the TX clock mux beside the inverter that forwards its clock
set inverter [net_driver [core_net [port_pad TXCLK]]]
foreach iterm [$inverter getITerms] {
  if {[$iterm isInputSignal]} {
    set tx_mux [net_driver [$iterm getNet]]
  }
}
if {![string match sg13g2_mux2_* [[$tx_mux getMaster] getName]]} {
  error "floorplan: TXCLK is not forwarded from a clock mux ([$tx_mux getName])"
}
lassign [pad_entry [port_pad TXCLK] 24.0] x y
place_beside $tx_mux $x $y
lappend muxes [$tx_mux getName]
puts "floorplan: clock muxes at their entries: $muxes"

# Leave the chip units unfenced
# Fences beside fixed partitions make the global placer count the partitions into every region, which then
# has no free area and diverges (GPL-0302, GPL-0304). units.tcl moves the units into their strips and bands after
# global placement instead, and tools/check_chip_floorplan.tcl checks them there.

# Skip the macro placer
# Every macro is fixed above, and rtl_macro_placer counts the pad cells as movable logic and stops (MPL-0065).
proc rtl_macro_placer {args} {
  puts "floorplan: every macro is placed, rtl_macro_placer skipped"
}
