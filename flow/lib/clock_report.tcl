# Clock tree insertion and skew

# Load the database at the slow corner
foreach lib [split $::env(ROF_SLOW_LIBS)] {
  read_liberty $lib
}
read_db $::env(ROF_STAGE_ODB)
set ::clock_tree_built 1
read_sdc $::env(ROF_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_propagated_clock [all_clocks]

# Read the extracted wires of a final database, else estimate them from the placement
if {[info exists ::env(ROF_SPEF)]} {
  read_spef $::env(ROF_SPEF)
  set parasitics "extracted parasitics"
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}
set insertion_limit $::env(ROF_INSERTION_NS)
set skew_limit $::env(ROF_SKEW_NS)
puts "Clock tree: [file tail $::env(ROF_STAGE_ODB)], slow corner, $parasitics,\
  late arrival with the constraints' derates at every sink"

# Read the late arrival at every sink of each clock
source [file join [file dirname [info script]] clock_balance.tcl]
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
set failures 0

# Name the cell that drives the net of a pin
proc rof_driver_cell {pin} {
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

# Count the register clock pins that get no clock
# A spare flop (spare_*) has its clock pin tied low, so it is counted apart and never as a sink.
# Any other clock pin without a clock fails, as does a spare that gets a clock or is not tied.
set spare_flops 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  set pin_clocks [get_property $pin clocks]
  if {[string match spare_* [get_name $inst]]} {
    set driver [rof_driver_cell $pin]
    if {[llength $pin_clocks]} {
      puts "Clock tree: FAIL, spare flop [get_full_name $inst] gets the clock [get_name [lindex $pin_clocks 0]]"
      incr failures
    } elseif {$driver ne "sg13g2_tielo"} {
      puts "Clock tree: FAIL, spare flop [get_full_name $inst] has its clock pin driven by\
        [expr {$driver eq "" ? "nothing" : $driver}], not by sg13g2_tielo"
      incr failures
    } else {
      incr spare_flops
    }
  } elseif {![llength $pin_clocks]} {
    lappend unclocked [get_full_name $pin]
  }
}
puts "Clock tree: $spare_flops spare flops left out of the sinks, their clock pins tied low"
if {[llength $unclocked]} {
  puts "Clock tree: FAIL, [llength $unclocked] register clock pins get no clock, first [lrange $unclocked 0 4]"
  incr failures
}

set arrival {}
puts [format "%-10s %6s %6s %8s %8s %8s %8s  %s" clock sinks srams "min" "max" "mean" "skew" "earliest, latest sink"]
foreach clock [lsort $clocks] {
  set count 0
  set srams 0
  set total 0.0
  set earliest ""
  set latest ""
  dict for {name value} [rof_sink_arrivals $clock] {
    if {$value eq ""} {
      puts "Clock tree: FAIL, no arrival of $clock at $name"
      incr failures
      continue
    }
    dict set arrival $clock $name $value
    if {[file tail $name] in {A_CLK B_CLK}} {
      incr srams
    }
    incr count
    set total [expr {$total + $value}]
    if {$earliest eq "" || $value < [lindex $earliest 1]} {
      set earliest [list $name $value]
    }
    if {$latest eq "" || $value > [lindex $latest 1]} {
      set latest [list $name $value]
    }
  }
  if {$count == 0} {
    puts "Clock tree: FAIL, $clock reaches no sink"
    incr failures
    continue
  }
  set minimum [lindex $earliest 1]
  set maximum [lindex $latest 1]
  set skew [expr {$maximum - $minimum}]
  puts [format "%-10s %6d %6d %8.3f %8.3f %8.3f %8.3f  %s, %s" $clock $count $srams $minimum $maximum \
    [expr {$total / $count}] $skew [lindex $earliest 0] [lindex $latest 0]]
  if {$maximum > $insertion_limit} {
    puts "Clock tree: FAIL, $clock insertion [format %.3f $maximum] ns over $insertion_limit ns"
    incr failures
  }
  if {$skew > $skew_limit} {
    puts "Clock tree: FAIL, $clock skew [format %.3f $skew] ns over $skew_limit ns"
    incr failures
  }
}

# Compare each SRAM clock pin with the flops on its own ports
# Port B's capture flops take B_DOUT, and port A's launch flops drive the write inputs, through
# the hold delay cells. The walk passes cells of one input and one output only.
proc rof_single_stage {inst} {
  set inputs [get_pins -of_objects $inst -filter "direction==input"]
  set outputs [get_pins -of_objects $inst -filter "direction==output"]
  return [expr {[llength $inputs] == 1 && [llength $outputs] == 1}]
}

proc rof_flop_clock {inst} {
  foreach pin [get_pins -of_objects $inst -filter "is_register_clock==1"] {
    return [get_full_name $pin]
  }
  return ""
}

proc rof_capture_clocks {pins} {
  set found {}
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      set inst [$load instance]
      set clock [rof_flop_clock $inst]
      if {$clock ne ""} {
        lappend found $clock
      } elseif {[rof_single_stage $inst]} {
        lappend found {*}[rof_capture_clocks [get_pins -of_objects $inst -filter "direction==output"]]
      }
    }
  }
  return [lsort -unique $found]
}

proc rof_launch_clocks {pins} {
  set found {}
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
      set inst [$driver instance]
      set clock [rof_flop_clock $inst]
      if {$clock ne ""} {
        lappend found $clock
      } elseif {[rof_single_stage $inst]} {
        lappend found {*}[rof_launch_clocks [get_pins -of_objects $inst -filter "direction==input"]]
      }
    }
  }
  return [lsort -unique $found]
}

proc rof_mean_arrival {arrival clock names} {
  set total 0.0
  set count 0
  foreach name $names {
    if {[dict exists $arrival $clock $name]} {
      set total [expr {$total + [dict get $arrival $clock $name]}]
      incr count
    }
  }
  return [list $count [expr {$count ? $total / $count : 0.0}]]
}

puts "\n[format "%-52s %8s %6s %10s %8s" "SRAM clock pin" arrival flops "flop mean" offset]"
foreach sram [get_cells -hierarchical -filter "ref_name==RM_IHPSG13_2P_512x32_c2_bm_bist"] {
  set inst [get_full_name $sram]
  set capture [rof_capture_clocks [get_pins $inst/B_DOUT*]]
  set launch [rof_launch_clocks [get_pins "$inst/A_DIN* $inst/A_ADDR* $inst/A_MEN $inst/A_WEN $inst/A_REN"]]
  foreach {port clock flops} [list B_CLK core_clk $capture A_CLK bc_clk $launch] {
    set name $inst/$port
    if {![dict exists $arrival $clock $name]} {
      puts "Clock tree: FAIL, no arrival of $clock at $name"
      incr failures
      continue
    }
    set own [dict get $arrival $clock $name]
    lassign [rof_mean_arrival $arrival $clock $flops] count mean
    if {$count == 0} {
      puts "Clock tree: FAIL, no flop found on the ports of $name"
      incr failures
      continue
    }
    puts [format "%-52s %8.3f %6d %10.3f %8.3f" $name $own $count $mean [expr {$own - $mean}]]
  }
}

# Close with the result
if {$failures} {
  puts "Clock tree: FAIL, $failures misses against $insertion_limit ns insertion and $skew_limit ns skew"
  exit 1
}
puts "Clock tree: PASS, insertion within $insertion_limit ns and skew within $skew_limit ns"
