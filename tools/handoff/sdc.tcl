# Hand-off constraints from the implementation SDC

source $::env(FLOW_ROOT)/tools/handoff/corners.tcl
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set folder $::env(HANDOFF_DIR)/$level
set views $::env(HANDOFF_DIR)/$::env(HANDOFF_PARTITION)
set source_name constraints/$level.$mode.sdc
set target $folder/$level.$mode.sdc

proc fail { text } {
  puts "sdc: FAIL $text"
  exit 1
}

# Load the routed level with its parasitics at every corner
define_corners {*}$handoff_corners
foreach corner $handoff_corners {
  foreach lib [level_libs $folder/$level.v $views $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_DB)
foreach corner $handoff_corners {
  read_spef -corner $corner $folder/$level.$corner.spef
}

# Apply the implementation constraints as sign-off does
# The routed level has its clock trees, which the constraints and the clock arrival helper test for.
set ::clock_tree_built 1
read_sdc $::env(FLOW_ROOT)/$source_name
set file [open $::env(FLOW_ROOT)/$source_name]
set lines [split [string trimright [read $file] \n] \n]
close $file

# Resolve the mean clock arrivals
# Each word list from at_mean_arrival names the clock and one register whose clock pin arrives nearest the
# mean at every corner. The hand-off names that pin, and states the mean of each corner as a number.
set arrivals {}
set means {}
foreach line $lines {
  if { [regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock] } {
    set words [set ::$variable]
    set index [lsearch -exact $words -reference_pin]
    if { $index < 0 } {
      fail "$source_name: at_mean_arrival $clock gave no reference pin ($words), so its tree is missing"
    }
    set pin [get_full_name [lindex $words [expr { $index + 1 }]]]
    dict set arrivals $variable "-clock $clock -reference_pin \[get_pins {$pin}\]"
    foreach corner $handoff_corners {
      dict set means $clock $corner [format %.3f [mean_clock_arrival $clock $corner]]
    }
    dict set means $clock pin $pin
  }
}

# Rewrite the constraints line by line
# The helper's source line goes, each at_mean_arrival variable is replaced by its words, blocks that test
# for the clock tree or for matched objects are resolved on this database, and -quiet goes so that a reader
# warns of any name that matches nothing.
set body {}
set blocks {}
set number 0
foreach line $lines {
  incr number
  set keep [expr { [llength $blocks] == 0 || [lindex $blocks end] }]
  if { [regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line] } {
    continue
  }
  if { [regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s} $line] } {
    continue
  }
  if { [regexp {^\s*if\s+\{\[info exists ::clock_tree_built\] && \$::clock_tree_built\}\s+\{\s*$} $line] } {
    lappend blocks $keep
    continue
  }
  if { [regexp {^\s*if\s+\{\[llength \$(\w+)\] > 0\}\s+\{\s*$} $line -> variable] } {
    lappend blocks [expr { $keep && [llength [set ::$variable]] > 0 }]
    if { ![lindex $blocks end] } {
      puts "sdc: $source_name:$number: \$$variable matches nothing here, so its block is left out"
    }
    continue
  }
  if { [regexp {^\s*\}\s*$} $line] && [llength $blocks] > 0 } {
    set blocks [lrange $blocks 0 end-1]
    continue
  }
  if { [regexp {^\s*(if|else|elseif|foreach|for|while|proc|source|eval|uplevel)\M} $line] } {
    fail "$source_name:$number: no rule to resolve '[string trim $line]'"
  }
  if { !$keep } {
    continue
  }
  if { [llength $blocks] > 0 } {
    regsub {^  } $line {} line
  }
  dict for {variable words} $arrivals {
    set line [string map [list "{*}\$$variable" $words] $line]
  }
  if { [string first "{*}" $line] >= 0 || [string first "at_mean_arrival" $line] >= 0 } {
    fail "$source_name:$number: no rule to resolve '[string trim $line]'"
  }
  regsub -all {(get_\w+)\s+-quiet\s} $line {\1 } line
  if { $line eq "" && [lindex $body end] eq "" } {
    continue
  }
  lappend body $line
}

# Propagate the clocks where the helper did it
# The partition's constraints leave the trees to the helper, which propagates every clock once the tree is
# built, so the hand-off says it after the clock definitions.
if { [lsearch -regexp $body {^\s*set_propagated_clock}] < 0 } {
  set last [lindex [lsearch -all -regexp $body {^\s*create_(generated_)?clock}] end]
  set blank [lsearch -start $last -exact $body ""]
  if { $blank < 0 } {
    fail "$source_name: no blank line after the clock definitions"
  }
  set body [linsert $body $blank "" "# Clock trees" "set_propagated_clock \[all_clocks\]"]
}

# Write the header and the body
set title [string trimleft [lindex $body 0] "# "]
set out [open $target.new w]
puts $out "# $title, hand-off constraints written by tools/handoff/sdc.tcl"
puts $out "# from $source_name and the routed database"
puts $out "set sdc_version 2.1"
puts $out "current_design $level"
if { [dict size $means] > 0 } {
  puts $out ""
  puts $out "# Mean clock arrival at the registers (ns)"
  puts $out "# Port delays count from the clock's arrival at the register that -reference_pin names, which of all"
  puts $out "# registers arrives nearest the mean at every corner. The means below are for information."
  puts $out "#   clock      [join $handoff_corners {  }]"
  dict for {clock values} $means {
    set row [format "#   %-10s" $clock]
    foreach corner $handoff_corners {
      append row [format " %-16s" [dict get $values $corner]]
    }
    puts $out [string trimright $row]
  }
}
puts $out [join [lrange $body 1 end] \n]
close $out
file rename -force $target.new $target
puts "sdc: wrote [file tail $target] from $source_name, [llength $body] lines"
dict for {clock values} $means {
  puts "sdc: $clock mean arrival [join [lmap corner $handoff_corners { dict get $values $corner }] { / }] ns, reference [dict get $values pin]"
}
