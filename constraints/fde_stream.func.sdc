# Equalizer partition, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 7.272 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Ring clock
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.22 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Hold the test ports low
# Test mode only bypasses the reset synchronizers for scan, and the tester holds scan enable low outside
# shifting, so both are static in functional operation. Shift and capture paths are timed in mode shift.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# Each output drives a register input on the chip side and up to about 100 um of channel wire (20 fF).
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Sample, error and control ports of the core domain
# Both sides register at the boundary: the chip takes 4.5 ns, which leaves the partition 2.55 ns.
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {srst smp_valid smp_i[*] smp_q[*] err_valid err_i[*] err_q[*] scan_en scan_in[1]}]
set core_outputs [get_ports {eq_valid eq_i[*] eq_q[*] scan_out[*]}]
set_input_delay {*}$core_outside -max 4.5 $core_inputs
set_input_delay {*}$core_outside -min 0.1 $core_inputs
set_output_delay {*}$core_outside -max 4.5 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Ring ports
# The ring runs through the chip segment and four partitions at 20 MHz, and each hop gets 20 ns outside.
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 20.0 [get_ports {ring_din ring_update}]
set_input_delay {*}$ring_outside -min 0.1 [get_ports {ring_din ring_update}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports ring_dout]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_dout]

# Scan chain 0 input
# Chain 0 starts with the ring flops, so its input is timed against the ring clock.
set_input_delay {*}$ring_outside -max 4.5 [get_ports {scan_in[0]}]
set_input_delay {*}$ring_outside -min 0.1 [get_ports {scan_in[0]}]

# Bound the lockup latch into the core flops of chain 0
# The latch passes scan data from the ring flops to a core flop's scan input, which that flop ignores while
# scan enable is held low. Mode shift times the path with both clock ports on CORE_CLK. The latch exists from
# placement on, so synthesis finds nothing here.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs] > 0} {
  set_max_delay 7.272 -ignore_clock_latency -through $lockup_outputs -to [get_clocks core_clk]
  set_false_path -hold -through $lockup_outputs -to [get_clocks core_clk]
}

# Bound the asynchronous reset
# RST_N is asserted asynchronously and released through the synchronizers, so only its delay to them is bounded.
set_max_delay 7.272 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Bound the ring update toggle into its core synchronizer
# The toggle is resampled by two flops, so only its delay is bounded, to one core period.
set_max_delay 7.272 -ignore_clock_latency -from [get_clocks ring_clk] \
  -to [get_pins u_ring_node/u_update_sync/stage1_q*/D]
set_false_path -hold -from [get_clocks ring_clk] \
  -to [get_pins u_ring_node/u_update_sync/stage1_q*/D]

# Bound the shadow copy into the core configuration
# The shadow is held for at least two ring periods before the synchronized toggle loads it, so one core period bounds it.
set_max_delay 7.272 -ignore_clock_latency -from [get_clocks ring_clk] \
  -to [get_pins u_ring_node/config_q*/D]
set_false_path -hold -from [get_clocks ring_clk] \
  -to [get_pins u_ring_node/config_q*/D]

# Bound the status words into the ring shift register
# The update edge samples status asynchronously. block_count steps in Gray code and tap_rd settles a core
# cycle before tap_busy clears, so with every bit bounded to one core period a field reads its old or new value.
set_max_delay 7.272 -ignore_clock_latency -from [get_clocks core_clk] \
  -to [get_pins u_ring_node/shift_q*/D]
set_false_path -hold -from [get_clocks core_clk] \
  -to [get_pins u_ring_node/shift_q*/D]
