# Partition pins

source $::env(FLOW_ROOT)/flow/lib/setup.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_height [ord::dbu_to_microns [$die dy]]
set middle [expr { $die_height / 2.0 }]

# Put the sample ports on the lane strip side
# In the R0 copy the strip is west, beside the band between the bank rows.
pins_on_side left {smp_valid smp_i* smp_q*} [expr { $middle - 150 }] [expr { $middle + 150 }]

# Put the clock in the middle of the center band side
# The location is the pin's centre, so it sits half a pin width inside the edge to stay within the die.
place_pin -pin_name core_clk -layer $::env(IO_PLACER_H) \
  -location [list [expr { [ord::dbu_to_microns [$die xMax]] - 0.15 }] $middle] -pin_size {0.3 0.6}

# Put equalized samples, errors, reset, ring and scan on the center band side
# The tap RAM sits in the middle of that edge, so the ports go above and below it.
pins_on_side right {eq_valid eq_i* eq_q*} [expr { $middle + 140 }] [expr { $middle + 380 }]
pins_on_side right {err_valid err_i* err_q*} [expr { $middle - 380 }] [expr { $middle - 140 }]
pins_on_side right {rst_n srst test_mode scan_en scan_in* scan_out* ring_clk ring_din ring_update ring_dout} \
  [expr { $middle - 130 }] [expr { $middle + 130 }]
