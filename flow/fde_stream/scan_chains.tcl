# Scan chains

# Stitch two chains by placement, one for each clock
# The ring flops get a chain of their own, so no chain needs a lockup latch between the two clock trees.
# The chains reuse the RTL's scan_en, scan_in and scan_out ports.
set_dft_config -max_chains 1 -clock_mixing no_mix -scan_enable_name_pattern {scan_en} \
  -scan_in_name_pattern {scan_in[{}]} -scan_out_name_pattern {scan_out[{}]}
report_dft_plan
execute_dft_plan

# Drop the RTL's tie on the scan outputs
# The RTL drives scan_out low through a buffer until the chains exist, and execute_dft_plan adds the last flop
# of each chain as a second driver of the port's net.
set block [ord::get_db_block]
foreach index {0 1} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isOutputSignal] || [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
      continue
    }
    set input [$inst findITerm A]
    set tie_net [expr { $input == "NULL" ? "NULL" : [$input getNet] }]
    puts "scan_chains.tcl: removing [$inst getName] ([[$inst getMaster] getName]) from scan_out\[$index\]"
    odb::dbInst_destroy $inst
    if { $tie_net != "NULL" && [llength [$tie_net getITerms]] == 1 } {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
  }
}
