# Clock sink balancing

# Read the late arrival of the rising edge at every sink of a clock
# A sink is the clock pin of a flop or an SRAM. The tree's dummy loads are no sinks.
proc rof_sink_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[lsearch -exact [get_name [get_property $pin clocks]] $clock] < 0} {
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
# The trees below separate taps differ in depth, and the H-tree leaves some sinks one buffer
# short or on a short leaf wire. Each pass puts one buffer in front of the sinks of each net
# that arrive more than the goal ahead of the clock's latest sink.
proc rof_balance_clock {clock goal passes cell} {
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -placement
    set arrivals [rof_sink_arrivals $clock]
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
