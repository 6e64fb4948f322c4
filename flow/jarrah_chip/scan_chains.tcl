# Chip scan chains

source $::env(FLOW_ROOT)/flow/lib/scan_order.tcl

# Tell whether a net carries scan enable, through buffers from the SCAN_EN pad
proc scan_is_enable {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [$driver getMaster]
    if {[$master isPad]} {
      set pad_net [[$driver findITerm pad] getNet]
      return [expr {$pad_net ne "NULL" && [$pad_net getBTerms] ne "" &&
        [[lindex [$pad_net getBTerms] 0] getName] eq "SCAN_EN"}]
    }
    if {![regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Find the scan elements that a net feeds, through buffers and inverters
# The chip's scan outputs pass a gate that holds them low while SCAN_EN is low, which shift sees as a buffer.
# An element is {kind object inverted}: a flop's SCD, a latch's D, a block's scan input, a scan output pad or port.
proc scan_loads {net inverted} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[string match scan_in* $pin]} {
        lappend loads [list block $iterm $inverted]
      }
    } elseif {[$master isPad]} {
      set pad_net [[$inst findITerm pad] getNet]
      if {$pad_net eq "NULL"} {
        continue
      }
      foreach bterm [$pad_net getBTerms] {
        if {[string match SCAN_OUT* [$bterm getName]]} {
          lappend loads [list pad $inst $inverted]
        }
      }
    } elseif {$pin eq "SCD"} {
      lappend loads [list flop $inst $inverted]
    } elseif {$pin eq "D" && [$master findMTerm GATE_N] ne "NULL"} {
      lappend loads [list latch $inst $inverted]
    } elseif {[regexp {^sg13g2_(and2|nand2)_} [$master getName] -> kind]} {
      set other [$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]]
      if {$other ne "NULL" && [scan_is_enable [$other getNet]]} {
        set output [$inst findITerm [expr {$kind eq "and2" ? "X" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$output getNet] [expr {$kind eq "nand2" ? !$inverted : $inverted}]]
        }
      }
    } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} [$master getName] -> kind]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$output getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match -nocase scan_out* [$bterm getName]]} {
      lappend loads [list port $bterm $inverted]
    }
  }
  return $loads
}

# Follow a chain from a net to the next block, pad or port
# Returns the end element, the flop count per clock root, the latches, the inversion and the last flop.
proc scan_follow {net limit} {
  set roots {}
  set latches 0
  set inverted 0
  set last_flop NULL
  for {set step 0} {$step <= $limit} {incr step} {
    set loads [scan_loads $net $inverted]
    if {[llength $loads] != 1} {
      error "scan_chains: [$net getName] feeds [llength $loads] scan elements, expected one"
    }
    lassign [lindex $loads 0] kind object inverted
    switch $kind {
      flop {
        dict incr roots [[scan_clock_root [[$object findITerm CLK] getNet]] getName]
        set last_flop $object
      }
      latch {
        incr latches
      }
      default {
        return [list $kind $object $roots $latches $inverted $last_flop]
      }
    }
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL"} {
      error "scan_chains: [$object getName] has no output net"
    }
  }
  error "scan_chains: no chain end within $limit elements"
}


# Find the pad cell on a chip port
proc scan_port_pad {block port} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  error "scan_chains: no pad on $port"
}

# List every ordering of a list
proc scan_permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [scan_permutations [lsearch -all -inline -not -exact $items $item]] {
      lappend result [list $item {*}$rest]
    }
  }
  return $result
}

set chip_block [ord::get_db_block]
set chip_db [ord::get_db]
set chain_count 8
set partitions {u_stream0 u_stream1 u_stream2 u_stream3}

# Trace the partition chains in its placed database
if {[info exists ::env(PARTITION_DB)]} {
  set partition_path $::env(PARTITION_DB)
} else {
  set partition_path [file join $::env(FLOW_ROOT) build fde_stream placed.odb]
}
if {![file exists $partition_path]} {
  error "scan_chains: no partition database $partition_path"
}
set partition_db [odb::dbDatabase_create]
odb::read_db $partition_db $partition_path
set partition_block [[$partition_db getChip] getBlock]
set partition_length {}
set partition_clock {}
foreach bit {0 1} {
  set port [$partition_block findBTerm "scan_in\[$bit\]"]
  if {$port eq "NULL"} {
    error "scan_chains: the partition has no port scan_in\[$bit\]"
  }
  set start [$port getNet]
  lassign [scan_follow $start [llength [$partition_block getInsts]]] kind end roots latches
  if {$kind ne "port" || [$end getName] ne "scan_out\[$bit\]"} {
    error "scan_chains: partition chain $bit ends on $kind [$end getName]"
  }
  set length 0
  set clocks {}
  dict for {root count} $roots {
    incr length $count
    lappend clocks $root
  }
  dict set partition_clock $bit [join $clocks +]
  dict set partition_length $bit $length
  puts "scan_chains: partition chain $bit on [dict get $partition_clock $bit], $length flops ($roots),\
    $latches latches"
}
odb::dbDatabase_destroy $partition_db

