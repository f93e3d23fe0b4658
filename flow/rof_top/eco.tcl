# Top placement ECO

# Load the database at both corners
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [split $::env(ROF_[string toupper $corner]_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ROF_STAGE_ODB)
read_sdc $::env(ROF_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use [split $::env(ROF_DONT_USE)]
estimate_parasitics -placement
report_worst_slack -max

# Note the placed cells and their masters
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
}

# Repair electrical limits, then setup
repair_design
repair_timing -setup -setup_margin 0.0

# Hold the unchanged cells
# Only the cells that the repair added or resized move in legalization.
set held {}
dict for {name master} $before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Check legality and join the new cells to the grid
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
write_db $::env(ROF_ECO_ODB)
