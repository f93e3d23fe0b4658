# Bad inputs for the spare cell check

# Each copy of ROF_STAGE_ODB is written into ROF_BAD_DIR with a file beside it, COPY.expect,
# that holds the failure line that the check must print for it.
set source_odb $::env(ROF_STAGE_ODB)
set bad_dir $::env(ROF_BAD_DIR)
set reach_limit 200.0

proc read_copy {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return $db
}
proc write_copy {db name expect} {
  global bad_dir
  set path [file join $bad_dir $name.odb]
  odb::write_db $db $path
  set handle [open $path.expect w]
  puts $handle $expect
  close $handle
  odb::dbDatabase_destroy $db
  puts "Bad input: $name.odb must fail with \"$expect\""
}
proc spare_cells {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Pick the first combinational spare in name order
proc first_gate {block} {
  foreach name [spare_cells $block] {
    if {![regexp {_(tielo|dfrbp)_[0-9]+$} $name]} {
      return [$block findInst $name]
    }
  }
  error "no combinational spare in the database"
}

# Find island centres and the logic cells to reach
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc island_centres {block} {
  set sums {}
  foreach name [spare_cells $block] {
    regexp {^spare_(i[0-9]+)_} $name -> island
    lassign [centre [$block findInst $name]] x y
    if {![dict exists $sums $island]} {
      dict set sums $island {0.0 0.0 0}
    }
    lassign [dict get $sums $island] sx sy count
    dict set sums $island [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
  }
  set centres {}
  dict for {island sum} $sums {
    lassign $sum sx sy count
    dict set centres $island [list [expr {$sx / $count}] [expr {$sy / $count}]]
  }
  return $centres
}
proc logic_points {block} {
  set points {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]] || [$master isBlock] || ![$inst isPlaced]} continue
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} continue
    lappend points [centre $inst]
  }
  return $points
}

# Farthest distance once each kept island is lost, in database units
# Only the nearest and second nearest kept island of each cell matter, so one pass gives the
# farthest distance for the loss of every island.
proc loss_farthest {points centres removed} {
  set nearest_max {}
  set second_max {}
  dict for {island centre} $centres {
    if {$island in $removed} continue
    dict set nearest_max $island 0.0
    dict set second_max $island 0.0
  }
  foreach point $points {
    lassign $point x y
    set first -1.0
    set second -1.0
    set first_island ""
    dict for {island centre} $centres {
      if {$island in $removed} continue
      lassign $centre cx cy
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$first < 0 || $distance < $first} {
        set second $first
        set first $distance
        set first_island $island
      } elseif {$second < 0 || $distance < $second} {
        set second $distance
      }
    }
    if {$first > [dict get $nearest_max $first_island]} {
      dict set nearest_max $first_island $first
    }
    if {$second > [dict get $second_max $first_island]} {
      dict set second_max $first_island $second
    }
  }
  set losses {}
  dict for {island value} $nearest_max {
    set worst [dict get $second_max $island]
    dict for {other other_value} $nearest_max {
      if {$other ne $island && $other_value > $worst} {
        set worst $other_value
      }
    }
    dict set losses $island $worst
  }
  return $losses
}

# Remove islands until some logic lies beyond reach
# Each round removes the island whose loss moves the farthest cell farthest, ties going to the
# first in name order. A kept island is left whole, so only the reach item breaks.
set db [read_copy $source_odb]
set block [[$db getChip] getBlock]
set scale [expr {double([[$db getTech] getDbUnitsPerMicron])}]
set centres [island_centres $block]
set points [logic_points $block]
puts "Bad inputs from $source_odb: [dict size $centres] islands, [llength $points] logic cells"
set removed {}
set worst 0.0
while {$worst <= $reach_limit * $scale} {
  if {[dict size $centres] - [llength $removed] < 2} {
    error "every island but one removed, and every cell still within reach"
  }
  set best ""
  set worst -1.0
  dict for {island loss} [loss_farthest $points $centres $removed] {
    if {$loss > $worst} {
      set best $island
      set worst $loss
    }
  }
  lappend removed $best
  puts [format "Removing island %s leaves the farthest cell %.1f um away" $best [expr {$worst / $scale}]]
}
# Destroy the removed islands
# The tie nets lose dont_touch first, since odb refuses to disconnect a pin from a dont_touch net.
foreach island $removed {
  set tie_nets {}
  foreach net [$block getNets] {
    if {[string match spare_${island}_tie_* [$net getName]]} {
      $net setDoNotTouch 0
      lappend tie_nets $net
    }
  }
  foreach name [spare_cells $block] {
    if {![string match spare_${island}_* $name]} continue
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  foreach net $tie_nets {
    odb::dbNet_destroy $net
  }
}
write_copy $db island_removed "FAIL: reach "

# Open the power pin of one spare
set db [read_copy $source_odb]
set block [[$db getChip] getBlock]
set inst [first_gate $block]
set opened 0
foreach iterm [$inst getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "POWER"} {
    $inst setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch 1
    incr opened
  }
}
if {!$opened} {
  error "[$inst getName] has no power pin"
}
write_copy $db power_open "FAIL: supply [$inst getName] "

# Move one spare input from its tie net to a functional net
# The functional net is the first signal net in name order that a logic cell drives.
set db [read_copy $source_odb]
set block [[$db getChip] getBlock]
set inst [first_gate $block]
set functional ""
foreach name [lsort -dictionary [lmap net [$block getNets] {$net getName}]] {
  set net [$block findNet $name]
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [string match spare_* $name]} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && ![[[$iterm getInst] getMaster] isBlock]} {
      set functional $net
      break
    }
  }
  if {$functional ne ""} break
}
if {$functional eq ""} {
  error "no functional net to move a spare input to"
}
set moved ""
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
    set moved $iterm
    break
  }
}
set tie_net [$moved getNet]
$inst setDoNotTouch 0
$tie_net setDoNotTouch 0
$moved disconnect
$moved connect $functional
$tie_net setDoNotTouch 1
$inst setDoNotTouch 1
puts "Moving [$inst getName]/[[$moved getMTerm] getName] from [$tie_net getName] to [$functional getName]"
write_copy $db input_moved "FAIL: ties [$inst getName]/[[$moved getMTerm] getName] "

# Clear dont_touch on one spare
set db [read_copy $source_odb]
set block [[$db getChip] getBlock]
set inst [first_gate $block]
$inst setDoNotTouch 0
write_copy $db touchable "FAIL: dont_touch [$inst getName] "
