# Scan chains

source $::env(FLOW_ROOT)/flow/lib/scan_order.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Sort the scan flops by the clock port that roots their tree
set ring_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm SCD] eq "NULL"} {
    continue
  }
  if {[[$inst findITerm SCE] getNet] ne "NULL" || [[$inst findITerm SCD] getNet] ne "NULL"} {
    error "scan_chains: [$inst getName] is already stitched"
  }
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  set ports [lmap bterm [$root getBTerms] {$bterm getName}]
  if {$ports eq "ring_clk"} {
    lappend ring_flops $inst
  } elseif {$ports eq "core_clk"} {
    lappend core_flops $inst
  } else {
    error "scan_chains: [$inst getName] is clocked from [$root getName], not a clock port"
  }
}
set total [expr {[llength $ring_flops] + [llength $core_flops]}]
puts "scan_chains: [llength $ring_flops] ring_clk flops, [llength $core_flops] core_clk flops"

# Split the flops into two chains of equal length
# Chain 0 starts with the ring flops and goes on through a lockup latch into core flops. In test mode the chip
# drives both clock ports from CORE_CLK, and the latch, transparent while ring_clk is low, holds the last ring bit
# for the core tree's next edge whatever the skew between the two trees.
set chain_length [list [expr {$total / 2}] [expr {$total - $total / 2}]]
set core_share [expr {[lindex $chain_length 0] - [llength $ring_flops]}]
if {$core_share < 1} {
  error "scan_chains: [llength $ring_flops] ring flops fill more than half of $total"
}
set ring_order [scan_hilbert_order $block $ring_flops]
set core_order [scan_hilbert_order $block $core_flops]

# Give chain 0 the end of the core order that starts nearest the last ring flop
lassign [scan_centre [[lindex $ring_order end] getBBox]] ring_x ring_y
set choices [list \
  [list [lrange $core_order 0 [expr {$core_share - 1}]] [lrange $core_order $core_share end]] \
  [list [lreverse [lrange $core_order 0 [expr {$core_share - 1}]]] [lrange $core_order $core_share end]] \
  [list [lrange $core_order end-[expr {$core_share - 1}] end] [lrange $core_order 0 end-$core_share]] \
  [list [lreverse [lrange $core_order end-[expr {$core_share - 1}] end]] [lrange $core_order 0 end-$core_share]]]
set best_distance Inf
foreach choice $choices {
  lassign [scan_centre [[lindex $choice 0 0] getBBox]] x y
  set distance [expr {abs($x - $ring_x) + abs($y - $ring_y)}]
  if {$distance < $best_distance} {
    set best_distance $distance
    lassign $choice chain0_core chain1_core
  }
}
set chains [list [concat $ring_order [list LOCKUP] $chain0_core] $chain1_core]

# Stitch each chain from its scan input port to its scan output port
set scan_enable [[$block findBTerm scan_en] getNet]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
foreach index {0 1} {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set previous_flop NULL
  foreach inst [lindex $chains $index] {
    if {$inst eq "LOCKUP"} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_0]
      set tie [odb::dbInst_create $block $tie_master scan_lockup_0_tie]
      set tie_net [odb::dbNet_create $block scan_lockup_0_reset_b]
      set output [odb::dbNet_create $block scan_lockup_0_q]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm Q] connect $output
      set box [$previous_flop getBBox]
      foreach cell [list $latch $tie] {
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
      }
      set previous $output
      continue
    }
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm Q] connect $previous
    }
    set previous_flop $inst
  }

  # Move the scan output port from the RTL's tie to the last flop
  # The RTL drives scan_out low until the chains exist.
  set port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$port getNet]
  $port disconnect
  foreach iterm [$old_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(tie|buf)} $master]} {
      error "scan_chains: scan_out\[$index\] is also driven by [$inst getName] ($master)"
    }
    set input [$inst findITerm A]
    set tie_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    puts "scan_chains: removing [$inst getName] ($master) from scan_out\[$index\]"
    odb::dbInst_destroy $inst
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  if {[llength [$old_net getITerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
  if {[llength [$previous getBTerms]] > 0} {
    error "scan_chains: the last flop of chain $index already drives a port"
  }
  $port connect $previous
  puts "scan_chains: chain $index, scan_in\[$index\] to scan_out\[$index\],\
    [expr {[llength [lindex $chains $index]] - ($index == 0)}] flops"
}