# Collect the chip scan flops with their trees and places
set flops {}
set flop_tree {}
set flop_x {}
set flop_y {}
set tree_flops {}
foreach inst [$chip_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm SCD] eq "NULL"} {
    continue
  }
  if {[[$inst findITerm SCE] getNet] ne "NULL" || [[$inst findITerm SCD] getNet] ne "NULL"} {
    error "scan_chains: [$inst getName] is already stitched"
  }
  set tree [[scan_clock_root [[$inst findITerm CLK] getNet]] getName]
  lassign [scan_centre [$inst getBBox]] x y
  lappend flops $inst
  dict set flop_tree $inst $tree
  dict set flop_x $inst $x
  dict set flop_y $inst $y
  dict lappend tree_flops $tree $inst
}
set flop_total [llength $flops]
puts "scan_chains: $flop_total chip scan flops on [dict size $tree_flops] trees"
if {$flop_total < $chain_count} {
  error "scan_chains: $flop_total chip scan flops for $chain_count chains"
}

# Pair each synchronizer first stage with the flop it feeds
# A first stage must never end a segment, so it is stitched straight ahead of its second stage, which shares its
# clock. The first stages are found by their register name in sync_2ff and reset_sync.
set first_stage {}
set second_stage {}
foreach inst $flops {
  if {![string match */stage1_q* [$inst getName]]} {
    continue
  }
  set partners {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [dict exists $flop_tree $load]} {
      lappend partners $load
    }
  }
  if {[llength $partners] != 1 || [dict get $flop_tree [lindex $partners 0]] ne [dict get $flop_tree $inst]} {
    error "scan_chains: synchronizer stage [$inst getName] feeds [llength $partners] flops of its tree"
  }
  dict set first_stage $inst [lindex $partners 0]
  dict set second_stage [lindex $partners 0] $inst
}
puts "scan_chains: [dict size $first_stage] synchronizer first stages kept inside segments"

# Size the segments so that the longest chain is as short as possible
# Every chain keeps at least one chip flop ahead of its partition, so each SCAN_IN pad drives a chip scan flop.
set length_floor 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length_floor [expr {max($length_floor, [dict get $partition_length [expr {$chain % 2}]] + 1)}]
}
for {set longest $length_floor} {1} {incr longest} {
  set segment_length {}
  set room 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {max(1, $longest - [dict get $partition_length [expr {$chain % 2}]])}]
    lappend segment_length $length
    incr room $length
  }
  if {$room >= $flop_total} {
    break
  }
}
set excess [expr {$room - $flop_total}]
while {$excess > 0} {
  for {set chain 0} {$chain < $chain_count && $excess > 0} {incr chain} {
    if {[lindex $segment_length $chain] > 1} {
      lset segment_length $chain [expr {[lindex $segment_length $chain] - 1}]
      incr excess -1
    }
  }
}
puts "scan_chains: segment lengths $segment_length, longest chain $longest"

# Find the scan pads and the partition scan inputs
set pad_x {}
set pad_y {}
set entry_x {}
set entry_y {}
set scan_in_net {}
set partition_entry {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pad [scan_port_pad $chip_block "SCAN_IN\[$chain\]"]
  set pin [$pad findITerm p2c]
  lassign [scan_centre [$pin getBBox]] x y
  lappend pad_x $x
  lappend pad_y $y
  dict set scan_in_net $chain [$pin getNet]
  set partition [$chip_block findInst [lindex $partitions [expr {$chain / 2}]]]
  set entry [$partition findITerm "scan_in\[[expr {$chain % 2}]\]"]
  lassign [scan_centre [$entry getBBox]] x y
  lappend entry_x $x
  lappend entry_y $y
  dict set partition_entry $chain $entry
}

