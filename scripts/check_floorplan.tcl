# Floorplan and scan check

# Every failed item is printed and counted, and the script exits non-zero if any failed.
# An item that cannot be measured counts as failed.
source [file join [file dirname [info script]] check_items.tcl]

# Read the flow settings
# Only plain assignments are read, with $(NAME) replaced where NAME was assigned before.
proc read_config {path} {
  set settings {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} continue
    while {[regexp {\$\(([A-Z_0-9]+)\)} $value -> inner] && [dict exists $settings $inner]} {
      set value [string map [list "\$($inner)" [dict get $settings $inner]] $value]
    }
    if {![dict exists $settings $name]} {
      dict set settings $name $value
    }
  }
  close $handle
  return $settings
}
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    fail "setting $name is missing from the flow configuration"
    return ""
  }
  return [dict get $settings $name]
}

set settings [read_config $::env(ROF_CONFIG)]
read_db $::env(ROF_STAGE_ODB)
set block [ord::get_db_block]
set design [$block getName]
set scale [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "Floorplan check of $design in [file tail $::env(ROF_STAGE_ODB)] with [file tail $::env(ROF_CONFIG)]"

proc um {value} {
  global scale
  return [expr {$value / $scale}]
}
proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# Instances of a master, in name order
proc instances_of {master} {
  global block
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  set found {}
  foreach name [lsort -dictionary $names] {
    lappend found [$block findInst $name]
  }
  return $found
}

# Routing layers
puts "Routing layers"
expect {[setting MAX_ROUTING_LAYER] eq "Metal5"} "signals route no higher than Metal5 (MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER])"
expect {[setting MIN_ROUTING_LAYER] in {Metal1 Metal2}} "signals route from Metal1 or Metal2 (MIN_ROUTING_LAYER [setting MIN_ROUTING_LAYER])"
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set high_pins 0
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_layers $layer 1
      } elseif {$layer ni $signal_layers} {
        incr high_pins
      }
    }
  }
}
expect {$high_pins == 0} "no signal pin above Metal5 ($high_pins found)"
set supply_layer [dict get {rof_partition TopMetal1 rof_top TopMetal2} $design]
expect {[dict keys $supply_layers] eq [list $supply_layer]} "supply pins on $supply_layer only ([dict keys $supply_layers])"

