# Jarrah chip, constraints of the flow

# Start from the functional mode
source $::env(FLOW_ROOT)/constraints/jarrah_chip.func.sdc

# Time scan enable in the flow
# Held at 0, its net to every scan flop and partition would get no buffer tree. The flow gives it most of a core
# period from the core clock, and the bounds between the clocks then cover its branches into the other domains.
# Mode shift judges it against the tester's window.
unset_case_analysis [get_ports SCAN_EN]
set_input_delay -clock core_clk -max 2.0 [get_ports SCAN_EN]
set_input_delay -clock core_clk -min 0.1 [get_ports SCAN_EN]

# Leave the scan enable's hold to mode shift
# Against the 0.1 ns minimum above, the core clock's insertion of about 5 ns had hold repair put two delay
# cells on the enable's trunk, which also carries the gated scan outputs, and mode shift then missed
# SCAN_EN to SCAN_OUT by 0.27 ns. The tester drives the enable at least 10 ns after the edge, and the
# shift-mode hold repair after the tree times it so.
set_false_path -hold -from [get_ports SCAN_EN]

