# Lane timing at the pins

set check check-lane-table
set ::env(CLOCKS) propagated
source [file join [file dirname [info script]] flat_design.tcl]

set receive_lanes {
  A RXCLK_A {RXDATA_A[*] RXFRAME_A}
  B RXCLK_B {RXDATA_B[*] RXFRAME_B}
}
set transmit_ports {TXDATA[*] TXVALID}

# Plant a slow input pad on request
# The pad behind the first input of lane A is made three times slower.
if {$fault eq "lane-table"} {
  set planted [lindex [get_ports [lindex $receive_lanes 2]] 0]
  foreach cell [get_cells -of_objects [get_pins -of_objects [get_nets [get_full_name $planted]]]] {
    if {[get_property $cell liberty_cell] ni {"" NULL}} {
      set pad $cell
    }
  }
  puts "$check: planted fault, pad [get_full_name $pad] of [get_full_name $planted] three times slower"
  record fault "the pad of [get_full_name $planted] is made three times slower"
  set_timing_derate -early -cell_delay 3.0 $pad
  set_timing_derate -late -cell_delay 3.0 $pad
}

# Find the worst slack of a set of paths
proc worst_slack {delay args} {
  set ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    stop "no $delay path $args"
  }
  return [ns [[lindex $ends 0] slack]]
}

# Endpoints of the paths from a set of ports
proc endpoints_of {ports} {
  set ends [find_timing_paths -path_delay max -from $ports -group_path_count 1000 -endpoint_path_count 1]
  return [lsort -unique [lmap path_end $ends {$path_end pin}]]
}

# Delay from a port to a pin for one data transition, late
proc port_delay {port pin transition} {
  set ends [find_timing_paths -path_delay max -from $port -${transition}_to $pin]
  if {[llength $ends] == 0} {
    stop "no path from [get_full_name $port] to [get_full_name $pin]"
  }
  set path [[lindex $ends 0] path]
  return [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[$path start_path] arrival]]}]
}

