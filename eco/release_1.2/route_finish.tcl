# Routing of the metal-only ECO, last part: checks of the spliced chip
# Every cell of release 1.1 is in place, fill cells too, so nothing is placed or filled here.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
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
  error "eco: $unrouted nets are not routed"
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_eco12_antennas_final.log]
if { $antenna_nets != 0 } {
  error "eco: the antenna check finds $antenna_nets nets in the spliced chip"
}
check_placement
puts "eco: every net is routed, the antenna check is clean and every cell stands legally in the spliced chip"
orfs_write_db $::env(ECO_OUTPUT)
