# Layout picture of a stage

read_db $::env(STAGE_DB)

# Show cells, macros and pins without wires or the power grid
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true

# Show the signal wires of a routed stage
if { [info exists ::env(ROUTED)] } {
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
}

# Highlight the SRAM wrappers' registers and the engine
# Each group gets its own colour, so the registers can be seen beside their macro's pins.
set groups {u_bank0/ 0 u_bank1/ 1 u_bank2/ 2 u_bank3/ 3 u_taps/ 4 u_engine/ 5}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set prefix [lindex [split $name /] 0]/
  if { [dict exists $groups $prefix] } {
    gui::highlight_inst $name [dict get $groups $prefix]
  }
}

set die [[ord::get_db_block] getDieArea]
gui::save_image $::env(PICTURE) [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]] 440
