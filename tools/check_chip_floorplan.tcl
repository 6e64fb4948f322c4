# Chip floorplan and scan targets

# Read the placed database and the flow settings
set root [file normalize [file join [file dirname [info script]] ..]]
set config [file join $root flow jarrah_chip config.mk]
if {![info exists ::env(STAGE_DB)]} {
  set ::env(STAGE_DB) [file join $root build jarrah_chip placed.odb]
}
puts "check_chip_floorplan: [file tail $::env(STAGE_DB)] against [file tail $config]"
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

set settings {}
set stream [open $config]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^export\s+([A-Z_0-9]+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $stream

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}
proc pass {message} {
  puts "pass: $message"
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc centre {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]

# Check the partitions: names, orientation, quadrant and channel
puts "== partitions"
set expected {u_stream0 {R0 west north} u_stream1 {MX west south} u_stream2 {MY east north} u_stream3 {R180 east south}}
set boxes {}
dict for {name want} $expected {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "partition $name is missing"
    continue
  }
  lassign $want orientation side level
  lassign [centre [$inst getBBox]] x y
  set found_side [expr {$x < $die_width / 2 ? "west" : "east"}]
  set found_level [expr {$y < $die_height / 2 ? "south" : "north"}]
  if {[$inst getOrient] ne $orientation || $found_side ne $side || $found_level ne $level} {
    fail "$name is [$inst getOrient] in the $found_level-$found_side quadrant, expected $orientation $level-$side"
  } else {
    pass "$name $orientation $level-$side"
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  dict set boxes $name [$inst getBBox]
}
if {[dict size $boxes] == 4} {
  foreach {upper lower} {u_stream0 u_stream1 u_stream2 u_stream3} {
    set channel [um [expr {[[dict get $boxes $upper] yMin] - [[dict get $boxes $lower] yMax]}]]
    if {$channel > [dict get $settings CHIP_CHANNEL] + 0.01 || $channel < 0} {
      fail "channel between $upper and $lower is $channel um, at most [dict get $settings CHIP_CHANNEL]"
    } else {
      pass "channel between $upper and $lower is $channel um"
    }
  }
  set band [um [expr {[[dict get $boxes u_stream2] xMin] - [[dict get $boxes u_stream0] xMax]}]]
  set center_left [um [[dict get $boxes u_stream0] xMax]]
  set center_right [um [[dict get $boxes u_stream2] xMin]]
  set west_edge [um [[dict get $boxes u_stream0] xMin]]
  set east_edge [um [[dict get $boxes u_stream2] xMax]]
  set lane_bottom [um [[dict get $boxes u_stream1] yMin]]
  set lane_top [um [[dict get $boxes u_stream0] yMax]]
  puts "centre band $band um, lane strips [format %.2f [expr {$west_edge - $core_left}]] and\
    [format %.2f [expr {$core_right - $east_edge}]] um"
}

# Check that every partition's clock pin faces the centre band
foreach name [dict keys $boxes] {
  set inst [$block findInst $name]
  set pin [$inst findITerm core_clk]
  if {$pin eq "NULL"} {
    fail "$name has no core_clk pin"
    continue
  }
  lassign [centre [$pin getBBox]] x y
  if {abs($x - $center_left) > 2.0 && abs($x - $center_right) > 2.0} {
    fail "$name core_clk pin at $x $y is not on a centre band edge"
  } else {
    pass "$name core_clk pin on the centre band edge at [format %.1f $y]"
  }
}

# Check the keep-outs around the partitions and the pad ring
puts "== keep-outs"
set halo [ord::microns_to_dbu [dict get $settings CHIP_PARTITION_HALO]]
set intruders 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER PAD_SPACER COVER COVER_BUMP}} {
    continue
  }
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    incr intruders
    if {$intruders <= 5} {
      fail "[$inst getName] lies outside the core"
    }
  }
  dict for {name partition} $boxes {
    if {[$box xMax] > [$partition xMin] - $halo && [$box xMin] < [$partition xMax] + $halo &&
        [$box yMax] > [$partition yMin] - $halo && [$box yMin] < [$partition yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies within the keep-out of $name"
      }
    }
  }
}
if {$intruders == 0} {
  pass "no cell within a partition keep-out or outside the core"
} else {
  fail "$intruders cells break a keep-out"
}