# Give each one-flop segment the flop nearest its pad
# The pad side counts twice here and below, so that each pad drives its first flop over a short wire and the
# long run to the partition starts from a lockup latch, which has half a shift cycle for it.
set segments {}
set taken {}
set long_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[lindex $segment_length $chain] > 1} {
    lappend long_chains $chain
    continue
  }
  set best_cost Inf
  foreach inst $flops {
    if {[dict exists $taken $inst] || [dict exists $first_stage $inst] || [dict exists $second_stage $inst]} {
      continue
    }
    set x [dict get $flop_x $inst]
    set y [dict get $flop_y $inst]
    set cost [expr {2.0 * (abs([lindex $pad_x $chain] - $x) + abs([lindex $pad_y $chain] - $y)) \
      + abs($x - [lindex $entry_x $chain]) + abs($y - [lindex $entry_y $chain])}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best_flop $inst
    }
  }
  dict set segments $chain [list $best_flop]
  dict set taken $best_flop 1
}

# Order the other flops tree by tree along a Hilbert curve over the core
# The trees follow each other from west to east, and every other tree runs backwards, so the jumps between trees
# stay short. Second stages are left out here and follow their first stage.
set core [$chip_block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set grid [expr {max([ord::dbu_to_microns [$core dx]], [ord::dbu_to_microns [$core dy]]) / 1024.0}]
set tree_order {}
dict for {tree members} $tree_flops {
  set sum 0.0
  foreach inst $members {
    set sum [expr {$sum + [dict get $flop_x $inst]}]
  }
  lappend tree_order [list $tree [expr {$sum / [llength $members]}]]
}
set tree_order [lmap entry [lsort -real -index 1 $tree_order] {lindex $entry 0}]
set sequence {}
set backwards 0
foreach tree $tree_order {
  set keyed {}
  foreach inst [dict get $tree_flops $tree] {
    if {[dict exists $second_stage $inst] || [dict exists $taken $inst]} {
      continue
    }
    set x [expr {int(([dict get $flop_x $inst] - $core_left) / $grid)}]
    set y [expr {int(([dict get $flop_y $inst] - $core_bottom) / $grid)}]
    lappend keyed [list $inst [scan_hilbert [expr {min(1023, max(0, $x))}] [expr {min(1023, max(0, $y))}] 10]]
  }
  set ordered [lmap entry [lsort -integer -index 1 $keyed] {lindex $entry 0}]
  if {$backwards} {
    set ordered [lreverse $ordered]
  }
  set backwards [expr {!$backwards}]
  foreach inst $ordered {
    lappend sequence $inst
    if {[dict exists $first_stage $inst]} {
      lappend sequence [dict get $first_stage $inst]
    }
  }
}
puts "scan_chains: tree order $tree_order"

# Choose which chain takes each stretch of the order, and in which direction
# Every assignment is tried, and the one with the shortest wires from pad to segment and from segment to
# partition is kept.
set sequence_x [lmap inst $sequence {dict get $flop_x $inst}]
set sequence_y [lmap inst $sequence {dict get $flop_y $inst}]
set best_cost Inf
set best_order {}
foreach order [scan_permutations $long_chains] {
  set start 0
  set cost 0.0
  foreach chain $order {
    set end [expr {$start + [lindex $segment_length $chain] - 1}]
    set first_x [lindex $sequence_x $start]
    set first_y [lindex $sequence_y $start]
    set last_x [lindex $sequence_x $end]
    set last_y [lindex $sequence_y $end]
    set chain_pad_x [lindex $pad_x $chain]
    set chain_pad_y [lindex $pad_y $chain]
    set chain_entry_x [lindex $entry_x $chain]
    set chain_entry_y [lindex $entry_y $chain]
    set forward [expr {2.0 * (abs($chain_pad_x - $first_x) + abs($chain_pad_y - $first_y)) \
      + abs($last_x - $chain_entry_x) + abs($last_y - $chain_entry_y)}]
    set reverse [expr {2.0 * (abs($chain_pad_x - $last_x) + abs($chain_pad_y - $last_y)) \
      + abs($first_x - $chain_entry_x) + abs($first_y - $chain_entry_y)}]
    set cost [expr {$cost + min($forward, $reverse)}]
    set start [expr {$end + 1}]
  }
  if {$cost < $best_cost} {
    set best_cost $cost
    set best_order $order
  }
}
puts "scan_chains: chain order along the trees $best_order"

# Move a cut that would end a segment on a first stage
# The stage goes to whichever side keeps the longest chain as it is.
set cuts {}
set position 0
foreach chain [lrange $best_order 0 end-1] {
  incr position [lindex $segment_length $chain]
  lappend cuts $position
}
for {set index 0} {$index < [llength $cuts]} {incr index} {
  set cut [lindex $cuts $index]
  if {![dict exists $first_stage [lindex $sequence [expr {$cut - 1}]]]} {
    continue
  }
  set before [lindex $best_order $index]
  set after [lindex $best_order [expr {$index + 1}]]
  set before_length [lindex $segment_length $before]
  set after_length [lindex $segment_length $after]
  set before_total [expr {$before_length + [dict get $partition_length [expr {$before % 2}]]}]
  set after_total [expr {$after_length + [dict get $partition_length [expr {$after % 2}]]}]
  if {$before_total < $longest && $after_length > 1} {
    set shift 1
  } elseif {$after_total < $longest && $before_length > 1} {
    set shift -1
  } elseif {$after_length > 1} {
    set shift 1
  } elseif {$before_length > 1} {
    set shift -1
  } else {
    error "scan_chains: no room to move a synchronizer stage off the end of chain $before"
  }
  lset cuts $index [expr {$cut + $shift}]
  lset segment_length $before [expr {$before_length + $shift}]
  lset segment_length $after [expr {$after_length - $shift}]
}

# Cut the order into segments and turn each one to face its pad
# A turned segment has its synchronizer pairs swapped back, so that each first stage still leads its second.
set start 0
foreach chain $best_order {
  set end [expr {$start + [lindex $segment_length $chain] - 1}]
  set segment [lrange $sequence $start $end]
  set start [expr {$end + 1}]
  set first [lindex $segment 0]
  set last [lindex $segment end]
  set chain_pad_x [lindex $pad_x $chain]
  set chain_pad_y [lindex $pad_y $chain]
  set forward [expr {2.0 * (abs($chain_pad_x - [dict get $flop_x $first]) + abs($chain_pad_y - [dict get $flop_y $first])) \
    + abs([dict get $flop_x $last] - [lindex $entry_x $chain]) + abs([dict get $flop_y $last] - [lindex $entry_y $chain])}]
  set reverse [expr {2.0 * (abs($chain_pad_x - [dict get $flop_x $last]) + abs($chain_pad_y - [dict get $flop_y $last])) \
    + abs([dict get $flop_x $first] - [lindex $entry_x $chain]) + abs([dict get $flop_y $first] - [lindex $entry_y $chain])}]
  if {$reverse < $forward} {
    set segment [lreverse $segment]
    for {set index 0} {$index < [llength $segment] - 1} {incr index} {
      set inst [lindex $segment $index]
      if {[dict exists $second_stage $inst] && [dict get $second_stage $inst] eq [lindex $segment [expr {$index + 1}]]} {
        lset segment $index [lindex $segment [expr {$index + 1}]]
        lset segment [expr {$index + 1}] $inst
        incr index
      }
    }
  }
  dict set segments $chain $segment
}

# Stitch each chain: pad, segment, lockup latches, partition
# A lockup latch is clocked by the tree before it and is transparent while that clock is low, so the next tree
# captures half a cycle after the launch whatever the skew between the two trees.
set scan_enable [[[scan_port_pad $chip_block SCAN_EN] findITerm p2c] getNet]
set latch_master [$chip_db findMaster sg13g2_dllrq_1]
set tie_master [$chip_db findMaster sg13g2_tiehi]
set wire_length 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set segment [dict get $segments $chain]
  set previous [dict get $scan_in_net $chain]
  set previous_tree ""
  set previous_clock NULL
  set previous_flop NULL
  set previous_x [lindex $pad_x $chain]
  set previous_y [lindex $pad_y $chain]
  set latch_index 0
  foreach inst [concat $segment [list END]] {
    if {$inst eq "END" || ($previous_tree ne "" && [dict get $flop_tree $inst] ne $previous_tree)} {
      set name scan_lockup_${chain}_$latch_index
      incr latch_index
      set latch [odb::dbInst_create $chip_block $latch_master $name]
      set tie [odb::dbInst_create $chip_block $tie_master ${name}_tie]
      set tie_net [odb::dbNet_create $chip_block ${name}_reset_b]
      set output [odb::dbNet_create $chip_block ${name}_q]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect $previous_clock
      [$latch findITerm Q] connect $output
      set box [$previous_flop getBBox]
      foreach cell [list $latch $tie] {
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
      }
      set previous $output
    }
    if {$inst eq "END"} {
      break
    }
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $chip_block "[$inst getName]_scan"]
      [$inst findITerm Q] connect $previous
    }
    set x [dict get $flop_x $inst]
    set y [dict get $flop_y $inst]
    set wire_length [expr {$wire_length + abs($x - $previous_x) + abs($y - $previous_y)}]
    set previous_x $x
    set previous_y $y
    set previous_tree [dict get $flop_tree $inst]
    set previous_clock [[$inst findITerm CLK] getNet]
    set previous_flop $inst
  }
  set entry [dict get $partition_entry $chain]
  $entry disconnect
  $entry connect $previous
  set wire_length [expr {$wire_length + abs($previous_x - [lindex $entry_x $chain]) + abs($previous_y - [lindex $entry_y $chain])}]
}
puts "scan_chains: [format %.1f [expr {$wire_length / 1000.0}]] mm of scan wire from the pads to the partitions,\
  estimated from cell to cell"