# Starting utilization
# The figure is taken from the floorplan database beside the placed one, at the start of
# placement. Buffers and delay cells are left out, since the scan-inserted netlist has none.
proc cell_area {target_block} {
  set scale [expr {double([[[$target_block getDb] getTech] getDbUnitsPerMicron])}]
  set cells 0.0
  set macros 0.0
  foreach inst [$target_block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($scale * $scale)}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_dlygate* [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}
proc floorplan_block {placed} {
  set path [file join [file dirname $placed] 2_floorplan.odb]
  if {![file exists $path]} {
    fail "no floorplan database $path for the starting utilization"
    return "NULL"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

puts "Utilization"
set start_block [floorplan_block $::env(ROF_STAGE_ODB)]
if {$start_block ne "NULL"} {
  lassign [cell_area $start_block] cells macros
  lassign [cell_area $block] placed_cells placed_macros
  if {$design eq "rof_partition"} {
    set utilization [expr {100.0 * ($cells + $macros) / $core_area}]
    set placed [expr {100.0 * ($placed_cells + $placed_macros) / $core_area}]
    puts [format "      cells %.0f um2, SRAMs %.0f um2, core %.0f um2, %.1f%% once placed" $cells $macros $core_area $placed]
    expect {[near $utilization 63.0 2.0]} [format "starting partition utilization %.1f%% within 2 points of 63%%" $utilization]
  } elseif {![info exists ::env(ROF_PARTITION_ODB)]} {
    fail "die utilization needs the partition's database (ROF_PARTITION_ODB)"
  } else {
    set partition_block [floorplan_block $::env(ROF_PARTITION_ODB)]
    if {$partition_block ne "NULL"} {
      lassign [cell_area $partition_block] partition_cells partition_srams
      set partitions [instances_of rof_partition]
      set master [[lindex $partitions 0] getMaster]
      set outline [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
      set top_srams [expr {$macros - [llength $partitions] * $outline}]
      set total [expr {$cells + $top_srams + [llength $partitions] * ($partition_cells + $partition_srams)}]
      set utilization [expr {100.0 * $total / $core_area}]
      puts [format "      top cells %.0f, top SRAMs %.0f, partition cells %.0f, partition SRAMs %.0f, core %.0f um2" \
        $cells $top_srams $partition_cells $partition_srams $core_area]
      expect {[near $utilization 56.0 2.0]} [format "starting die utilization %.1f%% within 2 points of 56%%" $utilization]
    }
  }
}

# Keep-outs
# Every SRAM has placement blockages over a halo of the configured width, no row crosses that
# halo, and no cell lies in it.
proc check_keepout {inst halo} {
  global block scale
  set box [$inst getBBox]
  set band [expr {round($halo * $scale)}]
  set core [$block getCoreArea]
  set x1 [expr {max([$box xMin] - $band, [$core xMin])}]
  set y1 [expr {max([$box yMin] - $band, [$core yMin])}]
  set x2 [expr {min([$box xMax] + $band, [$core xMax])}]
  set y2 [expr {min([$box yMax] + $band, [$core yMax])}]
  set name [$inst getName]

  # Sample the halo ring and require a blockage at every sample
  set uncovered 0
  set step [expr {round(5 * $scale)}]
  set samples {}
  for {set x $x1} {$x < $x2} {incr x $step} {
    lappend samples [list $x [expr {$y1 + 1}]] [list $x [expr {$y2 - 1}]]
  }
  for {set y $y1} {$y < $y2} {incr y $step} {
    lappend samples [list [expr {$x1 + 1}] $y] [list [expr {$x2 - 1}] $y]
  }
  foreach sample $samples {
    lassign $sample x y
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} continue
    set covered 0
    foreach blockage [$block getBlockages] {
      set bbox [$blockage getBBox]
      if {![$blockage isSoft] && $x >= [$bbox xMin] && $x <= [$bbox xMax] && $y >= [$bbox yMin] && $y <= [$bbox yMax]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      incr uncovered
    }
  }
  expect {$uncovered == 0} "halo of $halo um blocked around $name ($uncovered open samples)"

  set crossing 0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x2 - 1 && [$rbox xMax] > $x1 + 1 && [$rbox yMin] < $y2 - 1 && [$rbox yMax] > $y1 + 1} {
      incr crossing
    }
  }
  expect {$crossing == 0} "no row within the halo of $name ($crossing found)"

  set inside 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
    set obox [$other getBBox]
    if {[$obox xMin] < $x2 && [$obox xMax] > $x1 && [$obox yMin] < $y2 && [$obox yMax] > $y1} {
      incr inside
    }
  }
  if {[legalized]} {
    expect {$inside == 0} "no cell within the halo of $name ($inside found)"
  } else {
    puts "skip: cells within the halo of $name are not judged before legalization ($inside of global placement)"
  }
}

# Whether every movable cell stands on a row site, as after detailed placement
proc legalized {} {
  global block legal_state
  if {[info exists legal_state]} {
    return $legal_state
  }
  set legal_state 1
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    set on_row 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax] && ($x - [$box xMin]) % [$row getSpacing] == 0} {
        set on_row 1
        break
      }
    }
    if {!$on_row} {
      set legal_state 0
      break
    }
  }
  return $legal_state
}

