# Equalizer partition, constraints of the flow

# Start from the functional mode
source $::env(FLOW_ROOT)/constraints/fde_stream.func.sdc

# Time scan enable in the flow
# Without a path from it, its net of about 3,700 pins gets no buffer tree, and shift misses by about 5 ns. The
# flow gives it most of a core period from the core clock, and into the ring flops a bound of one period, since
# it changes only while both clock ports carry CORE_CLK. Mode shift judges it against the tester's window.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max 2.0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.1 [get_ports scan_en]
set_max_delay 7.272 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks ring_clk]

# Time the ring crossings for hold as in shift mode
# In test mode both clock ports carry CORE_CLK and the ring tree is shorter than the core tree, so a new shadow
# or toggle value can race the core edge. The flow swaps the functional mode's hold exemption on these crossings
# for a zero minimum delay, which is the hold check of mode shift.
set ring_crossings [get_pins {u_ring_node/u_update_sync/stage1_q*/D u_ring_node/config_q*/D}]
unset_path_exceptions -hold -from [get_clocks ring_clk] -to $ring_crossings
set_min_delay 0.0 -from [get_clocks ring_clk] -to $ring_crossings
