# Partition floorplan

source $::env(FLOW_ROOT)/flow/lib/setup.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Find the macros
set bank0 [macro_inst u_bank0/*]
set bank1 [macro_inst u_bank1/*]
set bank2 [macro_inst u_bank2/*]
set bank3 [macro_inst u_bank3/*]
set taps [macro_inst u_taps/*]
set bank_width [ord::dbu_to_microns [[$bank0 getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[$bank0 getMaster] getHeight]]
set taps_width [ord::dbu_to_microns [[$taps getMaster] getWidth]]
set taps_height [ord::dbu_to_microns [[$taps getMaster] getHeight]]

# Place the north banks with their pins down
# The IHP SRAMs have every signal pin on the bottom edge of the master, so R0 faces them to the band.
place_macro $bank0 $core_left [expr { $core_top - $bank_height }] R0
place_macro $bank1 [expr { $core_right - $bank_width }] [expr { $core_top - $bank_height }] R0

# Place the south banks mirrored with their pins up
place_macro $bank2 $core_left $core_bottom MX
place_macro $bank3 [expr { $core_right - $bank_width }] $core_bottom MX

# Place the tap RAM at the band's east end, pins down
# A 40 um channel to the edge leaves room for the east ports' registers and wires.
set band_middle [expr { ($core_bottom + $core_top) / 2.0 }]
place_macro $taps [expr { $core_right - 40.0 - $taps_width }] \
  [expr { $band_middle - $taps_height / 2.0 + 40.0 }] R0

# Keep cells off the macro edges
# The pin edge gets 10 um, so the router can leave the pins; the other edges 5 um.
macro_halo $bank0 5 10 5 5
macro_halo $bank1 5 10 5 5
macro_halo $bank2 5 5 5 10
macro_halo $bank3 5 5 5 10
macro_halo $taps 5 10 5 5

# Keep logic out of the pockets between the banks of a row
# Logic there crowds the mouths of the pin channels, so the placer may only spill into them.
foreach {west east} [list $bank0 $bank1 $bank2 $bank3] {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set pocket [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] \
    [$east_box xMin] [$west_box yMax]]
  $pocket setSoft
}

foreach inst [list $bank0 $bank1 $bank2 $bank3 $taps] {
  $inst setPlacementStatus FIRM
}
