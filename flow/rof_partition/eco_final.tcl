# Partition sizing ECO on the final database

# Load the final database at the slow corner
foreach lib [split $::env(ROF_SLOW_LIBS)] {
  read_liberty $lib
}
read_db $::env(ROF_STAGE_ODB)
set ::clock_tree_built 1
read_sdc $::env(ROF_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source $::env(ROF_ROOT)/flow/rof_partition/setup.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# Take out the fill and note where every cell stands
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Resize the named cells
# Each entry is INSTANCE:MASTER, from the sign-off report that the slew or capacitance limit
# failed at.
set changed {}
foreach entry [split $::env(ROF_ECO_RESIZE)] {
  lassign [split $entry :] name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 951 "ECO: no instance $name"
  }
  puts "ECO: $name from [[$inst getMaster] getName] to $master"
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setPlacementStatus PLACED
  lappend changed $inst
}

# Legalize the resized cells with every other cell held
global_route -start_incremental
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Route the nets of the resized cells again
set nets {}
foreach inst $changed {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
}
foreach net [lsort -unique $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "ECO: net [$net getName] routed again"
}
global_route -end_incremental
detailed_route -output_drc $::env(ROF_ECO_OUT)/eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas]

# Fill and join the supplies
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
write_db $::env(ROF_ECO_OUT)/6_1_fill.odb
puts "ECO: $violations router violations, $antennas antenna nets"
if {$violations > 0 || $antennas > 0} {
  puts "ECO: FAIL, the routed ECO is not clean"
  exit 1
}
