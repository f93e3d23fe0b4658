# Macro placement procedures

# Return the instances of a master in name order, and stop unless there are exactly count.
proc rof_macros {master count} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 921 "Macros: found [llength $found] instances of $master, expected $count"
  }
  set ordered {}
  foreach name [lsort -dictionary $found] {
    lappend ordered [$block findInst $name]
  }
  return $ordered
}

# Width of the core site in um
proc rof_site_width {} {
  set scale [[ord::get_db_tech] getDbUnitsPerMicron]
  set row [lindex [[ord::get_db_block] getRows] 0]
  return [expr {[[$row getSite] getWidth] / double($scale)}]
}

proc rof_macro_height {inst} {
  set scale [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {[[$inst getMaster] getHeight] / double($scale)}]
}

proc rof_macro_width {inst} {
  set scale [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {[[$inst getMaster] getWidth] / double($scale)}]
}

# Place a macro with its lower left corner at x, y (um) and fix it.
# x is taken down to the site grid of the core and y to the manufacturing grid.
proc rof_place_macro {inst x y orient} {
  set scale [[ord::get_db_tech] getDbUnitsPerMicron]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set site_width [expr {round([rof_site_width] * $scale)}]
  set core [[ord::get_db_block] getCoreArea]
  set x_dbu [expr {[$core xMin] + int(floor(($x * $scale - [$core xMin]) / $site_width + 1e-6)) * $site_width}]
  set y_dbu [expr {round($y * $scale / $grid) * $grid}]
  $inst setOrient $orient
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] left bottom
  puts [format "Macro %s at %.3f %.3f %s" [$inst getName] [expr {$left / double($scale)}] \
    [expr {$bottom / double($scale)}] $orient]
}

# Block placement in a band of the given width around a macro, inside the core.
# The band is four blockages, so the macro's own area is not counted twice as taken.
proc rof_macro_keepout {inst halo} {
  set block [ord::get_db_block]
  set scale [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set box [$inst getBBox]
  set margin [expr {round($halo * $scale)}]
  set x1 [expr {max([$box xMin] - $margin, [$core xMin])}]
  set y1 [expr {max([$box yMin] - $margin, [$core yMin])}]
  set x2 [expr {min([$box xMax] + $margin, [$core xMax])}]
  set y2 [expr {min([$box yMax] + $margin, [$core yMax])}]
  set bands [list \
    [list $x1 $y1 $x2 [$box yMin]] \
    [list $x1 [$box yMax] $x2 $y2] \
    [list $x1 [$box yMin] [$box xMin] [$box yMax]] \
    [list [$box xMax] [$box yMin] $x2 [$box yMax]]]
  foreach band $bands {
    lassign $band left bottom right top
    if {$right > $left && $top > $bottom} {
      odb::dbBlockage_create $block $left $bottom $right $top $inst
    }
  }
}

# Place a standard cell at x, y (um) on the row there, in the row's orientation, and fix it.
proc rof_place_cell {inst x y} {
  set block [ord::get_db_block]
  set scale [[ord::get_db_tech] getDbUnitsPerMicron]
  set x_dbu [expr {round($x * $scale)}]
  set y_dbu [expr {round($y * $scale)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y_dbu < [$box yMin] || $y_dbu >= [$box yMax] || $x_dbu < [$box xMin] || $x_dbu >= [$box xMax]} continue
    set site [$row getSpacing]
    set snapped [expr {[$box xMin] + (($x_dbu - [$box xMin]) / $site) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $snapped [$box yMin]
    $inst setPlacementStatus FIRM
    return
  }
  utl::error FLW 922 "Macros: no row at $x $y for [$inst getName]"
}