# Check the utilization of the chip's own rows
puts "== utilization"
set partition_area 0
dict for {name partition} $boxes {
  set partition_area [expr {$partition_area + [um [expr {[$partition getDX] + 2 * $halo}]] * [um [expr {[$partition getDY] + 2 * $halo}]]}]
}
set free_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) - $partition_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
puts "chip cells [format %.0f $cell_area] um2 in [format %.0f $free_area] um2 outside the partitions:\
  [format %.1f $utilization]%"
set limit [expr {[dict get $settings PLACE_DENSITY] * 100.0}]
if {$utilization > $limit} {
  fail "utilization [format %.1f $utilization]% above the placement density $limit%"
} else {
  pass "utilization below the placement density $limit%"
}

# Check that each unit lies in its strip or band
puts "== unit areas"
set areas [list \
  CHIP_LANE_A_UNITS [list $core_left $lane_bottom $west_edge $lane_top] \
  CHIP_LANE_B_UNITS [list $east_edge $lane_bottom $core_right $lane_top] \
  CHIP_CENTER_UNITS [list $center_left $lane_bottom $center_right $lane_top] \
  CHIP_NORTH_UNITS [list $core_left $lane_top $core_right $core_top] \
  CHIP_SOUTH_UNITS [list $core_left $core_bottom $core_right $lane_bottom]]
set units {}
foreach {key box} $areas {
  foreach unit [dict get $settings $key] {
    lappend units [list $unit $key $box]
  }
}
set units [lsort -decreasing -command {apply {{a b} {
  expr {[string length [lindex $a 0]] - [string length [lindex $b 0]]}
}}} $units]
set inside {}
set total {}
set repeaters {}
foreach inst [$block getInsts] {
  set path [string map {\\ {}} [$inst getName]]
  foreach entry $units {
    lassign $entry unit key box
    if {[string match "$unit/*" $path]} {
      # Count the repair buffers apart
      # repair_design and repair_timing name their buffers into the driver's unit, and the ones on a wire
      # to another area lie along that wire by design.
      if {[regexp {^(wire|fanout|rebuffer|split|load_slew|max_cap|max_length|hold)[0-9]+$} [file tail $path]]} {
        dict incr repeaters $unit
        break
      }
      lassign [centre [$inst getBBox]] x y
      lassign $box left bottom right top
      dict incr total $unit
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        dict incr inside $unit
      }
      break
    }
  }
}
set share [expr {[info exists ::env(UNIT_SHARE)] ? $::env(UNIT_SHARE) : 90.0}]
foreach entry [lsort -index 0 $units] {
  lassign $entry unit key
  if {![dict exists $total $unit]} {
    fail "no cell of $unit ($key) in the database"
    continue
  }
  set count [expr {[dict exists $inside $unit] ? [dict get $inside $unit] : 0}]
  set percent [expr {100.0 * $count / [dict get $total $unit]}]
  set buffers [expr {[dict exists $repeaters $unit] ? [dict get $repeaters $unit] : 0}]
  set message "$unit: [format %.1f $percent]% of [dict get $total $unit] cells in its area ($key), $buffers repair buffers apart"
  if {$percent < $share} {
    fail $message
  } else {
    pass $message
  }
}

