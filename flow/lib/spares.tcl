# Spare cells for metal-only changes
#
# Islands of spare cells are placed before global routing, once the clock tree and the port and
# pin buffers stand, so that every placed logic cell lies within reach of an island. Each island
# is a fixed set of cells named spare_<island>_<role>, with its inputs tied low through the
# island's own tie cells and its outputs open.

# Roles and masters of one island of the partition, in the order in which they are placed and tied
set ::rof_spare_roles {
  inv_0   sg13g2_inv_1
  inv_1   sg13g2_inv_2
  nand2_0 sg13g2_nand2_1
  nand2_1 sg13g2_nand2_1
  nor2_0  sg13g2_nor2_1
  nor2_1  sg13g2_nor2_1
  a21oi_0 sg13g2_a21oi_1
  o21ai_0 sg13g2_o21ai_1
  mux2_0  sg13g2_mux2_1
  xor2_0  sg13g2_xor2_1
  dfrbp_0 sg13g2_dfrbp_1
}
# The top's island leaves out the OAI21: the plan asks for an AOI21 or an OAI21, and the top's
# islands came to 2.09% of its standard-cell area on release 1.1's fourth build, over the plan's 2%.
set ::rof_spare_top_roles {
  inv_0   sg13g2_inv_1
  inv_1   sg13g2_inv_2
  nand2_0 sg13g2_nand2_1
  nand2_1 sg13g2_nand2_1
  nor2_0  sg13g2_nor2_1
  nor2_1  sg13g2_nor2_1
  a21oi_0 sg13g2_a21oi_1
  mux2_0  sg13g2_mux2_1
  xor2_0  sg13g2_xor2_1
  dfrbp_0 sg13g2_dfrbp_1
}

# Return the roles and masters of one island of a level, by the level's design name
proc rof_spare_level_roles {design} {
  if {$design eq "rof_top"} {
    return $::rof_spare_top_roles
  }
  return $::rof_spare_roles
}

set ::rof_spare_tie sg13g2_tielo
# Liberty's default_max_fanout is 8, so a tie cell drives at most 8 spare inputs
set ::rof_spare_tie_fanout 8

# Logic cells that a spare must reach
# Fill, taps, decap and antenna diodes carry no logic, and decap shares the SPACER class with fill.
proc rof_spare_is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [string match spare_* [$inst getName]]} {
    return 0
  }
  set type [$master getType]
  return [expr {$type ni {CORE_WELLTAP CORE_ANTENNACELL CORE_SPACER} && ![string match ENDCAP* $type]}]
}

