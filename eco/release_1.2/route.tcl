# Routing of the metal-only ECO, first part: the prepared chip and the scratch layout
# The changed nets get their global routes and lose their old wires; the prepared chip is saved, and a
# scratch layout is written in which every other routed net is a special net with its wires as special
# wires, so that only the changed nets can be routed. This is the scheme of release 1.1's ECO (its
# route.tcl), without spares to place and without held nets.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_route.odb 5_route.sdc
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the nets to route and the nets to keep
set routed {}
set kept_names [dict create]
set list_file [open $::env(ECO_NETS)]
foreach line [split [read $list_file] "\n"] {
  if { $line eq "" } {
    continue
  }
  set kind [lindex [regexp -inline {^\S+} $line] 0]
  set name [string range $line [expr {[string length $kind] + 1}] end]
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "eco: no net $name"
  }
  switch $kind {
    route { lappend routed $net }
    keep { dict set kept_names $name 1 }
    default { error "eco: line '$line' of $::env(ECO_NETS) is neither route nor keep" }
  }
}
close $list_file
puts "eco: [llength $routed] nets to route, [dict size $kept_names] nets kept"

# Move a pin to a net, past the spares' dont_touch
proc move_pin { pin net } {
  set inst [$pin getInst]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $pin disconnect
  $pin connect $net
  $inst setDoNotTouch $touch
}

# Mark the changed nets for the incremental global route
# A net with wires loses them and has one pin taken off and on again. A new net (a spare's output) is
# made once more here, so that the router sees it as new.
global_route -start_incremental
foreach net $routed {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    set pins [$net getITerms]
    if { [llength $pins] > 0 } {
      move_pin [lindex $pins 0] $net
    }
    continue
  }
  set name [$net getName]
  $net rename "${name}_eco_old"
  set fresh [odb::dbNet_create $block $name]
  $fresh setSigType SIGNAL
  foreach pin [$net getITerms] {
    move_pin $pin $fresh
  }
  odb::dbNet_destroy $net
}
global_route -end_incremental

# Save the prepared chip
file mkdir $::env(ECO_WORK)
write_db $::env(ECO_WORK)/prepared.odb

# Read the kept nets' wires
set kept_shapes [dict create]
set shape_file [open $::env(ECO_SHAPES)]
while { [gets $shape_file line] >= 0 } {
  set fields [regexp -all -inline {\S+} $line]
  switch [lindex $fields 0] {
    net {
      set name [lindex $fields 1]
      if { ![dict exists $kept_names $name] } {
        error "eco: $name of $::env(ECO_SHAPES) is not a kept net"
      }
      dict set kept_shapes $name {}
    }
    box - techvia - via {
      dict lappend kept_shapes $name $fields
    }
    {} {}
    default { error "eco: line '$line' of $::env(ECO_SHAPES)" }
  }
}
close $shape_file
if { [dict size $kept_shapes] != [dict size $kept_names] } {
  error "eco: $::env(ECO_SHAPES) lacks the wires of some kept nets"
}

# Write the scratch layout
# Each kept net becomes special with its wires as special wires. The router lengthens a special wire by
# half its width at each end, so each is drawn that much shorter, and the router sees it as it is.
dict for {name items} $kept_shapes {
  set net [$block findNet $name]
  odb::dbWire_destroy [$net getWire]
  $net clearGuides
  $net setSpecial
  set swire [odb::dbSWire_create $net "ROUTED"]
  foreach shape $items {
    lassign $shape what layer x1 y1 x2 y2
    switch $what {
      box {
        set width [expr {$x2 - $x1}]
        set height [expr {$y2 - $y1}]
        if { $width > $height } {
          incr x1 [expr {$height / 2}]
          incr x2 [expr {-$height / 2}]
        } elseif { $height > $width } {
          incr y1 [expr {$width / 2}]
          incr y2 [expr {-$width / 2}]
        }
        odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 "NONE"
      }
      techvia { odb::dbSBox_create $swire [$tech findVia $layer] $x1 $y1 "NONE" }
      via { odb::dbSBox_create $swire [$block findVia $layer] $x1 $y1 "NONE" }
    }
  }
}
write_guides $::env(ECO_WORK)/guides.txt
write_def $::env(ECO_WORK)/scratch.def
set lef_file [open $::env(ECO_WORK)/lefs.txt w]
puts $lef_file [join [concat [list $::env(TECH_LEF)] $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] "\n"]
close $lef_file
puts "eco: prepared chip and scratch layout written, [dict size $kept_shapes] kept nets fixed in it"
