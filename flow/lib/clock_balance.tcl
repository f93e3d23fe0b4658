# Clock sink balancing

# Read the late arrival of the rising edge at every sink of a clock
# A sink is the clock pin of a flop or an SRAM. The tree's dummy loads are no sinks.
proc rof_sink_arrivals {clock {excluded {}}} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks] || [lsearch -exact [get_name $clocks] $clock] < 0} {
      continue
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] in $excluded} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
      dict set arrivals [get_full_name $pin] ""
    } else {
      dict set arrivals [get_full_name $pin] [sta::time_sta_ui [$path arrival]]
    }
  }
  return $arrivals
}

# Delay the early sinks of a clock
# Sinks of instances of the excluded masters are neither measured nor delayed. The trees below separate taps differ in depth, and the H-tree leaves some sinks one buffer
# short or on a short leaf wire. Each pass puts one buffer in front of the sinks of each net
# that arrive more than the goal ahead of the clock's latest sink.
proc rof_balance_clock {clock goal passes cell {excluded {}}} {
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -placement
    set arrivals [rof_sink_arrivals $clock $excluded]
    set latest 0.0
    set earliest ""
    dict for {pin value} $arrivals {
      if {$value eq ""} {
        continue
      }
      set latest [expr {max($latest, $value)}]
      if {$earliest eq "" || $value < $earliest} {
        set earliest $value
      }
    }
    set floor [expr {$latest - $goal}]
    puts [format "Clock balance: %s pass %d, sinks from %.3f to %.3f ns" $clock $pass $earliest $latest]

    # Group the early sinks by the net that clocks them
    set early {}
    dict for {pin value} $arrivals {
      if {$value ne "" && $value < $floor} {
        dict lappend early [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
      }
    }
    if {[dict size $early] == 0} {
      return
    }

    set count 0
    dict for {net pins} $early {
      insert_buffer -buffer_cell $cell -net [get_nets $net] -load_pins [get_pins $pins] \
        -buffer_name clkbalance_${clock}_${pass}_$count -net_name clkbalance_${clock}_${pass}_$count
      incr count
    }
    puts "Clock balance: $clock pass $pass, $count buffers before sinks earlier than [format %.3f $floor] ns"
  }
  estimate_parasitics -placement
}

# Split every clock net with more loads than the limit
# The loads are sorted west to east and handed in groups to new buffers, each placed at the
# middle of its group.
proc rof_split_clock_fanout {limit cell} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          set box [[$iterm getInst] getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend loads [list [$iterm getName] $x $y]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set loads [lsort -integer -index 1 $loads]
    set scale [[ord::get_db_tech] getDbUnitsPerMicron]
    for {set first 0} {$first < [llength $loads]} {incr first $limit} {
      set group [lrange $loads $first [expr {$first + $limit - 1}]]
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach load $group {
        lappend pins [get_pins [lindex $load 0]]
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      set x [expr {$sum_x / double([llength $group]) / $scale}]
      set y [expr {$sum_y / double([llength $group]) / $scale}]
      insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $pins \
        -location [list $x $y] -buffer_name clksplit_$count -net_name clksplit_$count
      incr count
    }
    puts "Clock fanout: [$net getName] had [llength $loads] loads"
  }
  puts "Clock fanout: $count buffers added"
}

# Give timed SRAM inputs hold margin for the routed wires
# Every input of each SRAM of the master, other than its clocks, whose estimated hold slack at
# either corner is under the margin gets one delay cell in front of its pin, as long as its setup
# slack is at least 1.5 ns. Up to the given number of passes, each with legalization; returns the
# number of delay cells added.
proc rof_sram_hold_margin {master margin passes} {
  set total 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set added 0
    foreach sram [get_cells -hierarchical -filter "ref_name==$master"] {
      foreach pin [get_pins -quiet [get_full_name $sram]/* -filter "direction==input"] {
        if {[string match *_CLK [get_name $pin]]} {
          continue
        }
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {![string is double -strict $hold] || $hold >= $margin || $setup < 1.5} {
          continue
        }
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $pin] -load_pins $pin \
          -buffer_name sram_margin_$total -net_name sram_margin_$total
        incr total
        incr added
      }
    }
    puts "Clock tree repair: pass $pass, $added delay cells for SRAM hold margin $margin ns"
    detailed_placement
    estimate_parasitics -placement
    if {$added == 0} {
      break
    }
  }
  return $total
}

# Report the estimated setup and hold slack at the slow and fast corners
proc rof_report_corner_slack {} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach {name value} [list "setup WNS" [sta::worst_slack_scene $scene max] \
                               "TNS" [sta::total_negative_slack_scene_cmd $scene max] \
                               "hold WNS" [sta::worst_slack_scene $scene min] \
                               "TNS" [sta::total_negative_slack_scene_cmd $scene min]] {
      lappend figures "$name [format %.3f [sta::time_sta_ui $value]] ns"
    }
    puts "Clock tree repair: $corner corner, [join $figures {, }]"
  }
}