# Pin sides
# Each group of ports must lie on its edge, within the given span of that edge (fractions of
# its length, from the west or south end).
proc check_pins {side patterns from to} {
  global block die
  set names {}
  foreach pattern $patterns {
    set glob [string map {[ \\[ ] \\]} $pattern]
    foreach bterm [$block getBTerms] {
      if {[string match $glob [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  if {![llength $names]} {
    fail "no port matches [join $patterns { }]"
    return
  }
  set wrong {}
  foreach name $names {
    set bterm [$block findBTerm $name]
    set placed 0
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      switch $side {
        north { set on [expr {[$box yMax] == [$die yMax]}]; set along [expr {($x - [$die xMin]) / [$die dx]}] }
        south { set on [expr {[$box yMin] == [$die yMin]}]; set along [expr {($x - [$die xMin]) / [$die dx]}] }
        east { set on [expr {[$box xMax] == [$die xMax]}]; set along [expr {($y - [$die yMin]) / [$die dy]}] }
        west { set on [expr {[$box xMin] == [$die xMin]}]; set along [expr {($y - [$die yMin]) / [$die dy]}] }
      }
      if {$on && $along >= $from && $along <= $to} {
        set placed 1
      }
    }
    if {!$placed} {
      lappend wrong $name
    }
  }
  expect {[llength $wrong] == 0} "[llength $names] ports [join $patterns { }] on the $side edge between $from and $to ([llength $wrong] elsewhere[expr {[llength $wrong] ? ", e.g. [lindex $wrong 0]" : ""}])"
}

# Scan chains
# Each chain runs from scan_in[k] through the SCD pins of its elements to scan_out[k], is
# clocked from one port and does not end on the first stage of a synchronizer. Every scan flop
# is on exactly one chain, and no plain flop is left. The flow's own tracing of clocks and
# synchronizer stages is used.
# Chain lengths are counted in flops, with a partition's chain taken at the flops that the
# partition's own database has on it. Where a clock has several chains, the longest must be
# within 10% of the clock's flops divided by its chain count.
source $::env(ROF_ROOT)/flow/lib/scan.tcl
# The loads of a net, through any buffers and delay cells that repair inserted, with output
# ports given as {port NAME}.
proc scan_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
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

# Follow chain index of a block from scan_in[index] through the SCD pins of flops and through
# segments, as {master {in_pin {out_pin clock_pin} ...}}. Returns whether the last net reaches
# scan_out[index], and the elements as {name out_pin clock_pin in_pin}.
proc trace_chain {target_block index segments} {
  set net [[$target_block findBTerm "scan_in\[$index\]"] getNet]
  set ended 0
  set members {}
  for {set guard 0} {$guard < 200000} {incr guard} {
    set next ""
    set ended 0
    foreach iterm [scan_loads $net] {
      if {[string match "port *" $iterm]} {
        if {[lindex $iterm 1] eq "scan_out\[$index\]"} {
          set ended 1
        }
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SCD"} {
        set next [list [$inst getName] Q CLK SCD]
      } elseif {[dict exists $segments [[$inst getMaster] getName] $pin]} {
        lassign [dict get $segments [[$inst getMaster] getName] $pin] out_pin clock_pin
        set next [list [$inst getName] $out_pin $clock_pin $pin]
      }
    }
    if {$next eq ""} break
    lappend members $next
    set net [[[$target_block findInst [lindex $next 0]] findITerm [lindex $next 1]] getNet]
    if {$net eq "NULL"} {
      set ended 0
      break
    }
  }
  return [list $ended $members]
}

# Count the flops on each segment chain in the hardened block's own database, as
# {master {in_pin flops ...}}.
proc segment_weights {path segments} {
  if {![file exists $path]} {
    fail "no partition database $path to count the segment flops"
    return {}
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set hardened [[$db getChip] getBlock]
  set master [$hardened getName]
  if {![dict exists $segments $master]} {
    fail "[file tail $path] holds $master, which has no segments here"
    return {}
  }
  set weights {}
  foreach in_pin [dict keys [dict get $segments $master]] {
    regexp {\[([0-9]+)\]} $in_pin -> index
    lassign [trace_chain $hardened $index {}] ended members
    if {!$ended} {
      fail "chain $index of $master in [file tail $path] reaches no scan_out\[$index\] ([llength $members] flops)"
      continue
    }
    dict set weights $master $in_pin [llength $members]
  }
  if {![dict size $weights]} {
    return {}
  }
  puts "      $master chains in [file tail $path]: [join [dict values [dict get $weights $master]] {, }] flops"
  return $weights
}

# Every split of ports among groups, at least one each
proc port_splits {ports groups} {
  if {$groups == 1} {
    return [list [list $ports]]
  }
  set result {}
  for {set first 1} {$first <= $ports - $groups + 1} {incr first} {
    foreach rest [port_splits [expr {$ports - $first}] [expr {$groups - 1}]] {
      lappend result [concat $first $rest]
    }
  }
  return $result
}

# Whether a flop is a spare, named spare_* with its clock pin on a tie cell
proc is_spare_flop {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
        return 1
      }
    }
  }
  fail "spare flop [$inst getName] has its clock pin on no sg13g2_tielo"
  return 0
}

# Count plain and scan flops
# Spare flops stay out of the chains, so they are counted apart and not as plain flops.
proc check_chains {expected segments weights} {
  global block
  set plain 0
  set spares 0
  set scan {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_df} $master]} {
      if {[is_spare_flop $inst]} {
        incr spares
      } else {
        incr plain
      }
    } elseif {[regexp {^sg13g2_sdf} $master]} {
      dict set scan [$inst getName] 0
    }
  }
  puts "note: $spares spare flops left out of the chains, their clock pins tied low"
  expect {$plain == 0} "every flop is a scan flop ($plain plain flops)"

  set open 0
  dict for {name count} $scan {
    if {[[[$block findInst $name] findITerm SCD] getNet] eq "NULL"} {
      incr open
    }
  }
  if {$open == [dict size $scan]} {
    fail "chains are not stitched: no scan data pin is connected"
    return
  }
  expect {$open == 0} "every scan data pin is connected ($open open)"

  set lengths {}
  dict for {index clock} $expected {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "chain $index has no scan_in\[$index\]"
      continue
    }
    lassign [trace_chain $block $index $segments] ended members
    set clocks {}
    set flops 0
    set counted 1
    foreach member $members {
      lassign $member name out_pin clock_pin in_pin
      set inst [$block findInst $name]
      if {[dict exists $scan $name]} {
        dict incr scan $name
      }
      dict set clocks [rof_clock_root [$inst findITerm $clock_pin]] 1
      if {$in_pin eq "SCD"} {
        incr flops
      } elseif {[dict exists $weights [[$inst getMaster] getName] $in_pin]} {
        incr flops [dict get $weights [[$inst getMaster] getName] $in_pin]
      } else {
        set counted 0
      }
    }
    set last [lindex $members end]
    expect {$ended} "chain $index reaches scan_out\[$index\] ([llength $members] elements, $flops flops)"
    expect {[dict keys $clocks] eq [list $clock]} "chain $index is clocked from $clock only ([dict keys $clocks])"
    expect {[llength $last] && ![rof_is_first_stage [list [lindex $last 0] [lindex $last 3]]]} \
      "chain $index ends on [lindex $last 0], not a synchronizer's first stage"
    if {$counted && $ended} {
      dict lappend lengths $clock $flops
    } else {
      fail "chain $index is not counted in flops: it is open or a segment has no flop count"
    }
  }
  set missing 0
  set twice 0
  dict for {name count} $scan {
    if {$count == 0} { incr missing }
    if {$count > 1} { incr twice }
  }
  expect {$missing == 0 && $twice == 0} "every scan flop on one chain ($missing on none, $twice on several)"

  # Balance each clock's chains
  set chain_counts {}
  dict for {index clock} $expected {
    dict incr chain_counts $clock
  }
  set totals {}
  set longest 0
  dict for {clock count} $chain_counts {
    if {![dict exists $lengths $clock] || [llength [dict get $lengths $clock]] != $count} {
      fail "$clock chains are not all counted in flops"
      continue
    }
    set clock_lengths [dict get $lengths $clock]
    set total [tcl::mathop::+ {*}$clock_lengths]
    set clock_longest [tcl::mathfunc::max {*}$clock_lengths]
    set longest [expr {max($longest, $clock_longest)}]
    dict set totals $clock $total
    set mean [expr {double($total) / $count}]
    if {$count == 1} {
      puts "      $clock: one chain of $total flops"
      continue
    }
    expect {$clock_longest <= 1.1 * $mean} [format "%s chains within 10%% of the mean: longest %d flops, %.1f%% over the mean of %.1f (%s)" \
      $clock $clock_longest [expr {100.0 * ($clock_longest / $mean - 1.0)}] $mean [join $clock_lengths {, }]]
  }

  # Compare every other split of the scan ports among the clocks
  # A split's longest chain is at least each clock's flops over its chain count, so a split
  # whose bound is no shorter than the longest chain now cannot shorten it.
  if {[dict size $totals] != [dict size $chain_counts]} {
    fail "the split of the scan ports among the clocks is not judged, since a clock is not counted"
    return
  }
  set best ""
  foreach split [port_splits [dict size $expected] [dict size $totals]] {
    if {$split eq [dict values $chain_counts]} continue
    set bound 0
    foreach total [dict values $totals] count $split {
      set bound [expr {max($bound, ($total + $count - 1) / $count)}]
    }
    if {$best eq "" || $bound < [lindex $best 0]} {
      set best [list $bound $split]
    }
  }
  if {$best eq ""} {
    puts "      one split of the scan ports among the clocks is possible"
    return
  }
  set named {}
  foreach clock [dict keys $totals] count [lindex $best 1] {
    lappend named "$clock $count"
  }
  expect {[lindex $best 0] >= $longest} [format "no other split of the scan ports could shorten the longest chain of %d flops (the best other, %s, needs at least %d)" \
    $longest [join $named {, }] [lindex $best 0]]
}

