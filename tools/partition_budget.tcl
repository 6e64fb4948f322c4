# Partition utilization and channels between partitions

set check check-partition-budget
set utilization_limit 52.0
set channel_limit 40.0
set failures {}

proc um {database value} {
  return [expr {double($value) / [[$database getTech] getDbUnitsPerMicron]}]
}

# Read both levels
foreach {level file} [list partition $::env(PARTITION_DB) chip $::env(CHIP_DB)] {
  if {![file readable $file]} {
    puts "$check: FAIL (missing input $file)"
    exit 1
  }
  set database($level) [odb::dbDatabase_create]
  odb::read_db $database($level) $file
  set block($level) [[$database($level) getChip] getBlock]
  puts "$check: $level [$block($level) getName] from $file"
}

# Sum the partition's cells and macros
# Fill and decap cells are left out, every other cell counts, the scan, hold and clock cells with the rest.
# The kinds in the table are told apart by master and instance name and only break the sum down.
set area [dict create macros 0.0 scan 0.0 clock 0.0 hold 0.0 other 0.0]
set count [dict create macros 0 scan 0 clock 0 hold 0 other 0]
set partition_db $database(partition)
foreach inst [$block(partition) getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  set master_name [$master getName]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match sg13g2_sdf* $master_name]} {
    set kind scan
  } elseif {[string match clkbuf* $name] || [string match clkload* $name] || [string match sg13g2_lgcp* $master_name]} {
    set kind clock
  } elseif {[string match hold* $name]} {
    set kind hold
  } else {
    set kind other
  }
  dict set area $kind [expr {[dict get $area $kind] + [um $partition_db [$master getWidth]] * [um $partition_db [$master getHeight]]}]
  dict incr count $kind
}
set core [$block(partition) getCoreArea]
set core_area [expr {[um $partition_db [$core dx]] * [um $partition_db [$core dy]]}]
set used [tcl::mathop::+ {*}[dict values $area]]
set utilization [expr {100.0 * $used / $core_area}]

# Find the partition copies on the chip
set chip_db $database(chip)
set copies {}
foreach inst [$block(chip) getInsts] {
  if {[[$inst getMaster] getName] eq [$block(partition) getName]} {
    lappend copies $inst
  }
}
if {[llength $copies] < 2} {
  puts "$check: FAIL ([llength $copies] copies of [$block(partition) getName] on the chip, no channel to measure)"
  exit 1
}

# Plant a wide channel on request
# The lowest copy is moved 10 um south in memory, and the database on disk is not changed.
if {$::env(CHECK_FAULT) eq "partition-budget"} {
  set planted [lindex [lsort -command {apply {{a b} {
    expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
  }}} $copies] 0]
  lassign [$planted getLocation] x y
  $planted setPlacementStatus PLACED
  $planted setLocation $x [expr {$y - 10 * [[$chip_db getTech] getDbUnitsPerMicron]}]
  puts "$check: planted fault, [$planted getName] moved 10 um south"
}

# Measure the gap between each pair of copies
# Copies stacked in one column face each other across a plain channel. Copies side by side in one row
# face each other across the center band, which holds chip logic and is only reported.
set gaps {}
foreach first $copies {
  foreach second $copies {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    if {$overlap_x > 0.5 * min([$a getDX], [$b getDX])} {
      set gap [um $chip_db [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]]
      lappend gaps [list "[$first getName] to [$second getName]" channel $gap]
    } elseif {$overlap_y > 0.5 * min([$a getDY], [$b getDY])} {
      set gap [um $chip_db [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]]
      lappend gaps [list "[$first getName] to [$second getName]" band $gap]
    }
  }
}

# Judge and print the table
set rows {}
lappend rows [list "partition utilization" [format "%.2f%%" $utilization] "at most $utilization_limit%"]
foreach kind {macros scan clock hold other} {
  lappend rows [list "  $kind, [dict get $count $kind] instances" [format "%.0f um2" [dict get $area $kind]] ""]
}
lappend rows [list "  core" [format "%.0f um2" $core_area] ""]
if {$utilization > $utilization_limit} {
  lappend failures "utilization [format %.2f $utilization]% above $utilization_limit%"
}
set channels 0
foreach gap $gaps {
  lassign $gap pair kind width
  if {$kind eq "channel"} {
    incr channels
    lappend rows [list "channel $pair" [format "%.2f um" $width] "at most $channel_limit um"]
    if {$width > $channel_limit || $width < 0} {
      lappend failures "channel $pair [format %.2f $width] um"
    }
  } else {
    lappend rows [list "band $pair" [format "%.2f um" $width] "reported"]
  }
}
if {$channels == 0} {
  lappend failures "no pair of copies stacked in one column"
}
puts ""
puts [format "%-40s %14s  %s" item measured limit]
foreach row $rows {
  puts [format "%-40s %14s  %s" {*}$row]
}
puts ""
if {[llength $failures] > 0} {
  puts "$check: FAIL ([join $failures {, }])"
  exit 1
}
puts "$check: PASS"
