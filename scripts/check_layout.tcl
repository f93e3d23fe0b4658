# Utilization and channel check

source [file join [file dirname [info script]] check_items.tcl]
proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# Read both levels
foreach name {ROF_PARTITION_ODB ROF_TOP_ODB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL: no database in $name"
    exit 1
  }
}
proc read_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}
set partition [read_block $::env(ROF_PARTITION_ODB)]
set top [read_block $::env(ROF_TOP_ODB)]
set scale [expr {double([[[$top getDb] getTech] getDbUnitsPerMicron])}]
set partition_scale [[[$partition getDb] getTech] getDbUnitsPerMicron]
puts "Layout check of [$partition getName] in $::env(ROF_PARTITION_ODB)"
puts "  and [$top getName] in $::env(ROF_TOP_ODB)"
expect {[$partition getName] eq "rof_partition"} "partition database holds rof_partition"
expect {[$top getName] eq "rof_top"} "top database holds rof_top"
expect {$partition_scale == $scale} "both levels at [expr {int($scale)}] database units per micron"

proc um {value} {
  global scale
  return [expr {$value / $scale}]
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc label {inst} {
  return [regsub {[./]u_sram/u_macro$} [string map {\\ ""} [$inst getName]] ""]
}

# Sort cells into classes
# Fill is never counted. The kit's library has no tap cell, and its decap cells share the
# SPACER class with fill, so they are told apart by name.
set classes {logic repeater tap decap antenna fill sram partition}
proc cell_class {master} {
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    if {[string match RM_IHPSG13_* $name]} {
      return sram
    }
    if {$name eq "rof_partition"} {
      return partition
    }
    return unknown
  }
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    return tap
  }
  if {$type eq "CORE_ANTENNACELL"} {
    return antenna
  }
  if {$type eq "CORE_SPACER"} {
    return [expr {[string match *decap* $name] ? "decap" : "fill"}]
  }
  if {[regexp {^sg13g2_(buf|dlygate)} $name]} {
    return repeater
  }
  return logic
}

# Sum areas by class
proc level_areas {block} {
  global classes
  set scale [expr {double([[[$block getDb] getTech] getDbUnitsPerMicron])}]
  set areas {}
  set counts {}
  foreach class [concat $classes unknown] {
    dict set areas $class 0.0
    dict set counts $class 0
  }
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [cell_class $master]
    dict set areas $class [expr {[dict get $areas $class] + [$master getWidth] * [$master getHeight] / ($scale * $scale)}]
    dict incr counts $class
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  set design [$block getName]
  expect {$unplaced == 0} "every instance of $design placed ($unplaced unplaced)"
  expect {[dict get $counts unknown] == 0} "no macro of $design outside SRAMs and partitions ([dict get $counts unknown] found)"
  return [list $areas $counts]
}

proc print_classes {areas counts} {
  global classes
  puts [format "  %-10s %9s %14s" class cells "area (um2)"]
  foreach class $classes {
    if {$class eq "partition" && [dict get $counts $class] == 0} continue
    puts [format "  %-10s %9d %14.0f" $class [dict get $counts $class] [dict get $areas $class]]
  }
}

# Report the spare cells, which count as logic in every figure
proc print_spares {block} {
  global scale
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / ($scale * $scale)}]
      incr count
    }
  }
  puts [format "  spare cells (spare_*): %d, %.0f um2, counted as logic" $count $area]
}

proc sum_classes {areas names} {
  set total 0.0
  foreach name $names {
    set total [expr {$total + [dict get $areas $name]}]
  }
  return $total
}

# Partition utilization
# The counted figure takes every cell but fill. The netlist figure leaves out repeaters (buffers
# and delay cells) and physical cells as well, as the starting utilization does, so it can be
# held to the specification's starting figures on a finished layout. Cells that repair resized
# still count at their final size.
set counted {logic repeater tap decap antenna sram}
set netlist {logic sram}
puts "Utilization of rof_partition"
lassign [level_areas $partition] partition_areas partition_counts
print_classes $partition_areas $partition_counts
print_spares $partition
expect {[dict get $partition_counts sram] == 4} "four SRAMs in the partition ([dict get $partition_counts sram] found)"
set partition_core [$partition getCoreArea]
set partition_core_area [expr {[um [$partition_core dx]] * [um [$partition_core dy]]}]
set partition_counted [sum_classes $partition_areas $counted]
set partition_netlist [sum_classes $partition_areas $netlist]
set partition_cells [sum_classes $partition_areas {logic repeater tap decap antenna}]
set partition_sram [dict get $partition_areas sram]
puts [format "  core %.0f um2" $partition_core_area]
puts [format "  counted (tap, decap, antenna included, fill never): %.1f%%" [expr {100.0 * $partition_counted / $partition_core_area}]]
puts [format "  counted without tap, decap and antenna: %.1f%%" \
  [expr {100.0 * [sum_classes $partition_areas {logic repeater sram}] / $partition_core_area}]]
