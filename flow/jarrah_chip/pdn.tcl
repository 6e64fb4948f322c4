# Chip power grid

source $::env(FLOW_ROOT)/flow/lib/setup.tcl

# Connect cell and partition supplies
add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Feed a TopMetal ring from the core supply pads
# TopMetal2 lines wider than 5.0 um keep 5.0 um apart over a parallel run of more than 50 um (the kit's
# rule TM2.bR), so the rings and the TopMetal2 strap pairs stand 5.0 um apart.
define_pdn_grid -name {chip} -voltage_domains {CORE}
add_pdn_ring -grid {chip} -layers {TopMetal1 TopMetal2} -widths {10.0} -spacings {5.0} -core_offsets {4.0} \
  -connect_to_pads

# Lay the standard-cell rails and the TopMetal mesh across the core
# The TopMetal1 straps stop at the partitions, whose own TopMetal1 supply pins run there.
add_pdn_stripe -grid {chip} -layer {Metal1} -width {0.44} -followpins -extend_to_core_ring
add_pdn_stripe -grid {chip} -layer {TopMetal1} -width {6.0} -spacing {4.0} -pitch {60.0} -offset {20.0} \
  -extend_to_core_ring
add_pdn_stripe -grid {chip} -layer {TopMetal2} -width {6.0} -spacing {5.0} -pitch {50.0} -offset {20.0} \
  -extend_to_core_ring
add_pdn_connect -grid {chip} -layers {Metal1 TopMetal1}
add_pdn_connect -grid {chip} -layers {TopMetal1 TopMetal2}

# Join the partitions' TopMetal1 supply pins to the TopMetal2 straps above them
define_pdn_grid -macro -name {partition} -cells {fde_stream} -grid_over_boundary
add_pdn_connect -grid {partition} -layers {TopMetal1 TopMetal2}
