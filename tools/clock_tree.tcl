# Core clock insertion and skew across the die

set check check-clock-tree
set ::env(CLOCKS) propagated
source [file join [file dirname [info script]] flat_design.tcl]

# Plant a late partition tree on request
# The clock cells of the last partition copy are made 40% slower, early and late.
if {$fault eq "clock-tree"} {
  set planted [lindex $partition_names end]
  puts "$check: planted fault, clock cells of $planted 40% slower"
  set_timing_derate -early -clock -cell_delay 1.4 [get_cells $planted/*]
  set_timing_derate -late -clock -cell_delay 1.4 [get_cells $planted/*]
}

# Collect the clock pins of the core clock's registers and SRAMs
# A pin clocked on the falling edge is measured from that edge. The edge lists hold the registers of
# every clock, so each pin is kept only when core_clk is its one clock.
set clock [get_clocks core_clk]
set half_period [expr {[get_property $clock period] / 2.0}]

# Lockup latches are left out: they join chain segments of different trees, and take their clock wherever
# the chain crosses, so they are no sinks of the balanced tree.
set latch_pins {}
foreach pin [all_registers -level_sensitive -clock_pins] {
  dict set latch_pins [get_full_name $pin] 1
}
set sinks {}
foreach {edge offset} [list -rise_clock 0.0 -fall_clock $half_period] {
  foreach pin [all_registers $edge $clock -clock_pins] {
    if {[dict exists $latch_pins [get_full_name $pin]]} {
      continue
    }
    set clocks [lmap found [get_property $pin clocks] {get_name $found}]
    if {"core_clk" ni $clocks} {
      continue
    }
    if {[llength $clocks] > 1} {
      stop "[get_full_name $pin] has clocks $clocks, so its core_clk arrival is not its own"
    }
    lappend sinks $pin $offset
  }
}
if {[llength $sinks] == 0} {
  stop "no register on core_clk"
}

# Measure each sink, late and early
set groups [concat chip $partition_names]
set count {}
set late_max {}
set late_min {}
set early_max {}
set early_min {}
foreach group [concat $groups all] {
  dict set count $group 0
}
foreach {pin edge} $sinks {
  set name [get_full_name $pin]
  set group chip
  foreach partition $partition_names {
    if {[string match $partition/* $name]} {
      set group $partition
    }
  }
  set late [expr {[get_property $pin arrival_max_rise] - $edge}]
  set early [expr {[get_property $pin arrival_min_rise] - $edge}]
  foreach key [list $group all] {
    dict incr count $key
    if {![dict exists $late_max $key] || $late > [dict get $late_max $key]} {
      dict set late_max $key $late
      dict set late_pin $key $name
    }
    if {![dict exists $late_min $key] || $late < [dict get $late_min $key]} {
      dict set late_min $key $late
    }
    if {![dict exists $early_max $key] || $early > [dict get $early_max $key]} {
      dict set early_max $key $early
    }
    if {![dict exists $early_min $key] || $early < [dict get $early_min $key]} {
      dict set early_min $key $early
      dict set early_pin $key $name
    }
  }
}

# Record insertion and skew of each group
# Skew is the spread of arrivals taken with one derate, the larger of the late and the early spread.
# Earliest and latest are both late arrivals.
foreach key [concat $groups all] {
  if {[dict get $count $key] == 0} {
    stop "no core_clk sink in $key"
  }
  set insertion [dict get $late_max $key]
  set skew [expr {max([dict get $late_max $key] - [dict get $late_min $key],
                      [dict get $early_max $key] - [dict get $early_min $key])}]
  record tree $key [dict get $count $key] [format %.3f [dict get $late_min $key]] [format %.3f $insertion] \
    [format %.3f $skew] [dict get $late_pin $key] [dict get $early_pin $key]
  puts "$check: $key [dict get $count $key] sinks, insertion [format %.3f $insertion] ns, skew [format %.3f $skew] ns"
}

record done
close $record_stream
