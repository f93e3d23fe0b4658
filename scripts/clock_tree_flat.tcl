# Flat clock tree of rof_top

set corner $::env(ROF_CORNER)
set run clock_tree_$corner
set label "Clock tree $corner"
source [file join [file dirname [info script]] flat_load.tcl]

# Update the timing
# The crossings are bounded by set_max_delay, so the timer finds no common period between the
# asynchronous clocks and says so.
set common_period {^Warning 1010: No common period was found between clocks \S+ and \S+\.$}
quietly "the timing update" { sta::worst_slack_cmd max } [list $common_period]

# Read the late arrival of the rising edge at a pin, in ns
proc late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Name the partition that holds a pin, or the top
proc group_of {name} {
  global partitions
  foreach partition $partitions {
    if {[string first $partition/ $name] == 0} {
      return $partition
    }
  }
  return top
}

# Name the cell that drives the net of a pin
proc driver_cell {pin} {
  set driver ""
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [$other is_driver]} {
      set driver [get_property [$other instance] ref_name]
    }
  }
  $pins finish
  return $driver
}

# Collect the sinks of each clock
# A sink is the clock pin of a flop or an SRAM. A clock gate passes the clock on and is no sink.
# A spare flop (spare_*) has its clock pin tied low, so it is counted apart and never as a sink.
# A spare that gets a clock, or whose clock pin is not on a tie cell, fails.
set sinks {}
set gates {}
set unclocked {}
set spare_flops 0
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  set gate 0
  foreach output [get_pins -of_objects $inst -filter "direction==output"] {
    if {[sta::is_clock $output]} {
      set gate 1
    }
  }
  set clocks [get_property $pin clocks]
  if {[string match spare_* [get_name $inst]]} {
    set driver [driver_cell $pin]
    if {[llength $clocks]} {
      fail "spare flop [get_full_name $inst] gets the clock [get_name [lindex $clocks 0]]"
    } elseif {$driver ne "sg13g2_tielo"} {
      fail "spare flop [get_full_name $inst] has its clock pin driven by\
        [expr {$driver eq "" ? "nothing" : $driver}], not by sg13g2_tielo"
    } else {
      incr spare_flops
    }
    continue
  }
  if {![llength $clocks]} {
    lappend unclocked [get_full_name $pin]
  }
  foreach clock $clocks {
    if {$gate} {
      dict lappend gates [get_name $clock] $pin
    } else {
      dict lappend sinks [get_name $clock] $pin
    }
  }
}
puts "$label: $spare_flops spare flops left out of the sinks, their clock pins tied low"
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins get no clock, first [lrange $unclocked 0 4]"
}

# Limits of the specification, in ns
# Insertion counts from the top's clock port. For bc_clk and core_clk it is held at the
# partitions' sinks and split into the top's trunk and the partition's own tree.
set limits {
  bc_clk {insertion 5.1 partition_skew 0.6 block_skew 0.8 trunk 1.4 tree 3.4}
  core_clk {insertion 5.1 partition_skew 0.6 block_skew 0.8 trunk 1.4 tree 3.4}
  link_clk {insertion 3.0 block_skew 0.8}
  hclk {insertion 3.0 block_skew 0.8}
}

# Give the least, the greatest, the mean and their spread
proc summary {values} {
  set minimum [tcl::mathfunc::min {*}$values]
  set maximum [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $minimum $maximum $mean [expr {$maximum - $minimum}]]
}