puts [format "  standard cells over the core outside the SRAMs: %.1f%%" \
  [expr {100.0 * $partition_cells / ($partition_core_area - $partition_sram)}]]
set partition_utilization [expr {100.0 * $partition_netlist / $partition_core_area}]
expect {[near $partition_utilization 63.0 2.0]} [format "partition netlist utilization %.1f%% within 2 points of the specification's 63%%" $partition_utilization]

# Top utilization outside the partitions
puts "Utilization of rof_top"
lassign [level_areas $top] top_areas top_counts
print_classes $top_areas $top_counts
print_spares $top
expect {[dict get $top_counts sram] == 2} "two SRAMs in the top ([dict get $top_counts sram] found)"
expect {[dict get $top_counts partition] == 4} "four partitions in the top ([dict get $top_counts partition] found)"
set top_core [$top getCoreArea]
set top_core_area [expr {[um [$top_core dx]] * [um [$top_core dy]]}]
set partitions {}
set covered 0.0
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] ne "rof_partition"} continue
  lappend partitions $inst
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  lassign [box_um $top_core] cx1 cy1 cx2 cy2
  set width [expr {max(0.0, min($x2, $cx2) - max($x1, $cx1))}]
  set height [expr {max(0.0, min($y2, $cy2) - max($y1, $cy1))}]
  set covered [expr {$covered + $width * $height}]
}
set outside [expr {$top_core_area - $covered}]
set top_counted [sum_classes $top_areas $counted]
set top_netlist [sum_classes $top_areas $netlist]
puts [format "  core %.0f um2, %.0f um2 of it outside the partitions" $top_core_area $outside]
puts [format "  counted (tap, decap, antenna included, fill never): %.1f%% outside the partitions" [expr {100.0 * $top_counted / $outside}]]
puts [format "  netlist: %.1f%% outside the partitions (the specification gives no target for the top alone)" \
  [expr {100.0 * $top_netlist / $outside}]]

# Die utilization
# Every partition instance is the partition database, so its outline must match.
puts "Utilization of the die"
set die [$partition getDieArea]
set mismatched 0
foreach inst $partitions {
  set master [$inst getMaster]
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    incr mismatched
  }
}
expect {$mismatched == 0} [format "partition outline %.2f x %.2f um matches its instances in the top (%d differ)" \
  [um [$die dx]] [um [$die dy]] $mismatched]
set count [llength $partitions]
set srams [expr {[dict get $top_counts sram] + $count * [dict get $partition_counts sram]}]
expect {$srams == 18} "18 SRAMs on the die ($srams found)"
set die_counted [expr {$top_counted + $count * $partition_counted}]
set die_netlist [expr {$top_netlist + $count * $partition_netlist}]
puts [format "  cells and SRAMs %.0f um2 counted, %.0f um2 netlist, core %.0f um2" $die_counted $die_netlist $top_core_area]
puts [format "  counted (tap, decap, antenna included, fill never): %.1f%%" [expr {100.0 * $die_counted / $top_core_area}]]
set die_utilization [expr {100.0 * $die_netlist / $top_core_area}]
expect {[near $die_utilization 56.0 2.0]} [format "die netlist utilization %.1f%% within 2 points of the specification's 56%%" $die_utilization]

# Summarize utilization
puts [format "  %-28s %8s %8s %8s" area counted netlist target]
puts [format "  %-28s %7.1f%% %7.1f%% %8s" "partition core" \
  [expr {100.0 * $partition_counted / $partition_core_area}] $partition_utilization 63%]
puts [format "  %-28s %7.1f%% %7.1f%% %8s" "top core outside partitions" \
  [expr {100.0 * $top_counted / $outside}] [expr {100.0 * $top_netlist / $outside}] none]
puts [format "  %-28s %7.1f%% %7.1f%% %8s" "die core" \
  [expr {100.0 * $die_counted / $top_core_area}] $die_utilization 56%]

