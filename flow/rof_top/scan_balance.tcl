# Top scan chains by flop count

# Count the flops on every chain of a hardened block's own database.
# Returns {block_name {scan_in[k] flops ...}}. The chains are followed through the buffers and
# delay cells that repair and hold fixing put on them.
proc rof_segment_flops {path} {
  if {![file exists $path]} {
    utl::error FLW 961 "Scan: no partition database $path to weigh the chain segments"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]

  set counts {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
    dict set counts [$bterm getName] [rof_chain_flops $block $index]
  }
  set name [$block getName]
  odb::dbDatabase_destroy $db
  if {![dict size $counts]} {
    utl::error FLW 962 "Scan: $name in $path has no scan_in port"
  }
  return [list $name $counts]
}

proc rof_chain_flops {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set limit [llength [$block getInsts]]
  for {set flops 0} {$flops <= $limit} {incr flops} {
    set next {}
    set ended 0
    foreach load [rof_scan_loads $net] {
      if {[lindex $load 0] eq "port"} {
        if {[lindex $load 1] eq "scan_out\[$index\]"} {
          set ended 1
        }
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        lappend next [$load getInst]
      }
    }
    if {[llength $next] == 0 && $ended} {
      return $flops
    }
    if {[llength $next] != 1 || $ended} {
      utl::error FLW 963 "Scan: chain $index of [$block getName] forks or breaks after $flops flops"
    }
    set net [[[lindex $next 0] findITerm Q] getNet]
  }
  utl::error FLW 964 "Scan: chain $index of [$block getName] does not end"
}

