# Partition clock tree repair

source $::env(FLOW_ROOT)/flow/lib/setup.tcl

# Re-read the constraints on the built tree
# The port budgets count from the mean clock arrival, which exists only once the tree does.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

# Repair setup and hold against the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
