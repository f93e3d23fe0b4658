# Pin placement procedures

# Expand port patterns into port names, keeping bus bits in index order.
proc rof_ports {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[string match $glob [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      utl::error FLW 911 "Pins: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Spread ports evenly along one die edge, from one coordinate to another (um).
# Ports on the north and south edges go on the vertical layer, on the east and west edges
# on the horizontal one.
proc rof_place_edge {side names from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set scale [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {[$die dx] / double($scale)}]
  set height [expr {[$die dy] / double($scale)}]
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  set position $from
  foreach name $names {
    switch $side {
      north { set layer Metal4; set size {0.4 1.2}; set location [list $position $height] }
      south { set layer Metal4; set size {0.4 1.2}; set location [list $position 0] }
      east { set layer Metal3; set size {1.2 0.4}; set location [list $width $position] }
      west { set layer Metal3; set size {1.2 0.4}; set location [list 0 $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}
