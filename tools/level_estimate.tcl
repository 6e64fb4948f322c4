# Netlist and estimated parasitics of one level

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set database $::env(LEVEL_DB)
if {![file exists $database]} {
  puts "level_estimate: FAIL (no database $database)"
  exit 1
}

# Load the slow corner and the database
# The wire estimate does not depend on the corner, so one set serves both.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $database
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {$master eq "sg13g2_IOPadIn"} {
    read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  }
  if {[string match RM_IHPSG13_* $master]} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  }
  if {$master eq "fde_stream"} {
    read_liberty $::env(PARTITION_VIEWS)/slow/fde_stream.lib
  }
}

# Estimate wires from placement
source $platform/setRC.tcl
puts "level_estimate: [file tail $database], wires estimated from placement"
estimate_parasitics -placement -spef_file $::env(LEVEL_SPEF)
write_verilog $::env(LEVEL_VERILOG)
puts "level_estimate: wrote [file tail $::env(LEVEL_VERILOG)] and [file tail $::env(LEVEL_SPEF)]"
