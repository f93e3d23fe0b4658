# Top clock tree follow-up

source $::env(ROF_ROOT)/flow/lib/clock_tree.tcl
source $::env(ROF_ROOT)/flow/lib/names.tcl

# Read the constraints again with the tree built
# Port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(ROF_SDC)
estimate_parasitics -placement

# Move register sinks that the tree builder hung far out on an inner net to a nearby leaf
# On release 1.1's fourth build the builder clocked u_event_builder/frag_data_sample[96] and
# [105] from the level-6 net clknet_6_10_0_clktap_core_clk_net_regs, whose buffer stood 1.1 mm
# away; sign-off then read 275.8 ps of slew at their clock pins at typical, against 150. Each
# register clock pin on an inner net (clknet_<level>_<index>_<n>_<tree>) farther than the limit
# from the net's driver goes to the nearest leaf net of the same tree (clknet_leaf_<n>_<tree>)
# that has room under the fanout limit and whose driver lies within reach of the pin. Such a
# sink then gets a leaf's latency, as its neighbours do.
proc rof_rehang_far_sinks {limit_um reach_um fanout} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set leaves {}
  set inner {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {[regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> tree]} {
      dict lappend leaves $tree $net
    } elseif {[regexp {^clknet_[0-9]+_[0-9]+_[0-9]+_(.+)$} [$net getName] -> tree]} {
      lappend inner [list $net $tree]
    }
  }
  set moved 0
  set left 0
  foreach entry $inner {
    lassign $entry net tree
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found dx dy
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || [[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] isBlock]} continue
      lassign [$iterm getAvgXY] found x y
      set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
      if {$distance <= $limit_um} continue
      set best ""
      set best_distance 0
      if {[dict exists $leaves $tree]} {
        foreach leaf [dict get $leaves $tree] {
          set loads 0
          set leaf_driver ""
          foreach pin [$leaf getITerms] {
            if {[$pin isOutputSignal]} {
              set leaf_driver $pin
            } else {
              incr loads
            }
          }
          if {$leaf_driver eq "" || $loads >= $fanout} continue
          lassign [$leaf_driver getAvgXY] found lx ly
          set d [expr {(abs($x - $lx) + abs($y - $ly)) / double($dbu)}]
          if {$d <= $reach_um && ($best eq "" || $d < $best_distance)} {
            set best $leaf
            set best_distance $d
          }
        }
      }
      set name "[[$iterm getInst] getName]/CLK"
      if {$best eq ""} {
        utl::warn FLW 943 [format "Clock sinks: %s stands %.0f um from the driver of %s, and no leaf has room within %.0f um" \
          $name $distance [$net getName] $reach_um]
        incr left
        continue
      }
      $iterm disconnect
      $iterm connect $best
      puts [format "Clock sinks: %s moved from %s (driver %.0f um away) to %s (driver %.0f um away)" \
        $name [$net getName] $distance [$best getName] $best_distance]
      incr moved
    }
  }
  puts "Clock sinks: $moved register clock pins moved to leaves, $left left on inner nets"
}
rof_rehang_far_sinks 250 200 8
estimate_parasitics -placement

# Split clock nets over the fanout limit
rof_split_clock_fanout 8 sg13g2_buf_16
detailed_placement
estimate_parasitics -placement

# Read the partition's own latency
# The partition's clock report gives the mean late arrival at its sinks from its clock pins.
set handle [open $::env(ROF_PARTITION_CLOCK_REPORT)]
set partition_latency {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(bc_clk|core_clk)\s+\d+\s+\d+\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)} $line -> clock min max mean skew]} {
    dict set partition_latency $clock $mean
  }
}
close $handle
foreach clock {bc_clk core_clk} {
  if {![dict exists $partition_latency $clock]} {
    utl::error FLW 941 "Clock tree: no latency for $clock in $::env(ROF_PARTITION_CLOCK_REPORT)"
  }
}

# Raise the latency of the top's own registers to the partitions'
# Fragment, read and configuration paths cross the partition boundary in one cycle, so the
# top's registers are clocked with the partitions' registers, whose latency is the trunk's
# arrival at the partition pin and the partition's own tree. Buffers go in front of the tap of
# the top's tree until its mean arrival is within 0.05 ns of that.
set block [ord::get_db_block]
foreach clock {bc_clk core_clk} {
  set tap [$block findInst clktap_$clock]
  for {set pass 1} {$pass <= 40} {incr pass} {
    estimate_parasitics -placement
    set sum 0.0
    foreach index {0 1 2 3} {
      set arrival [rof_pin_arrival [get_pins u_part$index/$clock]]
      if {$arrival eq ""} {
        utl::error FLW 942 "Clock latency: no arrival at u_part$index/$clock"
      }
      set sum [expr {$sum + $arrival}]
    }
    set target [expr {$sum / 4 + [dict get $partition_latency $clock]}]
    set own [rof_mean_sink_arrival $clock {rof_partition}]
    puts [format "Clock latency: %s pass %d, top registers %.3f ns, partition registers %.3f ns" \
      $clock $pass $own $target]
    if {$own >= $target - 0.05} {
      break
    }
    set input [get_nets -of_objects [get_pins clktap_$clock/A]]
    lassign [$tap getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_16 -net $input -load_pins [get_pins clktap_$clock/A] \
      -location [list [expr {$x / double([[ord::get_db_tech] getDbUnitsPerMicron])}] \
                      [expr {$y / double([[ord::get_db_tech] getDbUnitsPerMicron])}]] \
      -buffer_name clkdelay_${clock}_$pass -net_name clkdelay_${clock}_$pass
  }
}
detailed_placement
estimate_parasitics -placement

# Balance the sinks of each clock
# The output FIFO SRAMs' clock pins can hang near the root of the core_clk tree, up to 2 ns ahead
# of its latest sinks (1.41 against 3.44 ns on release 1.1's build), and each pass puts one
# sg13g2_buf_4 of about 0.13 ns in front of them, so the passes allow for that many steps.
foreach clock {bc_clk core_clk link_clk hclk} {
  rof_balance_clock $clock 0.30 24 sg13g2_buf_4 {rof_partition}
}
detailed_placement
estimate_parasitics -placement

# Give the SRAM inputs hold margin for the routed wires
# The output FIFO SRAMs need about 1 ns of hold at the slow corner, as the partition's do, and the
# flow's estimate is optimistic at their pins.
rof_sram_hold_margin RM_IHPSG13_2P_256x32_c2_bm_bist $::env(ROF_SRAM_HOLD_MARGIN) 4

# Repair setup and hold at both corners against the propagated clocks, then legalize
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns 100 -match_cell_footprint
detailed_placement
check_placement -verbose

# Join the supplies of the tree, delay and repair buffers, and keep net names apart
global_connect
rof_rename_clashing_nets

# Report slack by corner
rof_report_corner_slack