# TopMetal2 spacing
# Two TopMetal2 shapes that are both wider than 5 um and run side by side for over 50 um must
# keep 5 um apart, the kit's TM2.bR.
proc check_topmetal2 {} {
  global block scale
  set shapes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} continue
        if {[[$sbox getTechLayer] getName] ne "TopMetal2"} continue
        lappend shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$net getName]]
      }
    }
  }
  set wide {}
  foreach shape $shapes {
    lassign $shape x1 y1 x2 y2
    if {min($x2 - $x1, $y2 - $y1) > 5.0 * $scale} {
      lappend wide $shape
    }
  }
  set close 0
  set limit [expr {5.0 * $scale}]
  set run [expr {50.0 * $scale}]
  foreach a $wide {
    lassign $a ax1 ay1 ax2 ay2
    foreach b $wide {
      if {$a eq $b} continue
      lassign $b bx1 by1 bx2 by2
      set xgap [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
      set ygap [expr {max($by1 - $ay2, $ay1 - $by2)}]
      set xrun [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
      set yrun [expr {min($ay2, $by2) - max($ay1, $by1)}]
      if {($ygap > 0 && $ygap < $limit && $xrun > $run) || ($xgap > 0 && $xgap < $limit && $yrun > $run)} {
        incr close
      }
    }
  }
  expect {[llength $wide] > 0} "[llength $wide] TopMetal2 shapes wider than 5 um found"
  expect {$close == 0} "wide TopMetal2 shapes keep 5 um apart over runs of 50 um ([expr {$close / 2}] pairs closer)"
}

# Partition targets
if {$design eq "rof_partition"} {
  puts "SRAM column"
  set srams [instances_of RM_IHPSG13_2P_512x32_c2_bm_bist]
  expect {[llength $srams] == 4} "four latency buffer SRAMs ([llength $srams] found)"
  set column [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $srams]
  set orients {}
  foreach sram $column {
    lappend orients [$sram getOrient]
    expect {[near [um [[$sram getBBox] xMin]] [um [$core xMin]] 0.5]} "[$sram getName] against the west core edge"
  }
  expect {$orients eq {MX R0 MX R0}} "orientations MX, R0, MX, R0 from the south, pins into the channels ($orients)"
  foreach {lower upper} $column {
    set channel [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    expect {$channel >= 50.0 && $channel <= 70.0} [format "logic channel of %.1f um between %s and %s (50 to 70)" \
      $channel [$lower getName] [$upper getName]]
  }
  set east [um [expr {[$core xMax] - [[[lindex $column 0] getBBox] xMax]}]]
  expect {$east >= 260.0} [format "logic column of %.1f um east of the SRAMs (at least 260)" $east]
  foreach sram $column {
    check_keepout $sram [setting ROF_MACRO_HALO_UM]
  }

  puts "Pins"
  check_pins south {tower_data[*] tower_valid} 0.0 1.0
  check_pins east {wr_count[*]} 0.0 0.33
  check_pins north {bc_clk core_clk} 0.45 0.55
  check_pins north {bc_rst_n core_rst_n} 0.4 0.6
  check_pins north {rd_valid rd_start[*] rd_window[*] rd_seq[*] rd_credit} 0.0 1.0
  check_pins north {frag_grant frag_data[*] frag_valid frag_last} 0.0 1.0
  check_pins north {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] cfg_rdata[*] part_ready} 0.0 1.0
  check_pins north {scan_en test_mode scan_in[*] scan_out[*]} 0.0 1.0

  puts "Scan"
  expect {[setting ROF_SCAN_CHAINS] == 4} "four scan chains configured"
  check_chains {0 bc_clk 1 core_clk 2 core_clk 3 core_clk} {} {}
}

# Top targets
if {$design eq "rof_top"} {
  puts "Outline"
  set ratio [expr {double([$die dx]) / [$die dy]}]
  expect {[near $ratio 2.0 0.02]} [format "die aspect ratio %.3f within 1%% of 2:1" $ratio]

  puts "Partitions"
  set partitions [instances_of rof_partition]
  expect {[llength $partitions] == 4} "four partitions ([llength $partitions] found)"
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
  set names {}
  foreach partition $row {
    lappend names [$partition getName]
    expect {[$partition getOrient] eq "R0"} "[$partition getName] in R0"
    expect {[near [um [expr {[[$partition getBBox] yMin] - [$die yMin]}]] 30.0 0.5]} "[$partition getName] 30 um above the south edge"
    check_keepout $partition [setting ROF_MACRO_HALO_UM]
  }
  expect {$names eq {u_part0 u_part1 u_part2 u_part3}} "partitions u_part0 to u_part3 from west to east ($names)"
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set channel [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    expect {$channel > 0.0 && $channel <= 40.0} [format "channel of %.1f um between %s and %s (at most 40)" \
      $channel [$left getName] [$right getName]]
  }

  puts "Output FIFO SRAMs"
  set fifo [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist]
  expect {[llength $fifo] == 2} "two output FIFO SRAMs ([llength $fifo] found)"
  foreach sram $fifo {
    expect {[$sram getOrient] eq "R0"} "[$sram getName] in R0, pins facing south"
    expect {[near [um [[$sram getBBox] yMax]] [um [$core yMax]] 0.5]} "[$sram getName] flush with the north core edge"
    expect {[um [expr {[$core xMax] - [[$sram getBBox] xMax]}]] < 800.0} "[$sram getName] at the east end"
    check_keepout $sram [setting ROF_MACRO_HALO_UM]
  }

  puts "TopMetal2 spacing"
  check_topmetal2

  puts "Pins"
  check_pins south {tower*} 0.0 1.0
  check_pins west {ttc_accept ttc_bc0 ttc_busy} 0.5 1.0
  check_pins east {daq_*} 0.5 1.0
  check_pins east {link_clk link_rst_n} 0.5 1.0
  check_pins north {h*} 0.0 1.0
  check_pins north {bc_clk core_clk} 0.45 0.55
  check_pins north {scan_en test_mode scan_in[*] scan_out[*]} 0.0 1.0

  puts "Scan"
  expect {[setting ROF_SCAN_CHAINS] == 8} "eight scan chains configured"
  set segments {rof_partition {
    {scan_in[0]} {{scan_out[0]} bc_clk} {scan_in[1]} {{scan_out[1]} core_clk}
    {scan_in[2]} {{scan_out[2]} core_clk} {scan_in[3]} {{scan_out[3]} core_clk}}}
  set weights {}
  if {[info exists ::env(ROF_PARTITION_ODB)]} {
    set weights [segment_weights $::env(ROF_PARTITION_ODB) $segments]
  } else {
    fail "chain lengths need the partition's database (ROF_PARTITION_ODB)"
  }
  check_chains {0 bc_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 link_clk 7 hclk} $segments $weights
}

if {$failures} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
