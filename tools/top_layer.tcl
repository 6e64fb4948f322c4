# Chip signal layers

set check check-top-layer
set fault [expr {[info exists ::env(CHECK_FAULT)] ? $::env(CHECK_FAULT) : ""}]
puts "$check: [file tail $::env(CHIP_DB)]"
read_db $::env(CHIP_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer Metal5] getRoutingLevel]

# Plant a wire on TopMetal1 on request
# A new signal net gets a 20 um TopMetal1 wire near the core's lower left corner, in memory only.
if {$fault eq "top-layer"} {
  set net [odb::dbNet_create $block planted_top_layer]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  set core [$block getCoreArea]
  set x [expr {[$core xMin] + 10000}]
  set y [expr {[$core yMin] + 10000}]
  $encoder begin $wire
  $encoder newPath [$tech findLayer TopMetal1] ROUTED
  $encoder addPoint $x $y
  $encoder addPoint [expr {$x + 20000}] $y
  $encoder end
  puts "$check: planted fault, a TopMetal1 wire on net planted_top_layer"
}

# Give the highest layer of a via
proc via_top {via} {
  set top 0
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      set top [expr {max($top, [$layer getRoutingLevel])}]
    }
  }
  return $top
}

# Walk every wire and via of the signal and clock nets
# The pad and bond pad cells hold their own layers, so only the chip's routing is read here.
set nets 0
set shapes 0
set above {}
set per_layer {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  incr nets
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_RECT]} {
        set layer [$decoder getLayer]
        set level [$layer getRoutingLevel]
        set name [$layer getName]
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
        set level [via_top $via]
        set name [$via getName]
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
        set level [via_top $via]
        set name [$via getName]
      } else {
        continue
      }
      incr shapes
      dict incr per_layer $name
      if {$level > $top_level} {
        dict lappend above [$net getName] $name
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr shapes
      if {[$box isVia]} {
        set level [via_top [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]]
        set name via
      } else {
        set level [[$box getTechLayer] getRoutingLevel]
        set name [[$box getTechLayer] getName]
      }
      dict incr per_layer $name
      if {$level > $top_level} {
        dict lappend above [$net getName] $name
      }
    }
  }
}
# Find the port shapes above Metal5 that lie outside every pad and bond pad cell
set pad_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] || [[$inst getMaster] getType] eq "COVER"} {
    lappend pad_boxes [$inst getBBox]
  }
}
set high_ports 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] <= $top_level} {
        continue
      }
      incr high_ports
      set inside 0
      foreach pad $pad_boxes {
        if {[$box xMin] >= [$pad xMin] && [$box xMax] <= [$pad xMax] && [$box yMin] >= [$pad yMin] && [$box yMax] <= [$pad yMax]} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        dict lappend above [$bterm getName] "port on [[$box getTechLayer] getName] outside the pad cells"
      }
    }
  }
}
puts "$check: $nets signal and clock nets, $shapes wire and via shapes"
puts "$check: $high_ports port shapes above Metal5, each checked to lie on a pad cell"
foreach name [lsort [dict keys $per_layer]] {
  puts [format "  %-12s %9d" $name [dict get $per_layer $name]]
}

# Judge
if {$nets == 0 || $shapes == 0} {
  puts "$check: FAIL (no routed signal net in the database)"
  exit 1
}
if {[dict size $above] > 0} {
  dict for {name layers} $above {
    puts "above Metal5: $name on [lsort -unique $layers]"
  }
  puts "$check: FAIL ([dict size $above] nets above Metal5)"
  exit 1
}
puts "$check: PASS"
exit 0