# Measure each receive lane
# Each input must reach exactly two capture flops, one for each clock edge. The data arrival at a flop is
# taken against that flop's own clock arrival. The spread is the range over the six inputs and both data
# transitions for one capture edge, because one beat can carry a rising and a falling input.
foreach {lane clock_port data_ports} $receive_lanes {
  set clock ""
  foreach candidate [all_clocks] {
    if {$clock_port in [lmap source [get_property $candidate sources] {get_full_name $source}]} {
      set clock $candidate
    }
  }
  if {$clock eq ""} {
    stop "no clock on $clock_port"
  }
  set half_period [expr {[get_property $clock period] / 2.0}]
  set fall_pins [lmap pin [all_registers -fall_clock $clock -clock_pins] {get_full_name $pin}]
  set ports [get_ports $data_ports]
  if {[llength $ports] != 6} {
    stop "lane $lane has [llength $ports] inputs, not six"
  }
  set captures {}
  set insertion 0.0
  set rise_to_fall 0.0
  foreach port $ports {
    set endpoints [endpoints_of $port]
    if {[llength $endpoints] != 2} {
      stop "[get_full_name $port] reaches [llength $endpoints] capture flops, not two"
    }
    set edges {}
    foreach endpoint $endpoints {
      set flop [get_cells -of_objects $endpoint]
      set clock_pin [get_pins -of_objects $flop -filter "is_clock"]
      if {[llength $clock_pin] != 1 || [get_name $clock] ni [lmap found [get_property $clock_pin clocks] {get_name $found}]} {
        stop "capture flop [get_full_name $flop] is not clocked by [get_name $clock] alone"
      }
      set edge [expr {[get_full_name $clock_pin] in $fall_pins ? "fall" : "rise"}]
      lappend edges $edge
      set offset [expr {$edge eq "fall" ? $half_period : 0.0}]
      set clock_arrival [expr {[get_property $clock_pin arrival_max_rise] - $offset}]
      set rise [port_delay $port $endpoint rise]
      set fall [port_delay $port $endpoint fall]
      set insertion [expr {max($insertion, $clock_arrival)}]
      set rise_to_fall [expr {max($rise_to_fall, $fall - $rise)}]
      dict lappend captures $edge [expr {$rise - $clock_arrival}] [expr {$fall - $clock_arrival}]
      puts [format "%s: lane %s %-12s %s edge  clock %.3f  data rise %.3f fall %.3f" \
        $check $lane [get_full_name $port] $edge $clock_arrival $rise $fall]
    }
    if {[lsort $edges] ne {fall rise}} {
      stop "[get_full_name $port] is captured on the edges [lsort $edges], not once on each"
    }
  }

  # Take the spread of the worse capture edge
  set spread 0.0
  dict for {edge arrivals} $captures {
    set range [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    puts [format "%s: lane %s %s edge spread %.3f over %d arrivals" $check $lane $edge $range [llength $arrivals]]
    set spread [expr {max($spread, $range)}]
  }

  # Take the capture margins from the functional constraints
  set endpoints [endpoints_of $ports]
  set setup [worst_slack max -from $ports -to $endpoints]
  set hold [worst_slack min -from $ports -to $endpoints]
  record lane $lane $corner $setup $hold [format %.3f $spread] [format %.3f $rise_to_fall] [format %.3f $insertion]
  puts "$check: lane $lane setup $setup hold $hold spread [format %.3f $spread],\
    rise to fall [format %.3f $rise_to_fall], insertion [format %.3f $insertion]"
}

# Check the output loads
# The TX window holds for 10 pF at every pin, so a session with any other load is stopped.
set ports [get_ports $transmit_ports]
foreach port [concat $ports [get_ports TXCLK]] {
  set load [expr {[sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
    + [sta::capacitance_sta_ui [sta::port_ext_wire_cap $port max]]}]
  if {abs($load - 10.0) > 0.001} {
    stop "[get_full_name $port] is loaded with [format %.3f $load] pF, not 10 pF"
  }
}

# Measure the output lane
# Arrivals at the pins count from the core clock's edge, so they compare directly with TXCLK's.
set late [worst_slack max -to $ports]
set early [worst_slack min -to $ports]
set arrivals {}
foreach port $ports {
  foreach transition {rise fall} {
    set ends [find_timing_paths -path_delay max -${transition}_to $port]
    if {[llength $ends] == 0} {
      stop "no path to [get_full_name $port]"
    }
    dict lappend arrivals $transition [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
  }
}
set every [concat [dict get $arrivals rise] [dict get $arrivals fall]]
set spread [expr {[tcl::mathfunc::max {*}$every] - [tcl::mathfunc::min {*}$every]}]
set rise_to_fall [expr {[tcl::mathfunc::max {*}[dict get $arrivals fall]] - [tcl::mathfunc::max {*}[dict get $arrivals rise]]}]

# Find the divider flop that drives the TX clock mux
set mux [get_cells -of_objects [lindex [get_property [get_clocks tx_div_clk] sources] 0]]
set registers [lmap cell [all_registers -cells] {get_full_name $cell}]
set dividers {}
foreach input [get_pins -of_objects $mux -filter "direction == input"] {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    if {[get_full_name $cell] in $registers} {
      lappend dividers $cell
    }
  }
}
if {[llength $dividers] != 1} {
  stop "[llength $dividers] registers drive the TX clock mux [get_full_name $mux], not one"
}
set divider [lindex $dividers 0]
set divider_clock [get_pins -of_objects $divider -filter "is_clock"]
set divider_arrival [get_property $divider_clock arrival_max_rise]

# Take TXCLK's falling edge at its pin from the early check's capture path, which is late
# The divider's late clock arrival is taken off, so the insertion runs from its clock pin to the pin.
set ends [find_timing_paths -path_delay min -to $ports -sort_by_slack]
set path_end [lindex $ends 0]
if {[get_name [$path_end target_clk]] ne "txclk" || [[$path_end target_clk_edge] transition] ne "v"} {
  stop "the early check of the output lane is not against TXCLK's falling edge"
}
set txclk_fall [sta::time_sta_ui [$path_end target_clk_delay]]
set insertion [expr {$txclk_fall - $divider_arrival}]
puts [format "%s: output lane divider %s clock %.3f, TXCLK fall at the pin %.3f" \
  $check [get_full_name $divider_clock] $divider_arrival $txclk_fall]
record lane TX $corner $late $early [format %.3f $spread] [format %.3f $rise_to_fall] [format %.3f $insertion]
puts "$check: output lane late $late early $early spread [format %.3f $spread],\
  rise to fall [format %.3f $rise_to_fall], TXCLK insertion [format %.3f $insertion]"

record done
close $record_stream
