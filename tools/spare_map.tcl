# Spare cell map

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set source [file join [file tail [file dirname $::env(SPARE_DB)]] [file tail $::env(SPARE_DB)]]
puts "spare_map: $source"

# Find the strips and bands from the partitions and the core
set core [$block getCoreArea]
foreach name {u_stream0 u_stream1 u_stream2 u_stream3} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "spare_map: no partition $name"
  }
  set box($name) [$inst getBBox]
}
set west_edge [expr {min([$box(u_stream0) xMin], [$box(u_stream1) xMin])}]
set center_left [expr {max([$box(u_stream0) xMax], [$box(u_stream1) xMax])}]
set center_right [expr {min([$box(u_stream2) xMin], [$box(u_stream3) xMin])}]
set east_edge [expr {max([$box(u_stream2) xMax], [$box(u_stream3) xMax])}]
set lane_bottom [expr {min([$box(u_stream1) yMin], [$box(u_stream3) yMin])}]
set lane_top [expr {max([$box(u_stream0) yMax], [$box(u_stream2) yMax])}]
set bands [list \
  "north band" [list [$core xMin] $lane_top [$core xMax] [$core yMax]] \
  "south band" [list [$core xMin] [$core yMin] [$core xMax] $lane_bottom] \
  "center band" [list $center_left $lane_bottom $center_right $lane_top] \
  "west lane strip" [list [$core xMin] $lane_bottom $west_edge $lane_top] \
  "east lane strip" [list $east_edge $lane_bottom [$core xMax] $lane_top]]

# Collect the spare cells by cluster and type
set clusters {}
set masters {}
set own 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    if {[[$inst getMaster] getType] eq "CORE"} {
      incr own
    }
    continue
  }
  if {![regexp {^spare_(.+)_([a-z0-9]+)_([0-9]+)$} $name -> cluster kind index]} {
    error "spare_map: $name is not named spare_CLUSTER_TYPE_NUMBER"
  }
  if {![$inst isPlaced]} {
    error "spare_map: $name is not placed"
  }
  dict lappend clusters $cluster [list $inst $kind $index]
  dict set masters $kind [[$inst getMaster] getName] 1
}
if {[dict size $clusters] == 0} {
  error "spare_map: no spare cell in $source"
}

# Order the types as the clusters are built, any other type after them
set order {}
foreach kind {nand2 nor2 inv buf mux2 a21o sdfrbpq tie} {
  if {[dict exists $masters $kind]} {
    lappend order $kind
  }
}
foreach kind [lsort [dict keys $masters]] {
  if {$kind ni $order} {
    lappend order $kind
  }
}

