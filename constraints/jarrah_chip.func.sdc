# Jarrah chip, functional mode

# Core clock
create_clock -name core_clk -period 7.272 [get_ports CORE_CLK]

# Output lane clocks
# tx_div_clk starts at the TX clock mux, not at the divider flop, because the tree builder stops on a clock defined on a register output.
set tx_clock_pin [get_pins u_clock_ctrl/u_tx_clk_mux/u_mux/X]
create_generated_clock -name tx_div_clk -source [get_ports CORE_CLK] -divide_by 2 $tx_clock_pin
# TXCLK is tx_div_clk inverted and forwarded, so the output lane is timed against this clock at the pin.
create_generated_clock -name txclk -source $tx_clock_pin -master_clock tx_div_clk -divide_by 1 -invert [get_ports TXCLK]

# Lane clocks
create_clock -name rxclk_a -period 20.0 [get_ports RXCLK_A]
create_clock -name rxclk_b -period 20.0 [get_ports RXCLK_B]

# Ring clock
create_clock -name ring_clk -period 50.0 [get_ports RING_CLK]

# Clock margins
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode pins
# Hold TEST_MODE low so that every clock mux passes its own clock and the reset synchronizers are in use.
set_case_analysis 0 [get_ports TEST_MODE]
# Hold SCAN_EN low so that scan flops capture their functional data; shift paths are timed in mode shift.
set_case_analysis 0 [get_ports SCAN_EN]
# The scan data inputs and the lockup latches carry only scan data, which a scan flop ignores while SCAN_EN is
# low. The cells' setup and hold checks on SCD are unconditional, so the case analysis alone leaves them timed
# across trees at the core period. They are bounded by the tester's 40 ns cycle instead, which keeps every
# crossing among them bounded, and their hold is left to mode shift, which times them with the test clocks.
set scan_data [get_pins -quiet -hierarchical {*/SCD scan_lockup_*/D}]
if {[llength $scan_data] > 0} {
  set_max_delay 40.0 -ignore_clock_latency -through $scan_data
  set_false_path -hold -through $scan_data
}
# The partitions' scan inputs feed only the SCD of their first scan flops. Chip run 4 timed a lockup latch into
# u_stream0/scan_in[1] across half a core period and read -0.183 ns at the slow corner.
set partition_scan_inputs [get_pins -quiet {u_stream*/scan_in[*]}]
if {[llength $partition_scan_inputs] > 0} {
  set_max_delay 40.0 -ignore_clock_latency -to $partition_scan_inputs
  set_false_path -hold -to $partition_scan_inputs
}

# Board and fanout limit
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Lane A, centre-aligned DDR, valid 3.0 ns either side of each edge
set lane_a [get_ports {RXDATA_A[*] RXFRAME_A}]
set_input_delay -clock rxclk_a -max 7.0 $lane_a
set_input_delay -clock rxclk_a -min 3.0 $lane_a
set_input_delay -clock rxclk_a -clock_fall -max 7.0 -add_delay $lane_a
set_input_delay -clock rxclk_a -clock_fall -min 3.0 -add_delay $lane_a

# Lane B
set lane_b [get_ports {RXDATA_B[*] RXFRAME_B}]
set_input_delay -clock rxclk_b -max 7.0 $lane_b
set_input_delay -clock rxclk_b -min 3.0 $lane_b
set_input_delay -clock rxclk_b -clock_fall -max 7.0 -add_delay $lane_b
set_input_delay -clock rxclk_b -clock_fall -min 3.0 -add_delay $lane_b

# Output lane, every transition within 1.5 ns of the TXCLK falling edge
set tx_outputs [get_ports {TXDATA[*] TXVALID}]
set_output_delay -clock txclk -clock_fall -max -1.5 $tx_outputs
set_output_delay -clock txclk -clock_fall -min 1.5 $tx_outputs
# Compare each transition with the TXCLK falling edge of the same tx_div_clk edge, not the next one.
set_multicycle_path -setup 0 -to $tx_outputs
set_multicycle_path -hold -1 -to $tx_outputs

# Ring
set ring_inputs [get_ports {RING_DIN RING_UPDATE}]
set_input_delay -clock ring_clk -max 20.0 $ring_inputs
set_input_delay -clock ring_clk -min 0.0 $ring_inputs
set_output_delay -clock ring_clk -max 20.0 [get_ports RING_DOUT]
set_output_delay -clock ring_clk -min 0.0 [get_ports RING_DOUT]

# Reset
# RST_N is asynchronous; it only asserts resets and reaches the reset synchronizers, so bound its spread to one core period.
set_max_delay -ignore_clock_latency 7.0 -from [get_ports RST_N]
set_false_path -hold -from [get_ports RST_N]

# Scan ports
# The tester holds the scan ports in this mode, so they are given the core clock's port timing.
set_input_delay -clock core_clk -max 3.0 [get_ports {SCAN_IN[*]}]
set_input_delay -clock core_clk -min 2.0 [get_ports {SCAN_IN[*]}]
set_output_delay -clock core_clk -max 0.0 [get_ports {SCAN_OUT[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {SCAN_OUT[*]}]

# Lane A crossings
# Gray pointers, event toggles and the almost-full threshold cross through sync_2ff, and FIFO words are read only
# after their pointer has crossed: bound them by the core period and leave hold to the synchronizers.
set_max_delay -ignore_clock_latency 7.0 -from [get_clocks rxclk_a] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rxclk_a] -to [get_clocks core_clk]
# Read pointers, the threshold and the carrier reset enter the lane through sync_2ff and reset_sync.
set_max_delay -ignore_clock_latency 7.0 -from [get_clocks core_clk] -to [get_clocks rxclk_a]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rxclk_a]

# Lane B crossings
# Same structure as lane A.
set_max_delay -ignore_clock_latency 7.0 -from [get_clocks rxclk_b] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rxclk_b] -to [get_clocks core_clk]
# Same structure as lane A.
set_max_delay -ignore_clock_latency 7.0 -from [get_clocks core_clk] -to [get_clocks rxclk_b]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rxclk_b]

# Ring crossings
# The update toggle crosses through sync_2ff and the shadow registers are copied only after it has crossed.
set_max_delay -ignore_clock_latency 7.0 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Status is sampled by the ring at an update edge while the core holds it.
set_max_delay -ignore_clock_latency 7.0 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
