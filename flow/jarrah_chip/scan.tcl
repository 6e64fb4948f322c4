# Chip scan flops

source $::env(FLOW_ROOT)/flow/lib/setup.tcl

# Replace every chip flop by its scan twin
# This runs before the power grid, because scan_replace crashes on IHP once the grid is built. The partitions
# are hardened blocks and keep their own scan. Synchronizer flops are replaced like the rest, and the stitching
# keeps their first stages away from the chain ends.
scan_replace

# Count the flops left without a scan input
set plain_flops 0
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || ![$master isSequential]} {
    continue
  }
  if {[$master findMTerm SCD] ne "NULL"} {
    incr scan_flops
  } elseif {[string match sg13g2_df* [$master getName]]} {
    incr plain_flops
  }
}
puts "scan.tcl: $scan_flops scan flops, $plain_flops plain flops"
if {$plain_flops > 0} {
  error "scan.tcl: $plain_flops flops have no scan twin"
}

# Size the TX output registers up
# Each drives its pad's input over about 150 fF, and at drive 1 its slow edge cost the pad 1.25 ns against
# TXCLK's sharp one (TX window -0.90 ns at the slow corner). The flow leaves the window to sign-off, because
# its two-corner view of the forwarded clock is 6 ns off, so the size is set here.
set block [ord::get_db_block]
set output_master [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
set sized 0
foreach bterm [$block getBTerms] {
  if {![string match {TXDATA*} [$bterm getName]] && [$bterm getName] ne "TXVALID"} {
    continue
  }
  foreach pad_pin [[$bterm getNet] getITerms] {
    set core_pin [[$pad_pin getInst] findITerm c2p]
    if {$core_pin eq "NULL"} {
      continue
    }
    set core_net [$core_pin getNet]
    foreach iterm [$core_net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        [$iterm getInst] swapMaster $output_master
        incr sized
      }
    }
  }
}
puts "scan.tcl: $sized TX output registers sized to sg13g2_sdfrbpq_2"
if {$sized != 17} {
  error "scan.tcl: sized $sized TX output registers, expected 17"
}