# Return the loads of a net through buffers and delay cells, with output ports given as
# {port NAME}.
proc rof_scan_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {$current eq "NULL"} continue
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Stitch the chains with each partition segment weighed by its flops.
# chains and segments are as for rof_scan_stitch, and weights is the list that
# rof_segment_flops returns. For every clock, each contiguous west-to-east grouping of its
# segments over its chains is tried, and the clock's own flops are shared out in west-to-east
# strips that fill the lighter chains to a common level. The grouping with the shortest longest
# chain is taken, and among equals the one with the least estimated chain wire.
proc rof_scan_balance {chains segments weights} {
  set block [ord::get_db_block]
  lassign $weights weighed_master flops_by_pin

  # Collect flops and segments by clock
  set elements {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
    set box [$inst getBBox]
    dict lappend elements [rof_clock_root [$inst findITerm CLK]] [list [$inst getName] SCD Q \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] 1]
  }

  # Place a segment at its scan pins, which the chain wire runs to
  foreach segment $segments {
    lassign $segment name in_pin out_pin clock_pin
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {$master ne $weighed_master || ![dict exists $flops_by_pin $in_pin]} {
      utl::error FLW 965 "Scan: no flop count for $in_pin of $name ($master)"
    }
    lassign [[$inst findITerm $in_pin] getAvgXY] in_found in_x in_y
    lassign [[$inst findITerm $out_pin] getAvgXY] out_found out_x out_y
    if {!$in_found || !$out_found} {
      utl::error FLW 966 "Scan: $name has no shape on $in_pin or $out_pin"
    }
    dict lappend elements [rof_clock_root [$inst findITerm $clock_pin]] [list $name $in_pin $out_pin \
      [expr {($in_x + $out_x) / 2}] [expr {($in_y + $out_y) / 2}] [dict get $flops_by_pin $in_pin]]
  }

  foreach chain_group $chains {
    set clock [lindex $chain_group 0]
    set indices [lrange $chain_group 1 end]
    set count [llength $indices]
    if {![dict exists $elements $clock]} {
      utl::error FLW 967 "Scan: no scan element is clocked from $clock"
    }
    set members [dict get $elements $clock]
    set blocks [lsort -integer -index 3 [lsearch -all -inline -exact -not -index 1 $members SCD]]
    set flops [lsort -integer -index 3 [lsearch -all -inline -exact -index 1 $members SCD]]

    # Rank the groupings by longest chain
    set plans {}
    set shortest ""
    foreach sizes [rof_group_sizes [llength $blocks] $count] {
      set loads {}
      set first 0
      foreach size $sizes {
        set load 0
        foreach member [lrange $blocks $first [expr {$first + $size - 1}]] {
          incr load [lindex $member 5]
        }
        lappend loads $load
        incr first $size
      }
      set shares [rof_flop_shares $loads [llength $flops]]
      set longest 0
      set empty 0
      foreach load $loads share $shares {
        set longest [expr {max($longest, $load + $share)}]
        if {$load + $share == 0} {
          set empty 1
        }
      }
      if {$empty} continue
      lappend plans [list $longest $sizes $shares]
      if {$shortest eq "" || $longest < $shortest} {
        set shortest $longest
      }
    }

    # Take the least wire among the shortest
    set best ""
    set cache {}
    foreach plan $plans {
      lassign $plan longest sizes shares
      if {$longest != $shortest} continue
      set wire 0
      set first 0
      set start 0
      foreach index $indices size $sizes share $shares {
        set key "$index $first $size $start $share"
        if {![dict exists $cache $key]} {
          set ordered [rof_chain_order [concat [lrange $blocks $first [expr {$first + $size - 1}]] \
            [lrange $flops $start [expr {$start + $share - 1}]]]]
          dict set cache $key [rof_chain_wire $index $ordered]
        }
        incr wire [dict get $cache $key]
        incr first $size
        incr start $share
      }
      if {$best eq "" || $wire < [lindex $best 0]} {
        set best [list $wire $sizes $shares]
      }
    }
    if {$best eq ""} {
      utl::error FLW 968 "Scan: $clock has fewer scan elements than chains"
    }

    # Stitch each chain and report its length
    lassign $best wire sizes shares
    set total [llength $flops]
    foreach member $blocks {
      incr total [lindex $member 5]
    }
    set first 0
    set start 0
    foreach index $indices size $sizes share $shares {
      set group [lrange $blocks $first [expr {$first + $size - 1}]]
      set load 0
      foreach member $group {
        incr load [lindex $member 5]
      }
      rof_stitch_chain $index [rof_chain_order [concat $group [lrange $flops $start [expr {$start + $share - 1}]]]]
      puts "Scan: chain $index on $clock, [expr {$load + $share}] flops (partition segments $size, top flops $share)"
      incr first $size
      incr start $share
    }
    set mean [expr {double($total) / $count}]
    puts [format "Scan: %d flops on %s in chains %s, longest %d, %.1f%% over the mean, about %.1f mm of chain wire" \
      $total $clock [join $indices {, }] $shortest [expr {100.0 * ($shortest / $mean - 1.0)}] \
      [expr {$wire / 1.0e3 / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
    if {$count > 1 && $shortest > 1.1 * $mean} {
      utl::warn FLW 969 "Scan: the longest $clock chain is more than 10% over the mean"
    }
  }
}

# Every way of cutting items, in order, into groups of zero or more.
proc rof_group_sizes {items groups} {
  if {$groups == 1} {
    return [list [list $items]]
  }
  set result {}
  for {set first 0} {$first <= $items} {incr first} {
    foreach rest [rof_group_sizes [expr {$items - $first}] [expr {$groups - 1}]] {
      lappend result [concat $first $rest]
    }
  }
  return $result
}

# Share flops out over chains that already carry loads, raising the lightest chains to a common
# level.
proc rof_flop_shares {loads flops} {
  set low 0
  set high $flops
  foreach load $loads {
    set high [expr {max($high, $load + $flops)}]
  }
  while {$low < $high} {
    set level [expr {($low + $high) / 2}]
    set room 0
    foreach load $loads {
      incr room [expr {max(0, $level - $load)}]
    }
    if {$room >= $flops} {
      set high $level
    } else {
      set low [expr {$level + 1}]
    }
  }

  # Fill to one below that level, then give the rest one each
  set shares {}
  set left $flops
  foreach load $loads {
    set share [expr {max(0, $low - 1 - $load)}]
    lappend shares $share
    incr left -$share
  }
  for {set k 0} {$k < [llength $loads] && $left > 0} {incr k} {
    if {[lindex $loads $k] <= $low - 1} {
      lset shares $k [expr {[lindex $shares $k] + 1}]
      incr left -1
    }
  }
  return $shares
}

# Order a chain as rof_scan_stitch does: down the west half and back up the east half.
proc rof_chain_order {members} {
  set by_x [lsort -integer -index 3 $members]
  set half [expr {[llength $by_x] / 2}]
  return [concat [rof_band_order [lrange $by_x 0 [expr {$half - 1}]] 1] \
    [rof_band_order [lrange $by_x $half end] 0]]
}

# Manhattan length from scan_in through the members to scan_out, in database units.
proc rof_chain_wire {index ordered} {
  lassign [rof_port_location "scan_in\[$index\]"] x y
  set wire 0
  foreach member [concat $ordered [list [concat - - - [rof_port_location "scan_out\[$index\]"]]]] {
    lassign $member name in_pin out_pin member_x member_y
    incr wire [expr {abs($member_x - $x) + abs($member_y - $y)}]
    set x $member_x
    set y $member_y
  }
  return $wire
}

proc rof_port_location {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