# Report a gap against its limits
# A gap of the specification's size is held to half a micron, and a bound to its side only.
proc judge_gap {label value minimum maximum} {
  set limits {}
  if {$minimum ne ""} {
    lappend limits "at least $minimum"
  }
  if {$maximum ne ""} {
    lappend limits "at most $maximum"
  }
  if {$minimum eq "" && $maximum eq ""} {
    puts [format "      %-66s %8.2f um (no limit)" $label $value]
    return
  }
  set ok [expr {($minimum eq "" || $value >= $minimum) && ($maximum eq "" || $value <= $maximum)}]
  expect {$ok} [format "%-66s %8.2f um (%s)" $label $value [join $limits ", "]]
}
proc judge_size {label value size} {
  judge_gap $label $value [expr {$size - 0.5}] [expr {$size + 0.5}]
}

# Channels at the top
puts "Channels of rof_top"
set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
  set channel [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
  expect {$channel > 0.0 && $channel <= 40.0} [format "%-66s %8.2f um (more than 0, at most 40)" \
    "channel [$left getName] to [$right getName]" $channel]
}
set die_box [$top getDieArea]
set west [lindex $row 0]
set east [lindex $row end]
judge_gap "[$west getName] to the west core edge" [um [expr {[[$west getBBox] xMin] - [$top_core xMin]}]] 0.0 ""
judge_gap "[$west getName] to the west die edge" [um [expr {[[$west getBBox] xMin] - [$die_box xMin]}]] "" ""
judge_gap "[$east getName] to the east core edge" [um [expr {[$top_core xMax] - [[$east getBBox] xMax]}]] 0.0 ""
judge_gap "[$east getName] to the east die edge" [um [expr {[$die_box xMax] - [[$east getBBox] xMax]}]] "" ""
set highest 0
foreach inst $row {
  judge_size "[$inst getName] above the south die edge" [um [expr {[[$inst getBBox] yMin] - [$die_box yMin]}]] 30.0
  judge_gap "[$inst getName] above the south core edge" [um [expr {[[$inst getBBox] yMin] - [$top_core yMin]}]] 0.0 ""
  set highest [expr {max($highest, [[$inst getBBox] yMax])}]
}
judge_gap "top strip, partitions to the north core edge" [um [expr {[$top_core yMax] - $highest}]] "" ""

# Band under the output FIFO SRAMs
set fifo {}
foreach inst [$top getInsts] {
  if {[cell_class [$inst getMaster]] eq "sram"} {
    lappend fifo $inst
  }
}
set fifo [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $fifo]
foreach sram $fifo {
  set box [$sram getBBox]
  set below ""
  foreach inst $row {
    set pbox [$inst getBBox]
    if {[$pbox xMax] > [$box xMin] && [$pbox xMin] < [$box xMax]} {
      set gap [um [expr {[$box yMin] - [$pbox yMax]}]]
      if {$below eq "" || $gap < $below} {
        set below $gap
      }
    }
  }
  if {$below eq ""} {
    fail "no partition below [label $sram] to measure its band"
  } else {
    judge_gap "band under [label $sram]" $below 105.0 ""
  }
}
foreach left [lrange $fifo 0 end-1] right [lrange $fifo 1 end] {
  judge_gap "FIFO SRAMs side by side" [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]] 0.0 ""
}

# Channels inside the partition
puts "Channels of rof_partition"
set column {}
foreach inst [$partition getInsts] {
  if {[cell_class [$inst getMaster]] eq "sram"} {
    lappend column $inst
  }
}
set column [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $column]
if {[llength $column] == 4} {
  lassign $column first second third fourth
  judge_size "capture region below [label $first]" [um [expr {[[$first getBBox] yMin] - [$partition_core yMin]}]] 130.0
  foreach {lower upper} $column {
    judge_size "SRAM channel [label $lower] to [label $upper]" \
      [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]] 70.0
  }
  judge_size "between pairs, [label $second] to [label $third]" \
    [um [expr {[[$third getBBox] yMin] - [[$second getBBox] yMax]}]] 20.0
  judge_gap "north region above [label $fourth]" [um [expr {[$partition_core yMax] - [[$fourth getBBox] yMax]}]] "" ""
  foreach sram $column {
    judge_gap "[label $sram] to the west core edge" [um [expr {[[$sram getBBox] xMin] - [$partition_core xMin]}]] 0.0 0.5
    judge_size "logic column east of [label $sram]" [um [expr {[$partition_core xMax] - [[$sram getBBox] xMax]}]] 279.3
  }
} else {
  fail "the SRAM column needs four SRAMs, [llength $column] found"
}

if {$failures} {
  puts "Layout check: $failures failed"
  exit 1
}
puts "Layout check: all passed"
