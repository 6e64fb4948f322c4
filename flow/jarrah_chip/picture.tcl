# Chip layout picture

read_db $::env(STAGE_DB)

# Show cells, partitions and pads without wires or the power grid
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Colour each unit group, so the strips and bands can be told apart
set groups {
  u_rx_lane_a 0 u_fifo_a_h 0 u_fifo_a_v 0 u_lane_reader_a 0
  u_rx_lane_b 1 u_fifo_b_h 1 u_fifo_b_v 1 u_lane_reader_b 1
  u_xpic_a 2 u_xpic_b 3 u_tx_formatter 4 u_chip_config 5 u_clock_ctrl 6
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
    continue
  }
  set name [$inst getName]
  set unit [lindex [split [string map {\\ {}} $name] /] 0]
  if {[dict exists $groups $unit]} {
    gui::highlight_inst $name [dict get $groups $unit]
  }
}

# Save the whole die, 1000 pixels wide
set die [[ord::get_db_block] getDieArea]
gui::save_image $::env(PICTURE) [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]] 1000