# Choose island points by a greedy cover of the placed logic cells and the open rows
# The cells are gathered in 10 um bins, whose centres must each lie within reach of an island.
# Candidates are the mean places of the cells in each 20 um bin, so that an island stands where
# rows and logic are, and the open rows' bins that hold no cell. The result is a list of {x y} in database units, sorted by y and then x.
proc rof_spare_island_points {block radius_um} {
  set dbu [$block getDefUnits]
  set radius [expr {int($radius_um * $dbu)}]
  set fine [expr {10 * $dbu}]
  set coarse [expr {20 * $dbu}]
  set occupied {}
  set sums {}
  foreach inst [$block getInsts] {
    if {![rof_spare_is_logic $inst]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict set occupied "[expr {$x / $fine}] [expr {$y / $fine}]" 1
    set key "[expr {$x / $coarse}] [expr {$y / $coarse}]"
    if {[dict exists $sums $key]} {
      lassign [dict get $sums $key] sx sy n
      dict set sums $key [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    } else {
      dict set sums $key [list $x $y 1]
    }
  }
  if {![dict size $occupied]} {
    utl::error FLW 970 "Spares: the block has no placed logic cell to reach"
  }

  # Add the rows of open areas
  # Repair after global routing buffers long wires where no logic stood before, so every row at
  # least 200 um long counts too. Narrow rows, such as those in the channels between the top's
  # partitions, count only where logic stands.
  set wide [expr {200 * $dbu}]
  set open {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $wide} continue
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [expr {[$box xMin] + $fine / 2}]} {$x < [$box xMax]} {incr x $fine} {
      dict set occupied "[expr {$x / $fine}] [expr {$y / $fine}]" 1
      set key "[expr {$x / $coarse}] [expr {$y / $coarse}]"
      if {![dict exists $sums $key] && ![dict exists $open $key]} {
        dict set open $key [list $x $y]
      }
    }
  }
  set points {}
  foreach key [lsort -dictionary [dict keys $occupied]] {
    lassign $key i j
    lappend points [list [expr {$i * $fine + $fine / 2}] [expr {$j * $fine + $fine / 2}]]
  }
  set candidates {}
  foreach key [lsort -dictionary [dict keys $sums]] {
    lassign [dict get $sums $key] sx sy n
    lappend candidates [list [expr {$sx / $n}] [expr {$sy / $n}]]
  }
  dict for {key point} $open {
    lappend candidates $point
  }
  set candidates [lsort -command rof_spare_point_order $candidates]

  # Bucket the bins so that each candidate looks only at bins within reach
  set bucket $radius
  set buckets {}
  set number 0
  foreach point $points {
    lassign $point x y
    dict lappend buckets "[expr {$x / $bucket}] [expr {$y / $bucket}]" $number
    incr number
  }
  array set covered_by {}
  set number 0
  foreach candidate $candidates {
    lassign $candidate cx cy
    set list {}
    set bx [expr {$cx / $bucket}]
    set by [expr {$cy / $bucket}]
    for {set i [expr {$bx - 1}]} {$i <= $bx + 1} {incr i} {
      for {set j [expr {$by - 1}]} {$j <= $by + 1} {incr j} {
        if {![dict exists $buckets "$i $j"]} continue
        foreach p [dict get $buckets "$i $j"] {
          lassign [lindex $points $p] x y
          if {abs($x - $cx) + abs($y - $cy) <= $radius} {
            lappend list $p
            lappend covered_by($p) $number
          }
        }
      }
    }
    set covers($number) $list
    set count($number) [llength $list]
    incr number
  }

  # Cover the bins three ways and keep the smallest set
  set by_x {}
  for {set p 0} {$p < [llength $points]} {incr p} {
    lappend by_x $p
  }
  set by_y [lsort -command [list rof_spare_index_order $points] $by_x]
  set best_set {}
  foreach {strategy order} [list most $by_x west $by_x south $by_y] {
    set kept [rof_spare_cover $strategy $order [llength $candidates] covers covered_by count]
    if {![llength $best_set] || [llength $kept] < [llength $best_set]} {
      set best_set $kept
    }
  }
  set kept {}
  foreach c $best_set {
    lappend kept [lindex $candidates $c]
  }
  return [lsort -command rof_spare_point_order $kept]
}

# Choose candidates until every bin is covered
# The strategy most takes the candidate that covers most of the bins still uncovered. The
# strategies west and south take the first uncovered bin in the given order (x then y, or y then
# x) and the candidate that reaches it and covers most of the rest, which packs islands along the
# edges of a strip. Islands whose bins all lie within reach of another are then dropped, the
# latest chosen first. Returns candidate indices.
proc rof_spare_cover {strategy order candidate_count covers_name covered_by_name count_name} {
  upvar $covers_name covers $covered_by_name covered_by $count_name initial
  array set count [array get initial]
  set left [llength $order]
  set next 0
  array set done {}
  set chosen {}
  while {$left > 0} {
    if {$strategy ne "most"} {
      while {[info exists done([lindex $order $next])]} {
        incr next
      }
      set first [lindex $order $next]
      if {![info exists covered_by($first)]} {
        utl::error FLW 978 "Spares: a logic bin lies beyond reach of every candidate"
      }
      set choices $covered_by($first)
    } else {
      set choices {}
      for {set c 0} {$c < $candidate_count} {incr c} {
        lappend choices $c
      }
    }
    set best -1
    set best_count 0
    foreach c $choices {
      if {$count($c) > $best_count} {
        set best $c
        set best_count $count($c)
      }
    }
    if {$best < 0} {
      utl::error FLW 971 "Spares: $left logic bins lie beyond reach of every candidate"
    }
    lappend chosen $best
    foreach p $covers($best) {
      if {[info exists done($p)]} continue
      set done($p) 1
      incr left -1
      foreach c $covered_by($p) {
        incr count($c) -1
      }
    }
  }

  array set holders {}
  foreach c $chosen {
    foreach p $covers($c) {
      incr holders($p)
    }
  }
  set kept {}
  foreach c [lreverse $chosen] {
    set needed 0
    foreach p $covers($c) {
      if {$holders($p) < 2} {
        set needed 1
        break
      }
    }
    if {$needed} {
      lappend kept $c
    } else {
      foreach p $covers($c) {
        incr holders($p) -1
      }
    }
  }
  puts "Spares: cover by $strategy takes [llength $kept] islands"
  return $kept
}

