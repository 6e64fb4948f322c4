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

# Leave the scan data paths to mode shift
# With scan enable free, every scan data input would be timed at the core period, across trees and over the
# long wires from the scan pads, and repair stalled on them at -8.4 ns. The functional mode blocks these
# inputs by holding scan enable low, and mode shift times them at 40 ns. The lockup latches carry only scan
# data. Before scan insertion neither exists.
set scan_data [get_pins -quiet -hierarchical {*/SCD scan_lockup_*/D}]
if {[llength $scan_data] > 0} {
  set_false_path -through $scan_data
}
