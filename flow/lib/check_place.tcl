# Checks of a placed block

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(STAGE_DB)
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isBlock] && [string match RM_IHPSG13_* [$master getName]] } {
      read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/[$master getName]_slow_1p08V_125C.lib
    }
  }
}
set failures 0

# Read the mode's constraints
# OpenSTA only warns about a name that matches nothing or an endpoint without a constraint, so the
# caller fails on those warnings in this log.
puts "check_place: constraints [file tail $::env(CHECK_SDC)]"
read_sdc $::env(CHECK_SDC)
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

# Fail on an illegal macro or cell
if { [catch { check_placement -verbose } message] } {
  puts "FAIL: check_placement: $message"
  incr failures
}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    puts "FAIL: macro [$inst getName] is [$inst getPlacementStatus]"
    incr failures
  }
}

# Fail on an unconnected supply
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    if { [catch { check_power_grid -net [$net getName] } message] } {
      puts "FAIL: supply [$net getName]: $message"
      incr failures
    }
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  foreach term [$inst getITerms] {
    if { [[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] == "NULL" } {
      puts "FAIL: [$inst getName]/[[$term getMTerm] getName] has no supply"
      incr failures
    }
  }
}

if { $failures > 0 } {
  puts "check_place: $failures failures"
  exit 1
}
puts "check_place: placement and supplies pass"
