# Partition hold ECO on the routed database

# Load the database at both corners
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [split $::env(ROF_[string toupper $corner]_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ROF_STAGE_ODB)
set ::clock_tree_built 1
read_sdc $::env(ROF_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use [split $::env(ROF_DONT_USE)]
source $::env(ROF_ROOT)/flow/rof_partition/setup.tcl
set block [ord::get_db_block]
set output_base [file rootname $::env(ROF_ECO_ODB)]

# Extract the routed wires and annotate both corners
# The platform's extraction rules hold one model, so the same parasitics serve both corners.
define_process_corner -ext_model_index 0 X
proc rof_extract {spef} {
  extract_parasitics -ext_model_file $::env(ROF_RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  puts "Hold ECO: parasitics extracted to [file tail $spef]"
}

# Report slack by corner
proc rof_report_slack {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach {name value} [list "setup WNS" [sta::worst_slack_scene $scene max] \
                               "TNS" [sta::total_negative_slack_scene_cmd $scene max] \
                               "hold WNS" [sta::worst_slack_scene $scene min] \
                               "TNS" [sta::total_negative_slack_scene_cmd $scene min]] {
      lappend figures "$name [format %.3f [sta::time_sta_ui $value]] ns"
    }
    set failing [llength [find_timing_paths -corner $corner -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0.0]]
    puts "Hold ECO: $label, $corner corner, [join $figures {, }], $failing hold endpoints failing"
  }
}

rof_extract $output_base.before.spef
rof_report_slack "before"

# Note the cells and their masters
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair hold at both corners with delay cells
# Plain buffers are barred for this pass only, so that each hold fix is one delay cell.
global_route -start_incremental
set buffers [get_lib_cells -quiet {*/sg13g2_buf_*}]
set_dont_use $buffers
repair_timing -hold -hold_margin $::env(ROF_HOLD_MARGIN) -setup_margin 0.0 -repair_tns 100
unset_dont_use $buffers

# Hold the unchanged cells while the new ones are legalized
set held {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set masters {}
foreach inst $changed {
  dict incr masters [[$inst getMaster] getName]
}
puts "Hold ECO: [llength $changed] cells added or resized ($masters)"

# Remove the wires of every net on a changed cell
set nets {}
foreach inst $changed {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
}

# Remove the wires of every net on an SRAM pin or a port as well
# The router stops with DRT-1010 (a non-orthogonal wire) when it reads back the routed access to
# the SRAMs' and the ports' off-grid pins, so those nets are routed again from their guides.
# The SRAM clock nets are among them.
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[llength [$net getBTerms]] > 0} {
    lappend nets $net
    continue
  }
  foreach pin [$net getITerms] {
    if {[[[$pin getInst] getMaster] isBlock]} {
      lappend nets $net
      break
    }
  }
}
set nets [lsort -unique $nets]
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Hold ECO: wires removed from [llength $nets] nets"

# Route the changed nets
# The router routes every net that has guides, over any wires that it already has, so the
# guides of the nets that keep their wires are cleared.
global_route -end_incremental
set kept 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
    incr kept
  }
}
puts "Hold ECO: $kept nets keep their wires"
set route_args [list -output_drc $output_base.drc.rpt -output_maze $output_base.maze.log -verbose 1]
detailed_route {*}$route_args

# Repair antennas once and route again
set antennas [check_antennas -report_file $output_base.antennas.rpt]
puts "Hold ECO: $antennas antenna nets after routing"
if {$antennas > 0} {
  repair_antennas
  detailed_route {*}$route_args
  set antennas [check_antennas -report_file $output_base.antennas.rpt]
  puts "Hold ECO: $antennas antenna nets after antenna repair"
}
set violations [detailed_route_num_drvs]

# Fill and join the supplies
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
write_db $::env(ROF_ECO_ODB)
write_sdc $output_base.sdc

# Report the repaired database
rof_extract $output_base.after.spef
rof_report_slack "after"
puts "Hold ECO: $violations router violations, $antennas antenna nets"
if {$violations > 0 || $antennas > 0} {
  puts "Hold ECO: FAIL, the routed ECO is not clean"
  exit 1
}
