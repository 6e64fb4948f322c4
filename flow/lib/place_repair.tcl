# Placement timing repair

# Repair setup on the placed design before legalisation
# repair_design fixes only slew, capacitance and fanout, and buf_1 trees it leaves on wide fanouts cost up to 2 ns.
estimate_parasitics -placement
repair_timing_helper -setup

# Connect the supplies of the new buffers
global_connect
