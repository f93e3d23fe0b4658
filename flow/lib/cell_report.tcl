# Cell count of a synthesized netlist

read_db $::env(ROF_STAGE_ODB)
set block [ord::get_db_block]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]

# Scan flop area, for the projection to the scan-inserted netlist
set scan_area 68.9472
set plain_area 52.6176

# Sort instances by kind
set counts {}
set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($scale * $scale)}]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match sg13g2_buf_* $name]} {
    set kind buffer
  } elseif {[string match sg13g2_*df* $name]} {
    set kind flop
  } elseif {[string match sg13g2_tie* $name]} {
    set kind tie
  } else {
    set kind logic
  }
  dict incr counts $kind
  dict incr counts "master $name"
  dict set areas $kind [expr {([dict exists $areas $kind] ? [dict get $areas $kind] : 0.0) + $area}]
}
proc rof_count {kind} {
  global counts
  return [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
}
proc rof_area {kind} {
  global areas
  return [expr {[dict exists $areas $kind] ? [dict get $areas $kind] : 0.0}]
}

# Report
set cells [expr {[rof_count logic] + [rof_count buffer] + [rof_count flop] + [rof_count tie]}]
set cell_area [expr {[rof_area logic] + [rof_area buffer] + [rof_area flop] + [rof_area tie]}]
set plain_flops [rof_count "master sg13g2_dfrbp_1"]
set scan_cell_area [expr {$cell_area - [rof_area buffer] + $plain_flops * ($scan_area - $plain_area)}]
puts "Cells of [$block getName] in [file tail $::env(ROF_STAGE_ODB)]"
puts [format "  %-40s %8d" "standard cells" $cells]
puts [format "  %-40s %8d" "standard cells without buffers" [expr {$cells - [rof_count buffer]}]]
puts [format "  %-40s %8d" "buffers" [rof_count buffer]]
puts [format "  %-40s %8d" "combinational cells without buffers" [rof_count logic]]
puts [format "  %-40s %8d" "tie cells" [rof_count tie]]
puts [format "  %-40s %8d" "flops" [rof_count flop]]
dict for {key value} $counts {
  if {[string match "master sg13g2_*df*" $key]} {
    puts [format "    %-38s %8d" [lindex $key 1] $value]
  }
}
puts [format "  %-40s %8d" "macros" [rof_count macro]]
puts [format "  %-40s %12.1f um2" "standard cell area" $cell_area]
puts [format "  %-40s %12.1f um2" "standard cell area without buffers" [expr {$cell_area - [rof_area buffer]}]]
puts [format "  %-40s %12.1f um2" "same with scan flops" $scan_cell_area]
puts [format "  %-40s %12.1f um2" "macro area" [rof_area macro]]
