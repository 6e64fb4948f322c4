# Partition floorplan and scan targets

# Read the placed database and the flow settings
set root [file normalize [file join [file dirname [info script]] ..]]
set config [file join $root flow fde_stream config.mk]
if {![info exists ::env(STAGE_DB)]} {
  set ::env(STAGE_DB) [file join $root build fde_stream placed.odb]
}
puts "check_partition_floorplan: [file tail $::env(STAGE_DB)] against [file tail $config]"
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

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
  global dbu
  return [expr {double($value) / $dbu}]
}

# Plant a fault on request, to show that the check fails
# CHECK_FAULT=orientation turns u_bank0 to MX in memory; the database on disk is not changed.
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) eq "orientation"} {
  puts "check_partition_floorplan: planted fault, u_bank0 turned to MX"
  set planted [$block findInst u_bank0/u_sram]
  $planted setPlacementStatus PLACED
  $planted setOrient MX
  $planted setPlacementStatus FIRM
}

# CHECK_FAULT=chain takes one flop out of the chains in memory
# The next flop's scan input is moved onto the scan input of the one taken out.
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) eq "chain"} {
  foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input eq "NULL" || [$inst findITerm Q] eq "NULL" || [[$inst findITerm Q] getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set planted $inst
        set next $iterm
        break
      }
    }
    if {[info exists planted]} {
      break
    }
  }
  puts "check_partition_floorplan: planted fault, [$planted getName] taken out of its chain"
  set bypass [[$planted findITerm SCD] getNet]
  $next disconnect
  $next connect $bypass
}

# Check the routing layers in the flow settings
if {[dict get $settings MAX_ROUTING_LAYER] eq "Metal5"} {
  pass "signals route up to Metal5"
} else {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not Metal5"
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set type [$net getSigType]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$type eq "POWER" || $type eq "GROUND"} {
        if {$layer ne "TopMetal1"} {
          fail "supply pin [$bterm getName] on $layer, not TopMetal1"
        }
      } elseif {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
        fail "signal pin [$bterm getName] on $layer"
      }
    }
  }
}

# Check the macro places and orientations
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]
set expected {
  u_bank0/u_sram {R0 north}
  u_bank1/u_sram {R0 north}
  u_bank2/u_sram {MX south}
  u_bank3/u_sram {MX south}
  u_taps/u_sram {R0 band}
}
set macro_boxes {}
dict for {name place} $expected {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "macro $name is missing"
    continue
  }
  lassign $place orient edge
  set box [$inst getBBox]
  lappend macro_boxes $box
  if {[$inst getOrient] ne $orient} {
    fail "macro $name is [$inst getOrient], not $orient"
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    fail "macro $name is not fixed"
  }
  switch $edge {
    north {
      if {$core_top - [$box yMax] > 5 * $dbu} {
        fail "macro $name is more than 5 um from the north core edge"
      }
    }
    south {
      if {[$box yMin] - $core_bottom > 5 * $dbu} {
        fail "macro $name is more than 5 um from the south core edge"
      }
    }
    band {
      set middle [expr {($core_bottom + $core_top) / 2}]
      if {[$box yMin] > $middle || [$box yMax] < $middle || [$box xMax] < ($core_left + $core_right) / 2} {
        fail "macro $name is not at the east end of the band"
      }
    }
  }
}
if {$failures == 0} {
  pass "banks on the north and south edges facing the band, taps at the band's east end"
}

# Check the keep-outs around the macros
# No standard cell may come within 5 um of a macro, the smallest halo that the floorplan gives.
set keepout [expr {int(5.0 * $dbu)}]
set intruders 0
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set box [$inst getBBox]
  foreach macro $macro_boxes {
    if {[$box xMax] > [$macro xMin] - $keepout && [$box xMin] < [$macro xMax] + $keepout
        && [$box yMax] > [$macro yMin] - $keepout && [$box yMin] < [$macro yMax] + $keepout} {
      incr intruders
    }
  }
}
if {$intruders == 0} {
  pass "no standard cell within 5 um of a macro"
} else {
  fail "$intruders standard cells within 5 um of a macro"
}

# Check the utilization
# The placed design may use at most the 52% target, since the clock tree, hold cells and the last
# repair still come, and at least 46%, or the outline is too large.
set core_area [expr {[um [expr {$core_right - $core_left}]] * [um [expr {$core_top - $core_bottom}]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set figure [format "%.1f%%" $utilization]
if {$utilization <= 52.0 && $utilization >= 46.0} {
  pass "utilization $figure of the core at placement"
} else {
  fail "utilization $figure of the core at placement, outside 46% to 52%"
}

# Check the pin sides
# The sample ports face the lane strip (west), everything else faces the centre band (east).
foreach bterm [$block getBTerms] {
  set type [[$bterm getNet] getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set name [$bterm getName]
  set side [expr {[string match smp_* $name] ? "west" : "east"}]
  set die [$block getDieArea]
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
      fail "pin $name reaches outside the die"
    }
    if {$side eq "west" && [$box xMin] != [$die xMin]} {
      fail "pin $name is not on the west edge"
    }
    if {$side eq "east" && [$box xMax] != [$die xMax]} {
      fail "pin $name is not on the east edge"
    }
  }
}
pass "pin sides checked"

# Trace the scan chains from each scan output back to its scan input
# Buffers and inverters that repair put on a chain are passed through.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
# Expect two balanced chains, chain 0 with the ring flops and one lockup latch ahead of its core flops
set expected_length {0 1870 1 1870}
set expected_latches {0 1 1 0}
set chained 0
foreach chain {0 1} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL"} {
    fail "no port scan_out\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set latches 0
  set reached ""
  while {$net ne "NULL"} {
    set input [$net getBTerms]
    if {[llength $input] > 0 && [string match "scan_in*" [[lindex $input 0] getName]]} {
      set reached [[lindex $input 0] getName]
      break
    }
    set iterm [driver_of $net]
    if {$iterm eq ""} {
      break
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      incr length
      set net [[$inst findITerm SCD] getNet]
    } elseif {[string match sg13g2_dllrq* $master] && [string match scan_lockup_* [$inst getName]]} {
      incr latches
      set net [[$inst findITerm D] getNet]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master] || [string match sg13g2_dlygate* $master]} {
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          set net [$term getNet]
        }
      }
    } else {
      break
    }
  }
  if {$reached eq "scan_in\[$chain\]"} {
    pass "chain $chain: scan_in\[$chain\] to scan_out\[$chain\] through $length flops and $latches latches"
  } else {
    fail "chain $chain stops after $length flops without reaching scan_in\[$chain\]"
  }
  if {$length != [dict get $expected_length $chain] || $latches != [dict get $expected_latches $chain]} {
    fail "chain $chain holds $length flops and $latches latches, expected [dict get $expected_length $chain]\
      and [dict get $expected_latches $chain]"
  }
  incr chained $length
}
if {$chained == $scan_flops} {
  pass "every one of $scan_flops scan flops is on a chain"
} else {
  fail "$chained of $scan_flops scan flops are on the chains"
}

if {$failures > 0} {
  puts "check_partition_floorplan: $failures failures"
  exit 1
}
puts "check_partition_floorplan: all targets held"
exit 0
