# Early timing view: the Liberty view with the output arcs of the shortest paths
#
# A Liberty arc holds one delay table, and write_timing_model fills it from the longest path
# from the related pin to the output. Where an output has paths of different lengths, such as
# hreadyout, whose paths from hclk run through the reset synchronizer and through the AHB slave's
# reset-level flops (1.80 and 2.38 ns at the slow corner in release 1.0), the view gives hold too
# optimistic by the difference. The early view is
# a copy in which each output arc's delay tables are lowered by the difference between the
# longest and the shortest path through that arc, at the corner of the view, measured in this
# session for the output's rising and falling transition alike. Constraint arcs (setup and hold
# of the inputs) and clock tree arcs already hold their early and late figures and are copied
# unchanged. The integrator reads the early view for min analysis (read_liberty -min) and the
# view itself for max analysis (read_liberty -max).

# Find the end of the group whose opening brace is at index open
proc rof_group_end {text open} {
  set depth 0
  set length [string length $text]
  for {set i $open} {$i < $length} {incr i} {
    switch -- [string index $text $i] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return $i
        }
      }
    }
  }
  error "no closing brace for the group at $open"
}

# Arrival at an output port of the longest or shortest path from a start, for one transition
# Returns an empty string when no path is found.
proc rof_port_arrival {from_args port transition path_delay} {
  set paths [find_timing_paths {*}$from_args -${transition}_to [get_ports $port] -path_delay $path_delay]
  if {![llength $paths]} {
    return ""
  }
  set points [get_property [lindex $paths 0] points]
  return [get_property [lindex $points end] arrival]
}

# Lower every value of the named delay tables in a timing group by shift
proc rof_shift_tables {group table shift} {
  set result ""
  set start 0
  set pattern [format {\m%s\s*\([^)]*\)\s*\x7b} $table]
  while {[regexp -indices -start $start $pattern $group match]} {
    set close [rof_group_end $group [lindex $match 1]]
    set body [string range $group [lindex $match 1] $close]
    if {![regexp -indices {values\s*\(([^;]*)\)\s*;} $body all values]} {
      error "no values in a $table table"
    }
    set numbers [string range $body [lindex $values 0] [lindex $values 1]]
    set shifted ""
    set at 0
    foreach number [regexp -all -inline -indices {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $numbers] {
      append shifted [string range $numbers $at [expr {[lindex $number 0] - 1}]]
      append shifted [format %.5f [expr {[string range $numbers {*}$number] - $shift}]]
      set at [expr {[lindex $number 1] + 1}]
    }
    append shifted [string range $numbers $at end]
    set body [string replace $body [lindex $values 0] [lindex $values 1] $shifted]
    append result [string range $group $start [expr {[lindex $match 1] - 1}]] $body
    set start [expr {$close + 1}]
  }
  append result [string range $group $start end]
  return $result
}

# Write the early view of a Liberty view written in this session
# Returns the list of {pin related_pin type rise_shift fall_shift} that were applied, where a
# shift is "-" when no shortest path was found (a path that only set_max_delay bounds).
proc rof_write_early_view {late early library} {
  set channel [open $late r]
  set text [read $channel]
  close $channel
  if {[regsub {^library \(([A-Za-z_0-9]+)\)} $text "library ($library)" text] != 1} {
    error "no library name in [file tail $late]"
  }

  # Clocks by the port that they are defined on
  set port_clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict lappend port_clocks [get_full_name $source] $clock
    }
  }

  set applied {}
  set result ""
  set start 0
  while {[regexp -indices -start $start {\mpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $text match name]} {
    set pin [string range $text {*}$name]
    set close [rof_group_end $text [lindex $match 1]]
    set body [string range $text [lindex $match 1] $close]
    append result [string range $text $start [expr {[lindex $match 1] - 1}]]
    set start [expr {$close + 1}]
    if {![regexp {direction\s*:\s*output\s*;} $body]} {
      append result $body
      continue
    }

    # Shift each delay arc of the output
    set new ""
    set from 0
    while {[regexp -indices -start $from {\mtiming\s*\(\s*\)\s*\{} $body timing]} {
      set end [rof_group_end $body [lindex $timing 1]]
      set group [string range $body [lindex $timing 1] $end]
      append new [string range $body $from [expr {[lindex $timing 1] - 1}]]
      set from [expr {$end + 1}]
      if {![regexp {related_pin\s*:\s*"?([^";]+)"?\s*;} $group -> related]
          || ![regexp {timing_type\s*:\s*([a-z_]+)\s*;} $group -> type]} {
        error "a timing group of $pin has no related pin or type"
      }
      switch -- $type {
        rising_edge - falling_edge {
          set edge [expr {$type eq "rising_edge" ? "-rise_from" : "-fall_from"}]
          if {![dict exists $port_clocks $related]} {
            error "no clock on $related, the related pin of $pin"
          }
          set starts [list $edge [dict get $port_clocks $related]]
        }
        combinational {
          set starts [list -from [get_ports $related]]
        }
        default {
          error "timing type $type of output $pin is not handled"
        }
      }
      set shifts {}
      foreach transition {rise fall} {
        set late_arrival [rof_port_arrival $starts $pin $transition max]
        set early_arrival [rof_port_arrival $starts $pin $transition min]
        if {$late_arrival eq "" || $early_arrival eq ""} {
          lappend shifts -
          continue
        }
        set shift [expr {max(0.0, $late_arrival - $early_arrival)}]
        lappend shifts [format %.5f $shift]
        set group [rof_shift_tables $group cell_$transition $shift]
      }
      lappend applied [list $pin $related $type {*}$shifts]
      append new $group
    }
    append new [string range $body $from end]
    append result $new
  }
  append result [string range $text $start end]

  set channel [open $early w]
  puts -nonewline $channel $result
  close $channel
  return $applied
}
