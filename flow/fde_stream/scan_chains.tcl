# Scan chains

# Stitch two chains by placement, one for each clock
# The ring flops get a chain of their own, so no chain needs a lockup latch between the two clock trees.
# The chains reuse the RTL's scan_en, scan_in and scan_out ports.
set_dft_config -max_chains 1 -clock_mixing no_mix -scan_enable_name_pattern {scan_en} \
  -scan_in_name_pattern {scan_in[{}]} -scan_out_name_pattern {scan_out[{}]}
report_dft_plan
execute_dft_plan

# Drop the RTL's tie on the scan outputs
# The RTL drives scan_out low until the chains exist. execute_dft_plan gives each port a new net from the
# chain's last flop, and the old net keeps the port's name and its tie, so the written netlist drove the
# port twice.
set block [ord::get_db_block]
foreach index {0 1} {
  set name "scan_out\[$index\]"
  set port_net [[$block findBTerm $name] getNet]
  set old_net [$block findNet $name]
  if { $old_net == "NULL" || $old_net == $port_net } {
    continue
  }
  foreach iterm [$old_net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set master [[$inst getMaster] getName]
    if { ![regexp {^sg13g2_(tie|buf)} $master] } {
      utl::error FLW 3 "scan_chains.tcl: $name is also driven by [$inst getName] ($master)"
    }
    set input [$inst findITerm A]
    set tie_net [expr { $input == "NULL" ? "NULL" : [$input getNet] }]
    puts "scan_chains.tcl: removing [$inst getName] ($master) from the old net of $name"
    odb::dbInst_destroy $inst
    if { $tie_net != "NULL" && [llength [$tie_net getITerms]] == 1 } {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  if { [llength [$old_net getITerms]] == 0 } {
    odb::dbNet_destroy $old_net
  }
}
