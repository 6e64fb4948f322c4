# Chip placement repair

source $::env(FLOW_ROOT)/flow/lib/setup.tcl

# Buffer the test mode net
# Its case analysis keeps the net out of every repair, and the pad alone drove all 26 loads across the die
# (5.2 ns at the slow corner).
estimate_parasitics -placement
unset_case_analysis [get_ports TEST_MODE]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports TEST_MODE]

# Repair setup at placement
# The stock placement step only buffers for slew and fanout, which leaves long buf_1 chains on the
# configuration and FIFO read paths; one setup pass here brings the core clock within 0.1 ns before the tree.
# The pass keeps the flow's setup margin, because chip run 3's XPIC paths lost 0.6 ns between the placement
# estimate after the tree and sign-off's extraction.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -setup_margin $::env(CHIP_PLACE_SETUP_MARGIN)
detailed_placement
estimate_parasitics -placement

# Place the spare cell clusters
# They go in after legalisation, on free sites near each area's logic, and later stages leave them in place.
source $::env(FLOW_ROOT)/flow/jarrah_chip/spares.tcl
