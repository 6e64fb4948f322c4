# Routing of the functional ECO, last part: checks and fill of the spliced chip
# The spliced chip (splice_routes.py) holds the prepared chip's wires and the patched nets' wires from the
# scratch session. Every net with two pins or more must have wires and the antenna check must be clean;
# then the free rows are filled and the supplies connected.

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
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas_final.log]
if { $antenna_nets != 0 } {
  error "eco: the antenna check finds $antenna_nets nets in the spliced chip"
}
puts "eco: every net is routed and the antenna check is clean in the spliced chip"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(ECO_OUTPUT)
puts "eco: spliced chip filled and written"