# Trace every chain from its pad and print the table
# Each count comes from the stitched netlist, and a chain that ends on a first stage or leaves its partition
# anywhere but its SCAN_OUT pad stops the flow.
set trees [dict keys $tree_flops]
set header [format "%-6s" chain]
foreach tree $trees {
  append header [format " %[expr {max(8, [string length $tree])}]s" $tree]
}
append header [format " %7s  %-26s %7s" latches partition total]
puts $header
set chain_total {}
set traced 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set limit [expr {[llength $flops] + 100}]
  lassign [scan_follow [dict get $scan_in_net $chain] $limit] kind end roots latches inverted last_flop
  set partition [lindex $partitions [expr {$chain / 2}]]
  set bit [expr {$chain % 2}]
  if {$kind ne "block" || [[$end getInst] getName] ne $partition || [[$end getMTerm] getName] ne "scan_in\[$bit\]"} {
    error "scan_chains: chain $chain reaches $kind instead of $partition scan_in\[$bit\]"
  }
  if {[dict exists $first_stage $last_flop]} {
    error "scan_chains: chain $chain leaves the chip on synchronizer stage [$last_flop getName]"
  }
  set exit_net [[[$chip_block findInst $partition] findITerm "scan_out\[$bit\]"] getNet]
  set exit_loads [scan_loads $exit_net 0]
  set out_pad [scan_port_pad $chip_block "SCAN_OUT\[$chain\]"]
  if {[llength $exit_loads] != 1 || [lindex $exit_loads 0 1] ne $out_pad} {
    error "scan_chains: $partition scan_out\[$bit\] does not reach SCAN_OUT\[$chain\]"
  }
  set segment 0
  set line [format "%-6d" $chain]
  foreach tree $trees {
    set count [expr {[dict exists $roots $tree] ? [dict get $roots $tree] : 0}]
    incr segment $count
    append line [format " %[expr {max(8, [string length $tree])}]d" $count]
  }
  incr traced $segment
  set total [expr {$segment + [dict get $partition_length $bit]}]
  dict set chain_total $chain $total
  set partition_chain "$partition $bit [dict get $partition_clock $bit] [dict get $partition_length $bit]"
  append line [format " %7d  %-26s %7d" $latches $partition_chain $total]
  puts $line
}
if {$traced != $flop_total} {
  error "scan_chains: the chains hold $traced of $flop_total chip scan flops"
}
dict for {stage partner} $first_stage {
  if {[[$partner findITerm SCD] getNet] ne [[$stage findITerm Q] getNet]} {
    error "scan_chains: synchronizer stage [$stage getName] is not stitched ahead of its second stage"
  }
}
puts "scan_chains: $flop_total chip flops in $chain_count chains, longest\
  [tcl::mathfunc::max {*}[dict values $chain_total]] shift cycles"

# Stop on chains that differ by more than 1%
# Test time follows the longest chain, so the segments must even out the partition chains.
set longest_total [tcl::mathfunc::max {*}[dict values $chain_total]]
set shortest_total [tcl::mathfunc::min {*}[dict values $chain_total]]
if {$longest_total - $shortest_total > 0.01 * $longest_total} {
  error "scan_chains: chains of $shortest_total to $longest_total shift cycles differ by more than 1%"
}
