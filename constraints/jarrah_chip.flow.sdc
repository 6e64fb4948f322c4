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
