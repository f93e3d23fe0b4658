# Clock trunk and latency procedures

source [file join [file dirname [info script]] clock_balance.tcl]

# Place a buffer at x, y (database units), drive it from a net and give its output a new net
# The net takes the buffer's name with a suffix, since a net named like an instance makes the
# parasitic reader take the net's internal nodes for pins of the instance.
proc rof_trunk_buffer {name cell x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# Return the point at a distance along a path of points, in database units
proc rof_path_point {points distance} {
  set left $distance
  foreach {x1 y1} [lrange $points 0 end-2] {x2 y2} [lrange $points 2 end] {
    if {$x2 eq ""} {
      break
    }
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$left <= $length && $length > 0} {
      set share [expr {double($left) / $length}]
      return [list [expr {$x1 + ($x2 - $x1) * $share}] [expr {$y1 + ($y2 - $y1) * $share}]]
    }
    set left [expr {$left - $length}]
  }
  return [lrange $points end-1 end]
}

# Return the length of a path of points
proc rof_path_length {points} {
  set total 0
  foreach {x1 y1} [lrange $points 0 end-2] {x2 y2} [lrange $points 2 end] {
    if {$x2 eq ""} {
      break
    }
    set total [expr {$total + abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  return $total
}

# Return the late arrival of the rising clock edge at a pin, or an empty string
proc rof_pin_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

# Return the mean late arrival at the register and SRAM clock pins of a clock, leaving out the
# pins of instances of the excluded masters
proc rof_mean_sink_arrival {clock excluded} {
  set sum 0.0
  set count 0
  dict for {name value} [rof_sink_arrivals $clock $excluded] {
    if {$value ne ""} {
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}
