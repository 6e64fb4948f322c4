# Chip placement repair

source $::env(FLOW_ROOT)/flow/lib/setup.tcl

# Repair setup at placement
# The stock placement step only buffers for slew and fanout, which leaves long buf_1 chains on the
# configuration and FIFO read paths; one setup pass here brings the core clock within 0.1 ns before the tree.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
estimate_parasitics -placement