# Check the pad sides and the pads that have a fixed place on their side
puts "== pads"
proc pad_of {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return NULL
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad] || [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc side_of {inst} {
  global die_width die_height
  lassign [centre [$inst getBBox]] x y
  set distances [dict create south $y north [expr {$die_height - $y}] west $x east [expr {$die_width - $x}]]
  set side south
  dict for {name distance} $distances {
    if {$distance < [dict get $distances $side]} {
      set side $name
    }
  }
  return $side
}
set sides {RXCLK_A west RXFRAME_A west RXCLK_B east RXFRAME_B east TXCLK north TXVALID north
  CORE_CLK south RST_N south RING_CLK south RING_DIN south RING_UPDATE south RING_DOUT south TEST_MODE south SCAN_EN south}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend sides RXDATA_A\[$bit\] west RXDATA_B\[$bit\] east
}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend sides TXDATA\[$bit\] north
}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend sides SCAN_IN\[$bit\] south SCAN_OUT\[$bit\] south
}
set wrong 0
set south_first {}
foreach {port side} $sides {
  set pad [pad_of $port]
  if {$pad eq "NULL"} {
    fail "$port has no pad cell"
    incr wrong
    continue
  }
  if {[side_of $pad] ne $side} {
    fail "$port pad is on the [side_of $pad] side, expected $side"
    incr wrong
  }
  if {$side eq "south"} {
    lappend south_first [list [lindex [centre [$pad getBBox]] 0] $port]
  }
}
if {$wrong == 0} {
  pass "every signal pad on its side"
}
if {[lindex [lsort -real -index 0 $south_first] 0 1] ne "CORE_CLK"} {
  fail "CORE_CLK is not the first south pad from the south-west corner"
} else {
  pass "CORE_CLK is the first south pad from the south-west corner"
}
foreach {port along middle} [list RXCLK_A 1 [expr {$die_height / 2}] RXCLK_B 1 [expr {$die_height / 2}] TXCLK 0 [expr {$die_width / 2}]] {
  set pad [pad_of $port]
  if {$pad eq "NULL"} {
    continue
  }
  set offset [expr {abs([lindex [centre [$pad getBBox]] $along] - $middle)}]
  if {$offset > 100.0} {
    fail "$port pad is $offset um from the middle of its side"
  } else {
    pass "$port pad in the middle of its side ([format %.1f $offset] um off)"
  }
}
foreach side {north east south west} {
  set counts {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss} && [side_of $inst] eq $side} {
      dict incr counts $master
    }
  }
  foreach {master least} {sg13g2_IOPadVdd 2 sg13g2_IOPadVss 2 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1} {
    set count [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    if {$count < $least} {
      fail "$side side has $count $master, at least $least"
    }
  }
}

# Check the cells fixed at their clock entries and pads
puts "== clock entries"
foreach {port limit} {RXCLK_A 60.0 RXCLK_B 60.0 RING_CLK 60.0} {
  set pad [pad_of $port]
  set net [[$pad findITerm p2c] getNet]
  set found 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
      set found 1
      lassign [centre [$pad getBBox]] pad_x pad_y
      lassign [centre [$inst getBBox]] x y
      # Measure from the pad's inner edge, half a pad length from its centre
      set distance [expr {abs($x - $pad_x) + abs($y - $pad_y) - 90.0}]
      if {$distance > $limit} {
        fail "$port clock mux [$inst getName] is [format %.1f $distance] um from its pad"
      } else {
        pass "$port clock mux at its entry ([format %.1f $distance] um from the pad)"
      }
    }
  }
  if {!$found} {
    fail "$port drives no clock mux directly"
  }
}

# Check the routing layers in the settings and the signal wires
puts "== routing layers"
set top_layer [dict get $settings MAX_ROUTING_LAYER]
if {$top_layer ne "Metal5"} {
  fail "MAX_ROUTING_LAYER is $top_layer, chip signals must stay on Metal5 and below"
} else {
  pass "signal routing ends on Metal5"
}
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getName] in {TopMetal1 TopMetal2}} {
      incr high
      break
    }
  }
}
if {$high > 0} {
  fail "$high signal nets use TopMetal1 or TopMetal2"
} else {
  pass "no signal wire on TopMetal1 or TopMetal2"
}

# Check the scan chains once they are stitched
puts "== scan"
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops == 0} {
  puts "note: no scan flop in this database, chains not checked"
} else {
  for {set chain 0} {$chain < 8} {incr chain} {
    set pad [pad_of SCAN_IN\[$chain\]]
    set loads 0
    if {$pad ne "NULL"} {
      foreach iterm [[[$pad findITerm p2c] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {SCD SD SI}} {
          incr loads
        }
      }
    }
    set out [pad_of SCAN_OUT\[$chain\]]
    set driven [expr {$out ne "NULL" && [[$out findITerm c2p] getNet] ne "NULL"}]
    if {$loads == 0 || !$driven} {
      fail "chain $chain: SCAN_IN drives [expr {$loads}] scan inputs, SCAN_OUT driven $driven"
    } else {
      pass "chain $chain starts at SCAN_IN\[$chain\] and ends at SCAN_OUT\[$chain\]"
    }
  }
}

if {$failures > 0} {
  puts "check_chip_floorplan: $failures failures"
  exit 1
}
puts "check_chip_floorplan: pass"
