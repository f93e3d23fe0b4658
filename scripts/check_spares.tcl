# Spare cell check

source [file join [file dirname [info script]] check_items.tcl]
if {[info exists ::env(ROF_ROOT)]} {
  source [file join $::env(ROF_ROOT) flow lib spares.tcl]
} else {
  source [file join [file dirname [info script]] .. flow lib spares.tcl]
}

# Limits of the plan
set reach_limit 200.0
set area_low 1.0
set area_high 2.0

# Read the database
if {![info exists ::env(ROF_STAGE_ODB)] || ![file exists $::env(ROF_STAGE_ODB)]} {
  puts "FAIL: no database in ROF_STAGE_ODB"
  exit 1
}
read_db $::env(ROF_STAGE_ODB)
set block [ord::get_db_block]
set design [$block getName]
set scale [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
puts "Spare cell check of $design in $::env(ROF_STAGE_ODB)"

proc um {value} {
  global scale
  return [expr {$value / $scale}]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc master_area {master} {
  global scale
  return [expr {double([$master getWidth]) * [$master getHeight] / ($scale * $scale)}]
}

# Report at most a few failures of one kind
# Every failure is counted, but only the first ones of each kind are printed by name.
set shown_limit 20
array set shown {}
proc fail_named {kind message} {
  global shown shown_limit
  if {![info exists shown($kind)]} {
    set shown($kind) 0
  }
  incr shown($kind)
  if {$shown($kind) <= $shown_limit} {
    fail "$kind $message"
  } else {
    global failures
    incr failures
  }
}
proc report_hidden {kind} {
  global shown shown_limit
  if {[info exists shown($kind)] && $shown($kind) > $shown_limit} {
    puts "FAIL: $kind [expr {$shown($kind) - $shown_limit}] more failures not printed"
  }
}

# Sort masters into classes
# The kit has no tap cell, and its decap cells share the SPACER class with fill, so they are
# told apart by name. Physical-only cells carry no logic and need no spare within reach.
proc cell_class {master} {
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    return macro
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
  return logic
}

# Group the spare cells by island
set roles [dict create {*}[rof_spare_level_roles $design]]
set islands {}
set spares {}
set is_spare [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  lappend spares $inst
  dict set is_spare $name 1
  if {![regexp {^spare_(i[0-9]+)_(.+)$} $name -> island role]} {
    fail_named islands "$name is named outside the pattern spare_<island>_<role>"
    continue
  }
  dict lappend islands $island $inst
}
set island_names [lsort -dictionary [dict keys $islands]]

# Check the roles of each island
puts "Islands"
set island_centre [dict create]
foreach island $island_names {
  set found [dict create]
  set ties 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [dict get $islands $island] {
    regexp {^spare_i[0-9]+_(.+)$} [$inst getName] -> role
    set master [[$inst getMaster] getName]
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    if {[regexp {^tielo_[0-9]+$} $role]} {
      if {$master ne $::rof_spare_tie} {
        fail_named islands "[$inst getName] is $master, not $::rof_spare_tie"
      }
      incr ties
      continue
    }
    if {![dict exists $roles $role]} {
      fail_named islands "[$inst getName] has no role of the island list"
      continue
    }
    dict incr found $role
    if {$master ne [dict get $roles $role]} {
      fail_named islands "[$inst getName] is $master, not [dict get $roles $role]"
    }
  }
  foreach role [dict keys $roles] {
    set count [expr {[dict exists $found $role] ? [dict get $found $role] : 0}]
    if {$count != 1} {
      fail_named islands "$island holds $count cells of role $role, not 1"
    }
  }
  if {$ties < 1} {
    fail_named islands "$island holds no tie cell"
  }
  set cells [llength [dict get $islands $island]]
  set cx [expr {$sum_x / $cells}]
  set cy [expr {$sum_y / $cells}]
  dict set island_centre $island [list $cx $cy]
  puts [format "      island %s at %.1f %.1f um, %d cells, %d tie cells" $island [um $cx] [um $cy] $cells $ties]
}
report_hidden islands
expect {[llength $island_names] > 0} "islands: [llength $island_names] spare islands found"
expect {[llength [dict keys $roles]] > 0} "islands: [llength [dict keys $roles]] roles in each island"

# Check placement, dont_touch and supplies of each spare
# The supplies were joined by pin, since global_connect leaves dont_touch cells alone, so each
# pin is read here rather than trusted.
puts "Placement, dont_touch and supplies"
foreach inst $spares {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    fail_named placement "$name is [$inst getPlacementStatus], not LOCKED"
  }
  if {![$inst isDoNotTouch]} {
    fail_named dont_touch "$name is not dont_touch"
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL"} {
      fail_named supply "$name $pin is open"
    } elseif {![$net isSpecial] || [$net getSigType] ne $type} {
      fail_named supply "$name $pin is on [$net getName], not a special $type net"
    }
  }
}
foreach kind {placement dont_touch supply} {
  report_hidden $kind
}
expect {[llength $spares] > 0} "placement, dont_touch and supply read on [llength $spares] spare cells"

