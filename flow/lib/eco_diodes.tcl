# Routed ECO: an antenna diode beside each gate that a block's list names
#
# Reads the routed database (5_route.odb of the block's ORFS results) and the list ECO_LIST, whose lines
# name a gate's instance and pin as the database spells them, one gate a line ('#' starts a comment).
# For each gate an sg13g2_antennanp joins the gate's net beside it, so that the diode and the gate meet on
# the lowest metal and the gate's partial net carries a diode of its own at every level. Only the new diodes
# move in legalisation; only the touched nets lose their wires and are routed again. Writes ECO_OUTPUT.
# Any name that the database lacks, a diode that can't be placed, or a net left unrouted stops the run.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_route.odb 5_route.sdc
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_antennanp]

# Read the list
set gates {}
set list_file [open $::env(ECO_LIST)]
foreach line [split [read $list_file] "\n"] {
  set line [string trim [regsub {#.*$} $line ""]]
  if { $line eq "" } {
    continue
  }
  # Split on blanks, not as a Tcl list, so that the names keep their backslashes
  set fields [regexp -all -inline {\S+} $line]
  if { [llength $fields] != 2 } {
    error "eco_diodes: line '$line' of $::env(ECO_LIST) does not name an instance and a pin"
  }
  lappend gates $fields
}
close $list_file
if { [llength $gates] == 0 } {
  error "eco_diodes: $::env(ECO_LIST) names no gate"
}

# Fillers make way for the diodes, and are put back once they stand
remove_fillers
global_route -start_incremental

# Keep every cell's location, so that the run stops if legalisation moves any cell but a new diode
# (with the other cells locked the legaliser placed nothing, DPL-0036)
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

set touched {}
set diodes {}
set count 0
foreach gate $gates {
  lassign $gate inst_name pin_name
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    error "eco_diodes: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if { $iterm eq "NULL" || ![$iterm isInputSignal] } {
    error "eco_diodes: $inst_name has no input pin $pin_name"
  }
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    error "eco_diodes: $inst_name/$pin_name is not connected"
  }
  set diode [odb::dbInst_create $block $master "eco_diode_$count"]
  incr count
  lassign [$inst getLocation] x y
  $diode setLocation $x $y
  $diode setOrient [$inst getOrient]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  lappend touched $net
  lappend diodes $diode
  puts "eco_diodes: eco_diode_[expr {$count - 1}] on [$net getName] beside $inst_name/$pin_name"
}
global_connect

# Legalise the diodes
detailed_placement
check_placement
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] ne [$inst getLocation] } {
    puts "eco_diodes: $name moved"
    incr moved
  }
}
if { $moved > 0 } {
  error "eco_diodes: legalisation moved $moved cells that were placed already"
}
set dbu [$block getDbUnitsPerMicron]
foreach gate $gates diode $diodes {
  lassign [$diode getLocation] dx dy
  lassign [[$block findInst [lindex $gate 0]] getLocation] gx gy
  puts [format "eco_diodes: %s placed %.2f um from its gate" [$diode getName] \
    [expr {(abs($dx - $gx) + abs($dy - $gy)) / double($dbu)}]]
}

# Route the touched nets again
foreach net $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Keep the routed wires of nets with a non-default rule, where the block asks for it
# Judged by its rule, the chip's double-width clock trunk drew 272 spacing markers from the router's first
# pass, which reworked 61 clock nets and left 13 of them open. Judged without the rule, the trunk drew none,
# but the router wrote its wires back at the default width; with a copy of the rule at the default spacing,
# it wrote the pin stubs at the rule's width. So the router sees each such net with the copy of its rule and
# a copy of its wires, and once it has finished, the net gets its own wires and rule back unchanged.
set kept {}
if { [env_var_equals ECO_KEEP_NDR_WIRES 1] } {
  set tech [ord::get_db_tech]
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if { $rule eq "NULL" || [lsearch -exact $touched $net] >= 0 } {
      continue
    }
    set name "[$rule getName]_eco"
    set copy [$block findNonDefaultRule $name]
    if { $copy eq "NULL" } {
      set copy [odb::dbTechNonDefaultRule_create $block $name]
      foreach layer [$tech getLayers] {
        set layer_rule [$rule getLayerRule $layer]
        if { $layer_rule ne "NULL" } {
          set copy_rule [odb::dbTechLayerRule_create $copy $layer]
          $copy_rule setWidth [$layer_rule getWidth]
          $copy_rule setSpacing [$layer getSpacing]
        }
      }
    }
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      error "eco_diodes: [$net getName] has a non-default rule and no wires"
    }
    $wire detach
    set working [odb::dbWire_create $net]
    $working append $wire
    $net setNonDefaultRule $copy
    lappend kept [list $net $rule $wire]
  }
  puts "eco_diodes: [llength $kept] nets with a non-default rule keep their wires"
}
set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
if { ![design_is_routed] } {
  error "eco_diodes: the design has unrouted nets"
}
foreach entry $kept {
  lassign $entry net rule wire
  odb::dbWire_destroy [$net getWire]
  $wire attach $net
  $net setNonDefaultRule $rule
}

# Fillers back, supplies joined, antennas as the router sees them
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
orfs_write_db $::env(ECO_OUTPUT)
puts "eco_diodes: $count diodes added"
