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
