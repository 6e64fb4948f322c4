# Scan flops

source $::env(FLOW_ROOT)/flow/lib/setup.tcl

# Replace every flop by its scan twin
# This runs before the power grid, because scan_replace crashes on IHP once the grid is built.
set_dft_config -max_chains 2 -clock_mixing clock_mix
scan_replace
puts "scan.tcl: [llength [get_cells -hierarchical -filter {ref_name =~ sg13g2_sdf*}]] scan flops"
