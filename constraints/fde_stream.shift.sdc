# Equalizer partition, scan shift mode

source /opt/signoff/sdc.tcl

# Test clocks
# In test mode the chip drives both clock ports from CORE_CLK, so the two clocks share one 40 ns waveform and
# every path between them is timed.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.22 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk ring_clk}]

# Hold test mode high
# Scan enable stays free, so that capture paths between the domains are timed as well as shift paths.
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Scan, reset and core domain ports
# The reset synchronizers are bypassed in test mode, so the tester drives RST_N as data against the test clock.
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {rst_n srst smp_valid smp_i[*] smp_q[*] err_valid err_i[*] err_q[*] scan_en scan_in[1]}]
set core_outputs [get_ports {eq_valid eq_i[*] eq_q[*] scan_out[*]}]
set_input_delay {*}$core_outside -max 4.5 $core_inputs
set_input_delay {*}$core_outside -min 0.1 $core_inputs
set_output_delay {*}$core_outside -max 4.5 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Ring ports
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 20.0 [get_ports {ring_din ring_update}]
set_input_delay {*}$ring_outside -min 0.1 [get_ports {ring_din ring_update}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports ring_dout]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_dout]

# Scan chain 0 input
# Chain 0 starts with the ring flops and ends in core flops behind a lockup latch, so its input is timed
# against the ring clock port's tree and its output with the core domain's.
set_input_delay {*}$ring_outside -max 4.5 [get_ports {scan_in[0]}]
set_input_delay {*}$ring_outside -min 0.1 [get_ports {scan_in[0]}]
