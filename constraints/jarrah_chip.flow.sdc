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

# Give the scan enable one core period to every domain
# The bounds between the clocks ignore latency and left the enable 5 ns into the lane and ring registers, where
# the flow read -0.88 ns at the partitions' scan_en and -0.62 ns at the lane registers after chip run 3's tree
# and spent its repair there. From the port, the bound counts the 2.0 ns input delay and the capture latency as
# the core clock's own check does. It ends at clocked pins only: without -to, the bond pads behind the scan
# outputs became endpoints of their own and read -4.6 ns in chip run 4's flow.
set_max_delay 7.272 -from [get_ports SCAN_EN] -to [all_clocks]

# Leave the output lane's window to sign-off
# The window is a skew between the TX output registers and the forwarded TXCLK, which share the TX tree's
# last buffers and stand fixed beside their pads. With both corners in one session the flow mixes their
# latencies and read -6.5 ns, where repair at global routing then spent its effort and left other paths
# unrepaired. The registers' size is set by the scan script instead, and mode func judges the window one
# corner at a time.
set_false_path -to [get_ports {TXDATA[*] TXVALID}]

# Bound the scan enable's path to the scan outputs by the tester's window
# Mode shift drives SCAN_EN 20 ns after the edge and strobes SCAN_OUT 10 ns before the next one, which
# leaves 9.78 ns from pin to pin. Against the core period the flow read -7.2 ns there and spent its repair
# on it. The bound counts from the 2.0 ns input delay above.
set_max_delay 11.5 -from [get_ports SCAN_EN] -to [get_ports {SCAN_OUT[*]}]


# Bound the scan chains' paths to the scan outputs by the same window
# SCAN_OUT carries data only in mode shift, where the tester strobes it 10 ns before the next edge of the
# 40 ns clock, which leaves 30 ns from the launching edge. With SCAN_EN free, the flow timed the paths from
# the chains' last registers and the partitions' scan outputs against the core period and read -6.9 ns on
# SCAN_OUT[5] at global routing after 152074b. The bound keeps 1 ns of that window in hand; the bound from
# SCAN_EN above names its start point and so takes precedence on its own paths. Mode shift judges both.
# The partitions' scan outputs leave a ring register, and the ring's 7 ns bound into the core clock held them at
# -1.84 ns in chip run 3's flow, so the bound counts from every clock.
set_max_delay 29.0 -from [all_clocks] -to [get_ports {SCAN_OUT[*]}]
