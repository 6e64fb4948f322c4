# Flat timing across the hierarchy

set check check-flat-timing
source [file join [file dirname [info script]] flat_design.tcl]

# Plant a slow output register on request
# The register that launches the worst path out of the first copy's eq ports gets a clock-to-output of 3 ns.
if {$fault eq "flat-timing"} {
  set path_end [lindex [find_timing_paths -path_delay max -through [get_pins [lindex $partition_names 0]/eq_*]] 0]
  set output_pin [[[$path_end path] start_path] pin]
  set register [get_cells -of_objects $output_pin]
  set clock_pin [get_pins -of_objects $register -filter "is_clock"]
  puts "$check: planted fault, clock-to-output of [get_full_name $register] set to 3 ns"
  set_assigned_delay -cell -from $clock_pin -to $output_pin 3.0
}

# Find the worst path of a set
proc worst {delay args} {
  set ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    return {}
  }
  set path_end [lindex $ends 0]
  set path [$path_end path]
  set start [get_full_name [[$path start_path] pin]]
  return [list [ns [$path_end slack]] $start [get_full_name [$path_end pin]]]
}

# Record the whole design
foreach {check_name delay} {setup max hold min} {
  set wns [ns [sta::worst_slack_cmd $delay]]
  set tns [ns [sta::total_negative_slack_cmd $delay]]
  set path [worst $delay]
  record design $check_name $wns $tns {*}[lrange $path 1 2]
  puts "$check: $check_name wns $wns tns $tns"
}

# Record the partition boundary apart
# Sample and error buses run from chip registers into each copy, and the output bus back out.
set boundary {
  sample smp_*
  output eq_*
  error err_*
}
foreach {bus ports} $boundary {
  set pins [get_pins [lmap name $partition_names {string cat $name / $ports}]]
  foreach {check_name delay} {setup max hold min} {
    set path [worst $delay -through $pins]
    if {$path eq {}} {
      record boundary $bus $check_name none
      puts "$check: no $check_name path through the $bus ports"
      continue
    }
    record boundary $bus $check_name {*}$path
    puts "$check: $bus $check_name [lindex $path 0] ns, [lindex $path 1] to [lindex $path 2]"
  }
}

record done
close $record_stream