# Measure each cluster, in the order in which they are built
set names {}
foreach cluster {north south center lane_a lane_b} {
  if {[dict exists $clusters $cluster]} {
    lappend names $cluster
  }
}
foreach cluster [lsort [dict keys $clusters]] {
  if {$cluster ni $names} {
    lappend names $cluster
  }
}
set rows {}
set totals {}
set spare_count 0
set used_count 0
set used_list {}
foreach cluster $names {
  set x_min Inf
  set y_min Inf
  set x_max -Inf
  set y_max -Inf
  set counts {}
  set indices {}
  set tie_loads 0
  set in_use 0
  foreach entry [dict get $clusters $cluster] {
    lassign $entry inst kind index
    set cell_box [$inst getBBox]
    set x_min [expr {min($x_min, [$cell_box xMin])}]
    set y_min [expr {min($y_min, [$cell_box yMin])}]
    set x_max [expr {max($x_max, [$cell_box xMax])}]
    set y_max [expr {max($y_max, [$cell_box yMax])}]
    dict incr counts $kind
    dict incr totals $kind
    dict lappend indices $kind $index
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {$kind eq "tie"} {
        set tie_loads [expr {max($tie_loads, [llength [[$iterm getNet] getITerms]] - 1)}]
      } else {
        incr in_use
        set pins {}
        foreach pin [$inst getITerms] {
          if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] ni {POWER GROUND}} {
            lappend pins "[[$pin getMTerm] getName] ``[[$pin getNet] getName]``"
          }
        }
        lappend used_list [list [$inst getName] [[$inst getMaster] getName] [join $pins ", "]]
      }
    }
  }

  # Check that the numbers of each type run from 0 without a gap
  dict for {kind numbers} $indices {
    set numbers [lsort -integer $numbers]
    if {[lindex $numbers 0] != 0 || [lindex $numbers end] != [llength $numbers] - 1} {
      error "spare_map: spare_${cluster}_${kind} cells are numbered $numbers"
    }
  }

  # Name the band that holds the whole cluster
  set band {}
  foreach {band_name area} $bands {
    lassign $area left bottom right top
    if {$x_min >= $left && $x_max <= $right && $y_min >= $bottom && $y_max <= $top} {
      set band $band_name
    }
  }
  if {$band eq {}} {
    error "spare_map: cluster $cluster lies in no single band or strip"
  }
  set cells [llength [dict get $clusters $cluster]]
  incr spare_count $cells
  incr used_count $in_use
  set center [format "%.1f, %.1f" [expr {($x_min + $x_max) / 2.0 / $dbu}] [expr {($y_min + $y_max) / 2.0 / $dbu}]]
  set size [format "%.1f x %.1f" [expr {($x_max - $x_min) / double($dbu)}] [expr {($y_max - $y_min) / double($dbu)}]]
  set row [list $cluster $band $center $size]
  foreach kind $order {
    lappend row [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
  }
  lappend row $cells $in_use $tie_loads "``spare_${cluster}_*``"
  lappend rows $row
  puts "spare_map: $cluster in the $band at $center um, $cells cells"
}
set row [list all "" "" ""]
foreach kind $order {
  lappend row [dict get $totals $kind]
}
lappend row $spare_count $used_count "" ""
lappend rows $row

# Write the table
set stream [open $::env(SPARE_MAP) w]
puts $stream ".. Generated by tools/spare_map.tcl (make spare-map) from $source. Run the generator again"
puts $stream "   rather than editing this file."
puts $stream ""
puts $stream ".. list-table:: Spare cell clusters of $source"
puts $stream "   :header-rows: 1"
puts $stream ""
set header [concat {Cluster Band {Center (um)} {Size (um)}} $order {Cells {In use} {Most pins on a tie} Names}]
foreach line [concat [list $header] $rows] {
  set first 1
  foreach field $line {
    puts $stream [string trimright [format "   %s %s" [expr {$first ? "* -" : "  -"}] $field]]
    set first 0
  }
}
puts $stream ""
set kinds {}
foreach kind $order {
  lappend kinds "$kind ([join [lsort [dict keys [dict get $masters $kind]]] ", "])"
}
puts $stream "Types: [join $kinds {, }]."
puts $stream ""
puts $stream "The clusters hold $spare_count cells, [format %.2f [expr {100.0 * $spare_count / $own}]]% of the chip's\
  $own other standard cells."

# List the spares in use with their connections
if {[llength $used_list] > 0} {
  puts $stream ""
  puts $stream ".. list-table:: Spare cells in use in $source"
  puts $stream "   :header-rows: 1"
  puts $stream ""
  puts $stream "   * - Cell\n     - Type\n     - Pins"
  foreach line [lsort -index 0 $used_list] {
    lassign $line name type pins
    puts $stream "   * - ``$name``"
    puts $stream "     - $type"
    puts $stream "     - $pins"
  }
}
close $stream
puts "spare_map: [dict size $clusters] clusters, $spare_count cells, written to $::env(SPARE_MAP)"

# Draw the clusters over the layout when a picture is asked for
if {[info exists ::env(SPARE_PICTURE)] && $::env(SPARE_PICTURE) ne ""} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach cluster [dict keys $clusters] {
    foreach entry [dict get $clusters $cluster] {
      gui::highlight_inst [[lindex $entry 0] getName] 0
    }
  }
  set die [$block getDieArea]
  gui::save_image $::env(SPARE_PICTURE) [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]] 600
  puts "spare_map: picture $::env(SPARE_PICTURE)"
}
