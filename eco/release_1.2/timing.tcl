# Timing of the metal-only ECO at one corner and mode

set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
set pad_corner [dict get {slow slow_1p08V_3p0V_125C fast fast_1p32V_3p6V_m40C typ typ_1p2V_3p3V_25C} $corner]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Load one corner only
# With several corners in one session, generated and divided clocks mix their latencies.
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $platform/lib/sg13g2_io_$pad_corner.lib
foreach memory {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${memory}_$sram_corner.lib
}
read_liberty $::env(PARTITION_VIEWS)/$corner/fde_stream.lib
read_db $::env(STAGE_DB)
read_spef $::env(STAGE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_ROOT)/constraints/jarrah_chip.$mode.sdc

# Derate cells and wires by 5% each way, as sign-off's on-chip variation does
set_timing_derate -early 0.95
set_timing_derate -late 1.05

proc ns { seconds } {
  return [format %.3f [expr {$seconds * 1e9}]]
}

set out [open $::env(TIMING_OUTPUT) w]
puts $out "# mode $mode, corner $corner, [file tail $::env(STAGE_DB)] with [file tail $::env(STAGE_SPEF)]"

# Worst slack of the whole chip
puts $out "worst\tsetup\t[ns [sta::worst_slack_cmd max]]"
puts $out "worst\thold\t[ns [sta::worst_slack_cmd min]]"

# Slack of the frame counter's next-state inputs
foreach pin [get_pins -hierarchical u_tx_formatter/frame_count_q*/D] {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
    set slack [expr {[llength $paths] ? [ns [[lindex $paths 0] slack]] : "none"}]
    puts $out "endpoint\t$check\t$slack\t[get_full_name $pin]"
  }
}

# Setup slack through each net of a list
if { [info exists ::env(TIMING_NETS)] } {
  set list_file [open $::env(TIMING_NETS)]
  foreach name [split [string trim [read $list_file]] "\n"] {
    set net [get_nets -quiet $name]
    if { $net eq "" } {
      error "timing: no net $name"
    }
    set paths [find_timing_paths -through $net -path_delay max -group_path_count 1]
    set slack [expr {[llength $paths] ? [ns [[lindex $paths 0] slack]] : "none"}]
    puts $out "net\tsetup\t$slack\t$name"
  }
  close $list_file
}

# Count the electrical violations
# The output pads drive the board's load, above their Liberty capacitance limit, so their pad pins are
# left out, as in sign-off's configuration.
foreach kind {max_fanout max_slew max_capacitance} {
  with_output_to_variable report { report_check_types -$kind -violators }
  set count 0
  foreach line [split $report "\n"] {
    if { [regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line - pin] && ![string match u_pad_*/pad $pin] } {
      puts $out "violation\t$kind\t$pin"
      incr count
    }
  }
  puts $out "electrical\t$kind\t$count"
}
close $out
puts "timing: mode $mode, corner $corner written to $::env(TIMING_OUTPUT)"