# Check the tie nets and the spare pins
puts "Tie nets"
set tie_nets 0
set tied_inputs 0
foreach inst $spares {
  set name [$inst getName]
  if {![regexp {^spare_(i[0-9]+)_(.+)$} $name -> island role]} continue
  set is_tie [regexp {^tielo_[0-9]+$} $role]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin "$name/[$mterm getName]"
    set net [$iterm getNet]
    set direction [$mterm getIoType]

    # Tie output: at most the fanout limit, and only inputs of its own island's spares
    if {$is_tie} {
      if {$net eq "NULL"} {
        fail_named ties "$pin drives no net"
        continue
      }
      incr tie_nets
      set loads 0
      foreach other [$net getITerms] {
        if {$other eq $iterm} continue
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        set other_pin "$other_name/[[$other getMTerm] getName]"
        incr loads
        if {![regexp {^spare_(i[0-9]+)_(.+)$} $other_name -> other_island other_role] \
            || $other_island ne $island || [regexp {^tielo_} $other_role] \
            || [[$other getMTerm] getIoType] ne "INPUT"} {
          fail_named ties "[$net getName] of $pin also reaches $other_pin"
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        fail_named ties "[$net getName] of $pin reaches a port"
      }
      if {$loads > $::rof_spare_tie_fanout} {
        fail_named ties "[$net getName] of $pin has $loads loads, over $::rof_spare_tie_fanout"
      }
      if {![$net isDoNotTouch]} {
        fail_named ties "[$net getName] of $pin is not dont_touch"
      }
      continue
    }

    # Spare input: on a net driven by a tie cell of the same island
    if {$direction eq "INPUT"} {
      if {$net eq "NULL"} {
        fail_named ties "$pin is open"
        continue
      }
      set drivers {}
      foreach other [$net getITerms] {
        if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
          lappend drivers [[$other getInst] getName]
        }
      }
      if {[llength [$net getBTerms]] > 0 || [llength $drivers] != 1 \
          || ![regexp "^spare_${island}_tielo_\[0-9\]+\$" [lindex $drivers 0]]} {
        fail_named ties "$pin is on [$net getName], driven by [expr {[llength $drivers] ? [join $drivers] : {no cell}}], not by a tie cell of $island"
        continue
      }
      incr tied_inputs
      continue
    }

    # Spare output: open, or alone on its net
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      fail_named ties "$pin drives [$net getName], which reaches other pins"
    }
  }
}
report_hidden ties
expect {$tie_nets > 0} "ties: $tie_nets tie nets and $tied_inputs tied spare inputs read"

# Sum areas and collect the cells that need a spare within reach
set classes [dict create]
set spare_area 0.0
set cell_area 0.0
set physical_area 0.0
set macro_area 0.0
set logic_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $classes $master_name]} {
    dict set classes $master_name [list [cell_class $master] [master_area $master]]
  }
  lassign [dict get $classes $master_name] class area
  if {[dict exists $is_spare [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } elseif {$class eq "macro"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$class eq "logic"} {
    set cell_area [expr {$cell_area + $area}]
    if {[$inst isPlaced]} {
      lappend logic_cells $inst
    }
  } elseif {$class ne "fill"} {
    set physical_area [expr {$physical_area + $area}]
  }
}

# Measure the reach from every logic cell to its nearest island
puts "Reach"
set farthest -1.0
set farthest_cell ""
set farthest_island ""
set beyond 0
set limit_dbu [expr {$reach_limit * $scale}]
set centres [dict values $island_centre]
set centre_names [dict keys $island_centre]
foreach inst $logic_cells {
  lassign [centre $inst] x y
  set nearest -1.0
  set nearest_island ""
  set index 0
  foreach point $centres {
    lassign $point cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
      set nearest_island [lindex $centre_names $index]
    }
    incr index
  }
  if {$nearest > $limit_dbu} {
    incr beyond
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell $inst
    set farthest_island $nearest_island
  }
}
if {![llength $island_names]} {
  fail "reach has no island to measure from"
} elseif {$farthest_cell eq ""} {
  fail "reach has no placed logic cell to measure"
} else {
  lassign [centre $farthest_cell] x y
  set distance [um $farthest]
  expect {$distance <= $reach_limit} [format "reach %.1f um at most, from %s (%s) at %.1f %.1f um to island %s, limit %.0f um" \
    $distance [$farthest_cell getName] [[$farthest_cell getMaster] getName] [um $x] [um $y] $farthest_island $reach_limit]
}
if {[llength $island_names]} {
  puts "      [llength $logic_cells] placed logic cells measured, $beyond of them beyond $reach_limit um"
}

# Hold the spare area to the plan
# The level's standard-cell area is every standard cell that is not a spare and carries logic,
# ties and repeaters included. Fill, decap, tap and antenna cells are left out, as they are
# from the reach, because they serve the layout rather than the netlist.
puts "Area"
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "      %d islands, %d spare cells, spare area %.1f um2" [llength $island_names] [llength $spares] $spare_area]
puts [format "      standard cells %.1f um2 without spares, physical cells %.1f um2, macros %.1f um2, core %.1f um2" \
  $cell_area $physical_area $macro_area $core_area]
if {$cell_area <= 0} {
  fail "area has no standard cell to compare with"
} else {
  set share [expr {100.0 * $spare_area / $cell_area}]
  expect {$share >= $area_low && $share <= $area_high} \
    [format "area of spares %.2f%% of the standard cells, between %.1f%% and %.1f%%" $share $area_low $area_high]
}

# Report utilization with and without spares
# Macros, and at the top the partitions, count with every standard cell but fill.
set without [expr {100.0 * ($macro_area + $cell_area + $physical_area) / $core_area}]
set with [expr {100.0 * ($macro_area + $cell_area + $physical_area + $spare_area) / $core_area}]
puts [format "      core utilization %.2f%% with spares, %.2f%% without" $with $without]

# Summarize
if {$failures} {
  puts "Spare cell check of $design: $failures failures"
  exit 1
}
puts "Spare cell check of $design: every item passed"
