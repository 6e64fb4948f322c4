# Jarrah chip, scan shift mode

# Core clock, which reaches every tree through the test clock muxes
create_clock -name core_clk -period 40.0 [get_ports CORE_CLK]

# Forwarded clock
# TXCLK is core_clk inverted behind the TX clock mux in test mode, so it is a clock at the port here too.
create_generated_clock -name txclk -source [get_ports CORE_CLK] -divide_by 1 -invert [get_ports TXCLK]

# Clock margins
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode pins
# Hold TEST_MODE high so that every clock mux passes core_clk and RST_N drives the resets directly.
set_case_analysis 1 [get_ports TEST_MODE]

# Board and fanout limit
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan ports, driven and strobed by the tester between 10 and 20 ns after CORE_CLK rises
# SCAN_EN has no case analysis, so both shift and capture paths are timed and repaired for hold across the trees.
set scan_inputs [get_ports {SCAN_EN SCAN_IN[*]}]
set_input_delay -clock core_clk -max 20.0 $scan_inputs
set_input_delay -clock core_clk -min 10.0 $scan_inputs
set_output_delay -clock core_clk -max 10.0 [get_ports {SCAN_OUT[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {SCAN_OUT[*]}]

# Functional ports, held by the tester like the scan ports
set held_inputs [get_ports {RST_N RXDATA_A[*] RXFRAME_A RXDATA_B[*] RXFRAME_B RING_DIN RING_UPDATE}]
set_input_delay -clock core_clk -max 20.0 $held_inputs
set_input_delay -clock core_clk -min 10.0 $held_inputs
set held_outputs [get_ports {TXDATA[*] TXVALID RING_DOUT}]
set_output_delay -clock core_clk -max 10.0 $held_outputs
set_output_delay -clock core_clk -min 0.0 $held_outputs
