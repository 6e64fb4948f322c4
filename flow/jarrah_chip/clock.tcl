# Chip clock tree repair

source $::env(FLOW_ROOT)/flow/lib/setup.tcl

# Use the queries of the tree step, which runs earlier in this session
if {[info procs arrival_span] eq ""} {
  error "clock: clock_tree.tcl has not run in this session (PRE_CTS_TCL)"
}

# Re-read the constraints on the built tree
# The port budgets count from the mean clock arrival, which exists only once the tree does.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

# Keep timing repair off the output lane's pin nets
# With both corners loaded, txclk takes its divider's latency from the slow corner and the flow reads the TX pins
# several ns off, so repair would put buffers into the pin window. The lane is timed one corner at a time instead.
set tx_pin_nets {}
foreach port [concat TXCLK TXVALID [bus_ports TXDATA 16]] {
  lappend tx_pin_nets [get_nets [[pad_net [pad_of $port]] getName]]
}
set_dont_touch $tx_pin_nets

# Repair setup and hold against the built tree
repair_timing_helper
unset_dont_touch $tx_pin_nets
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Collect the clock pins of registers and partitions below a net
# The walk passes buffers, inverters and the functional input of clock muxes, and stops at the test input.
proc tree_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [loads_of $net] {
      set master [master_of $iterm]
      set pin [[$iterm getMTerm] getName]
      if {[[[$iterm getInst] getMaster] isBlock] || [is_register_clock $iterm]} {
        lappend pins $iterm
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master] || ([string match sg13g2_mux2_* $master] && $pin eq "A0")} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

# Print one group's earliest and latest arrival
proc report_group {tree group pins {offset 0.0}} {
  lassign [arrival_span $pins] low high
  puts [format "clock: %-10s %-28s %5d %7.3f %7.3f %7.3f" $tree $group [llength $pins] \
    [expr {$low - $offset}] [expr {$high - $offset}] [expr {$high - $low}]]
  return [list [expr {$low - $offset}] [expr {$high - $offset}]]
}

# Find the output of the clock mux behind a clock pad
proc mux_output {port} {
  foreach iterm [loads_of [pad_net [pad_of $port]]] {
    if {[string match sg13g2_mux2_* [master_of $iterm]]} {
      return [[[$iterm getInst] findITerm X] getNet]
    }
  }
  error "clock: $port reaches no clock mux"
}

# Report insertion and spread per tree
# Pin arrivals are the worst over the corners loaded, which are the slow corner's late arrivals.
puts "clock: tree       group                        pins     min     max  spread (ns, late, slowest corner loaded)"

# Split the core tree at the trunk's end, the partition ports and the chip's registers
set block [ord::get_db_block]
set core_net [pad_net [pad_of CORE_CLK]]
set pad_delay [lindex [arrival_span [list [driver_of $core_net]]] 0]
set trunk_end [lindex [arrival_span [list [[$block findInst clock_h_root] findITerm A]]] 0]
set ports {}
set chip {}
foreach iterm [tree_pins $core_net] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ports $iterm
  } else {
    lappend chip $iterm
  }
}
lassign [report_group core_clk "partition ports" $ports] port_low port_high
lassign [report_group core_clk "chip registers" $chip] chip_low chip_high
set partition_low [expr {$port_low + $::clock_partition_insertion_min}]
set partition_high [expr {$port_high + $::clock_partition_insertion_max}]
puts [format "clock: core_clk   pad %.3f, trunk %.3f, H %.3f, partition %.3f to %.3f, insertion %.3f" $pad_delay \
  [expr {$trunk_end - $pad_delay}] [expr {$port_high - $trunk_end}] $::clock_partition_insertion_min \
  $::clock_partition_insertion_max [expr {max($partition_high, $chip_high)}]]
puts [format "clock: core_clk   skew over the die, partitions by their view: %.3f (chip %.3f to %.3f, partitions %.3f to %.3f)" \
  [expr {max($partition_high, $chip_high) - min($partition_low, $chip_low)}] $chip_low $chip_high $partition_low $partition_high]

# Split each lane tree into rising and falling capture flops and the rest
foreach lane {A B} {
  set tree rxclk_[string tolower $lane]
  set captures {}
  foreach port [concat RXFRAME_$lane [bus_ports RXDATA_$lane 5]] {
    foreach iterm [loads_of [pad_net [pad_of $port]]] {
      lappend captures [$iterm getInst]
    }
  }
  set rise {}
  set fall {}
  set others {}
  foreach iterm [tree_pins [mux_output RXCLK_$lane]] {
    if {[$iterm getInst] ni $captures} {
      lappend others $iterm
    } elseif {[lindex [arrival_span [list $iterm]] 0] > 0.5 * [get_property [get_clocks $tree] period]} {
      lappend fall $iterm
    } else {
      lappend rise $iterm
    }
  }
  # Count the falling capture flops from the clock's falling edge, half a period in
  report_group $tree "rising capture flops" $rise
  report_group $tree "falling capture flops" $fall [expr {0.5 * [get_property [get_clocks $tree] period]}]
  report_group $tree "lane registers" $others
}

# Compare the TXCLK inverter with the output registers
set tx_clock [[driver_of [pad_net [pad_of TXCLK]]] getInst]
set outputs {}
foreach port [concat TXVALID [bus_ports TXDATA 16]] {
  lappend outputs [[[driver_of [pad_net [pad_of $port]]] getInst] findITerm CLK]
}
lassign [report_group tx_div_clk "output registers" $outputs] output_low output_high
set inverter [lindex [arrival_span [list [$tx_clock findITerm A]]] 0]
puts [format "clock: tx_div_clk TXCLK inverter %.3f, %.3f to %.3f against the output registers" $inverter \
  [expr {$output_low - $inverter}] [expr {$output_high - $inverter}]]

# Split the ring tree into partition ports and the chip's segment
set ring_ports {}
set ring_chip {}
foreach iterm [tree_pins [mux_output RING_CLK]] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ring_ports $iterm
  } else {
    lappend ring_chip $iterm
  }
}
report_group ring_clk "partition ports" $ring_ports
report_group ring_clk "chip registers" $ring_chip

# Report every clock's latency per corner
# The partitions count with the insertion of their views. A clock generated behind a divider takes its source
# latency from the slowest corner loaded, so tx_div_clk is to be read from a session of one corner.
foreach corner $::env(CORNERS) {
  foreach clock {core_clk rxclk_a rxclk_b tx_div_clk ring_clk} {
    puts "clock: latency of $clock at the $corner corner"
    report_clock_latency -clocks $clock -scenes $corner -include_internal_latency
  }
}