# Measure insertion and skew at the slow corner
if {$::env(ROF_INSERTION) eq "1"} {
  puts "$label: late arrival of the rising edge at every sink, with the constraints' derates, from the clock port"
  puts [format "  %-9s %-8s %6s %5s %8s %8s %8s %8s  %s" clock group sinks srams min max mean skew "earliest, latest sink"]
  set trunk_rows {}
  foreach clock [dict keys $limits] {
    set limit [dict get $limits $clock]
    if {![dict exists $sinks $clock]} {
      fail "$clock reaches no sink"
      continue
    }
    set port [lindex [get_property [get_clocks $clock] sources] 0]
    set origin [late_arrival $port]
    if {$origin eq ""} {
      fail "no arrival of $clock at its port"
      continue
    }

    # Group the latencies by partition
    set latency {}
    set srams {}
    foreach pin [dict get $sinks $clock] {
      set arrival [late_arrival $pin]
      set name [get_full_name $pin]
      if {$arrival eq ""} {
        fail "no arrival of $clock at $name"
        continue
      }
      set group [group_of $name]
      dict set latency $group $name [expr {$arrival - $origin}]
      dict set latency block $name [expr {$arrival - $origin}]
      if {[get_property [get_lib_cells -of_objects [$pin instance]] is_memory]} {
        dict incr srams $group
        dict incr srams block
      }
    }

    foreach group [concat $partitions top block] {
      if {![dict exists $latency $group]} {
        if {$group ne "top" && [dict exists $limit trunk]} {
          fail "$clock reaches no sink in $group"
        }
        continue
      }
      set values [dict values [dict get $latency $group]]
      lassign [summary $values] minimum maximum mean skew
      set order [lsort -real -stride 2 -index 1 [dict get $latency $group]]
      puts [format "  %-9s %-8s %6d %5d %8.3f %8.3f %8.3f %8.3f  %s, %s" $clock $group [llength $values] \
        [expr {[dict exists $srams $group] ? [dict get $srams $group] : 0}] $minimum $maximum $mean $skew \
        [lindex $order 0] [lindex $order end-1]]

      # Hold the group to its limits
      set into_partition [expr {$group in $partitions}]
      if {$into_partition && [dict exists $limit partition_skew] && $skew > [dict get $limit partition_skew]} {
        fail "$clock skew in $group [format %.3f $skew] ns, over [dict get $limit partition_skew] ns"
      }
      if {$group eq "block" && $skew > [dict get $limit block_skew]} {
        fail "$clock skew across the block [format %.3f $skew] ns, over [dict get $limit block_skew] ns"
      }
      set held [expr {[dict exists $limit trunk] ? $into_partition : $group eq "block"}]
      if {$held && $maximum > [dict get $limit insertion]} {
        fail "$clock insertion in $group [format %.3f $maximum] ns, over [dict get $limit insertion] ns"
      }
    }

    # Split each partition's insertion at its clock pin
    # The trunk ends at the cells behind the partition's clock pin, so it includes the short
    # wire inside the partition from the pin to them.
    if {![dict exists $limit trunk]} {
      continue
    }
    foreach partition $partitions {
      if {![dict exists $latency $partition]} {
        continue
      }
      set entry ""
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet $partition/$clock]] {
        if {[$pin is_leaf] && [$pin is_load]} {
          set arrival [late_arrival $pin]
          if {$arrival ne "" && ($entry eq "" || $arrival > $entry)} {
            set entry $arrival
          }
        }
      }
      if {$entry eq ""} {
        fail "no arrival of $clock behind the clock pin of $partition"
        continue
      }
      set trunk [expr {$entry - $origin}]
      set tree [lmap value [dict values [dict get $latency $partition]] { expr {$value - $trunk} }]
      lassign [summary $tree] tree_minimum tree_maximum tree_mean
      lappend trunk_rows [format "  %-9s %-8s %8.3f %8.3f %8.3f %8.3f" $clock $partition $trunk \
        $tree_minimum $tree_maximum $tree_mean]
      if {$trunk > [dict get $limit trunk]} {
        fail "$clock trunk to $partition [format %.3f $trunk] ns, over [dict get $limit trunk] ns"
      }
      if {$tree_maximum > [dict get $limit tree]} {
        fail "$clock tree of $partition [format %.3f $tree_maximum] ns, over [dict get $limit tree] ns"
      }
    }
  }
  puts "$label: insertion split at each partition's clock pin"
  puts [format "  %-9s %-8s %8s %8s %8s %8s" clock partition trunk "tree min" "tree max" "tree mean"]
  foreach row $trunk_rows {
    puts $row
  }
} else {
  puts "$label: insertion and skew are measured at the slow corner only"
}

# Look for slew limits in the constraints
set transitions [regexp -all -inline -line {^set_max_transition .*$} $constraints_text]
if {[llength $transitions]} {
  fail "the constraints set max_transition ([lindex $transitions 0]), and this script has no measurement against it"
} else {
  puts "$label: the constraints set no max_transition, so no clock slew limit of theirs is checked"
}

# Report the worst slew at clock pins and anywhere in each clock's network
# The limit, where one is given, is the sign-off bar for clock pins at the typical corner.
set pin_limit [expr {[info exists ::env(ROF_PIN_SLEW_NS)] ? $::env(ROF_PIN_SLEW_NS) : ""}]
set network {}
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_leaf] && [sta::is_clock $pin]} {
    foreach clock [get_property $pin clocks] {
      dict lappend network [get_name $clock] $pin
    }
  }
}
puts "$label: worst slew at the clock pins of flops, SRAMs and gates, and at any pin of the clock network"
puts [format "  %-9s %6s %8s  %-60s %6s %8s  %s" clock pins worst at pins worst at]
foreach clock [lsort [dict keys $limits]] {
  set worst {0.0 ""}
  set count 0
  set pins {}
  foreach kind [list $sinks $gates] {
    if {[dict exists $kind $clock]} {
      lappend pins {*}[dict get $kind $clock]
    }
  }
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    incr count
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
  }
  set anywhere {0.0 ""}
  if {![dict exists $network $clock]} {
    fail "no pin of the $clock network found"
    continue
  }
  foreach pin [dict get $network $clock] {
    set slew [get_property $pin slew_max]
    if {$slew > [lindex $anywhere 0]} {
      set anywhere [list $slew [get_full_name $pin]]
    }
  }
  puts [format "  %-9s %6d %8.3f  %-60s %6d %8.3f  %s" $clock $count {*}$worst \
    [llength [dict get $network $clock]] {*}$anywhere]
  if {$pin_limit ne "" && [lindex $worst 0] > $pin_limit} {
    fail "$clock clock-pin slew [format %.3f [lindex $worst 0]] ns at [lindex $worst 1], over $pin_limit ns"
  }
}
finish