proc rof_spare_index_order {points a b} {
  return [rof_spare_point_order [lindex $points $a] [lindex $points $b]]
}

proc rof_spare_point_order {a b} {
  lassign $a xa ya
  lassign $b xb yb
  if {$ya != $yb} {
    return [expr {$ya < $yb ? -1 : 1}]
  }
  return [expr {$xa < $xb ? -1 : ($xa > $xb ? 1 : 0)}]
}

# The block's supply nets, by signal type
proc rof_spare_supply {block type} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq $type && [$net isSpecial]} {
      return $net
    }
  }
  utl::error FLW 972 "Spares: no special $type net to join the spares to"
}

# Create the islands at their points
# Each cell is connected to the supplies here, by its pins, since global_connect leaves
# dont_touch cells alone. The cells are placed side by side around the point, on the row that
# holds it and the one above, and detailed placement legalizes them. Every spare, tie cell and
# tie net is dont_touch.
proc rof_spare_insert {radius_um {roles ""}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      utl::error FLW 973 "Spares: the block already holds [$inst getName]"
    }
  }
  if {$roles eq ""} {
    set roles $::rof_spare_roles
  }
  set power [rof_spare_supply $block POWER]
  set ground [rof_spare_supply $block GROUND]
  set tie_master [$db findMaster $::rof_spare_tie]
  if {$tie_master eq "NULL"} {
    utl::error FLW 974 "Spares: no master $::rof_spare_tie"
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

  set points [rof_spare_island_points $block $radius_um]
  set number 0
  set area 0
  set cells 0
  foreach point $points {
    set island [format "i%02d" $number]
    lassign $point x y
    # Spare cells, then the input pins that they need tied
    set insts {}
    set pins {}
    foreach {role master_name} $roles {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 975 "Spares: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master spare_${island}_$role]
      lappend insts $inst
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} {
          lappend pins [$inst findITerm [$mterm getName]]
        }
      }
    }
    # Tie cells, each driving at most the fanout limit
    set ties [expr {([llength $pins] + $::rof_spare_tie_fanout - 1) / $::rof_spare_tie_fanout}]
    for {set t 0} {$t < $ties} {incr t} {
      set tie [odb::dbInst_create $block $tie_master spare_${island}_tielo_$t]
      set net [odb::dbNet_create $block spare_${island}_tie_$t]
      [$tie findITerm L_LO] connect $net
      set pin_list [lrange $pins [expr {$t * $::rof_spare_tie_fanout}] \
        [expr {($t + 1) * $::rof_spare_tie_fanout - 1}]]
      foreach pin $pin_list {
        $pin connect $net
      }
      $net setDoNotTouch 1
      lappend insts $tie
    }
    # Supplies, and a place on two rows around the point
    set width 0
    foreach inst $insts {
      incr width [[$inst getMaster] getWidth]
    }
    set half [expr {$width / 2}]
    set start [expr {$x - $half / 2}]
    set start [expr {$start - $start % $site_width}]
    set cx $start
    set cy [expr {$y - $row_height / 2}]
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type eq "POWER"} {
          $iterm connect $power
        } elseif {$type eq "GROUND"} {
          $iterm connect $ground
        }
      }
      $inst setLocation $cx $cy
      $inst setPlacementStatus PLACED
      set w [[$inst getMaster] getWidth]
      incr cx $w
      if {$cx - $start >= $half && $cy < $y} {
        set cx $start
        set cy [expr {$cy + $row_height}]
      }
      $inst setDoNotTouch 1
      set area [expr {$area + double($w) * [[$inst getMaster] getHeight] / ($dbu * $dbu)}]
      incr cells
    }
    puts [format "Spares: island %s at %.1f %.1f um, %d cells" $island \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $insts]]
    incr number
  }
  puts [format "Spares: %d islands, %d cells, %.1f um2, every logic cell within %.0f um" \
    $number $cells $area $radius_um]
}

# All spare cells of the block
proc rof_spare_insts {block} {
  set spares {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend spares $inst
    }
  }
  return $spares
}

# Fix the spares in place once detailed placement has legalized them
proc rof_spare_lock {} {
  set block [ord::get_db_block]
  set spares [rof_spare_insts $block]
  if {![llength $spares]} {
    utl::error FLW 976 "Spares: no spare cell to lock"
  }
  foreach inst $spares {
    $inst setPlacementStatus LOCKED
  }
  puts "Spares: [llength $spares] spare cells locked in place"
}
