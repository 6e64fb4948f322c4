# Partition antenna diodes

source $::env(FLOW_ROOT)/flow/lib/setup.tcl

# Protect the nets that cross a partition's edge
# The partition's abstract carries no antenna values, so the router's repair can't see the gates inside it or
# the wire that the partition adds in front of a chip gate. A diode beside each partition input and beside each
# chip gate that a partition drives covers both.
set ::diode_block [ord::get_db_block]
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::diode_count 0

proc add_diode { net x y } {
  set name "partition_diode_$::diode_count"
  incr ::diode_count
  set inst [odb::dbInst_create $::diode_block $::diode_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

foreach partition [$::diode_block getInsts] {
  if { [[$partition getMaster] getName] != "fde_stream" } {
    continue
  }
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x $y
    } elseif { [$iterm isOutputSignal] } {
      foreach sink [$net getITerms] {
        if { [$sink isInputSignal] && [[[$sink getInst] getMaster] getName] != "fde_stream" } {
          set location [[$sink getInst] getLocation]
          add_diode $net [lindex $location 0] [lindex $location 1]
        }
      }
    }
  }
}
puts "antenna.tcl: $::diode_count diodes at the partitions' nets"

# Legalize the diodes beside their pins
global_connect
detailed_placement
check_placement
