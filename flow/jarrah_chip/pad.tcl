# Pad ring

source $::env(FLOW_ROOT)/flow/lib/setup.tcl

# Connect pad supplies by pin name
add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground

# Build the IO rows inside the seal ring and bond pads
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set corner_end [expr {$io_offset + $::env(IO_LENGTH)}]

# Find the pad cell on a port's net
proc port_pad {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "pad ring: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  error "pad ring: port $port reaches no pad cell"
}

# Find the n-th supply pad of a kind on a side, by master and name
proc supply_pad {side kind index} {
  set master [dict get {vdd sg13g2_IOPadVdd vss sg13g2_IOPadVss iovdd sg13g2_IOPadIOVdd iovss sg13g2_IOPadIOVss} $kind]
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match -nocase "*_${side}_*" [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  set names [lsort -dictionary $names]
  if {$index >= [llength $names]} {
    error "pad ring: the $side side has no $kind pad number $index (found: $names)"
  }
  return [lindex $names $index]
}

# Place a group of pads at a fixed pitch, with one member's centre at a given position
proc place_group {row side members anchor centre pitch} {
  set first [expr {$centre - $anchor * $pitch - 0.5 * $::env(IO_WIDTH)}]
  set index 0
  foreach member $members {
    if {[llength $member] == 2} {
      set name [supply_pad $side {*}$member]
    } else {
      set name [port_pad $member]
    }
    place_pad -row $row -location [expr {$first + $index * $pitch}] $name
    incr index
  }
}

set pitch 100.0
set width_middle [expr {0.5 * $die_width}]
set height_middle [expr {0.5 * $die_height}]
set height_span [expr {$die_height - 2 * $corner_end}]

# Place lane A on the west, RXCLK_A in the middle
place_group IO_WEST west {{vdd 0} {vss 0}} 0.5 [expr {$corner_end + 0.25 * $height_span}] $pitch
place_group IO_WEST west {{iovss 0} RXDATA_A[0] RXDATA_A[1] RXDATA_A[2] RXCLK_A RXDATA_A[3] RXDATA_A[4] RXFRAME_A {iovdd 0}} \
  4 $height_middle $pitch
place_group IO_WEST west {{vdd 1} {vss 1}} 0.5 [expr {$corner_end + 0.75 * $height_span}] $pitch

# Place lane B on the east, mirroring lane A
place_group IO_EAST east {{vdd 0} {vss 0}} 0.5 [expr {$corner_end + 0.25 * $height_span}] $pitch
place_group IO_EAST east {{iovss 0} RXDATA_B[0] RXDATA_B[1] RXDATA_B[2] RXCLK_B RXDATA_B[3] RXDATA_B[4] RXFRAME_B {iovdd 0}} \
  4 $height_middle $pitch
place_group IO_EAST east {{vdd 1} {vss 1}} 0.5 [expr {$corner_end + 0.75 * $height_span}] $pitch

# Place the output lane on the north, TXCLK in the middle
set tx_pads [list {iovss 0} TXVALID]
for {set bit 15} {$bit >= 8} {incr bit -1} {
  lappend tx_pads TXDATA\[$bit\]
}
lappend tx_pads TXCLK
for {set bit 7} {$bit >= 0} {incr bit -1} {
  lappend tx_pads TXDATA\[$bit\]
}
lappend tx_pads {iovdd 0}
place_group IO_NORTH north {{vdd 0} {vss 0}} 0.5 [expr {$corner_end + 300.0}] $pitch
place_group IO_NORTH north $tx_pads 10 $width_middle $pitch
place_group IO_NORTH north {{vdd 1} {vss 1}} 0.5 [expr {$die_width - $corner_end - 300.0}] $pitch

# Place the south pads, CORE_CLK first from the south-west corner
set first_centre [expr {$corner_end + 10.0 + 0.5 * $::env(IO_WIDTH)}]
place_group IO_SOUTH south {CORE_CLK {vdd 0} {vss 0} RST_N TEST_MODE SCAN_EN \
  SCAN_IN[0] SCAN_IN[1] SCAN_IN[2] SCAN_IN[3] SCAN_OUT[0] SCAN_OUT[1] SCAN_OUT[2] SCAN_OUT[3]} \
  0 $first_centre $pitch
place_group IO_SOUTH south {{iovss 0} RING_CLK RING_DIN RING_UPDATE RING_DOUT {iovdd 0}} 2.5 $width_middle $pitch
place_group IO_SOUTH south {SCAN_IN[4] SCAN_IN[5] SCAN_IN[6] SCAN_IN[7] SCAN_OUT[4] SCAN_OUT[5] SCAN_OUT[6] SCAN_OUT[7] \
  {vss 1} {vdd 1}} 9 [expr {$die_width - $first_centre}] $pitch

# Fill the ring
place_corners sg13g2_Corner
set io_fill [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fill
}
connect_by_abutment

# Add the bond pads outside the pad cells
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads [$inst getName]
  }
}
place_bondpad -bond $::env(IO_BONDPAD_NAME) $pads -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]
remove_io_rows
