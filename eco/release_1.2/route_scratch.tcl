# Routing of the metal-only ECO, second part: the changed nets in the scratch layout
# Only the changed nets can be routed here. Antennas are repaired by routing alone, since a diode would be
# a new cell on the base layers: the stage stops if the antenna check finds a violation.

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_WORK)/scratch.def
source $::env(FASTROUTE_TCL)
read_guides $::env(ECO_WORK)/guides.txt
set block [ord::get_db_block]

# Route and count the router's violations
set report $::env(REPORTS_DIR)/5_eco12_drc.rpt
detailed_route -output_drc $report -verbose 1 -droute_end_iter 24
set violations 0
set report_file [open $report]
foreach line [split [read $report_file] "\n"] {
  if { [string match "violation type:*" [string trim $line]] } {
    incr violations
  }
}
close $report_file
puts "eco: $violations routing violations in the scratch layout"
if { $violations > 0 } {
  write_def $::env(ECO_WORK)/failed.def
  error "eco: $violations routing violations remain in the scratch layout"
}

# Stop on an antenna violation
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_eco12_antennas.log]
if { $antenna_nets != 0 } {
  write_def $::env(ECO_WORK)/failed.def
  error "eco: the antenna check finds $antenna_nets nets in the scratch layout, and no diode may be added"
}
puts "eco: the router's check and the antenna check are clean in the scratch layout"

# Every regular net with two pins or more has wires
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
  error "eco: $unrouted nets are not routed in the scratch layout"
}
write_def $::env(ECO_WORK)/routed.def
puts "eco: routed scratch layout written"
