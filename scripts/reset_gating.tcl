# Reset trees and partition clock gates of rof_top

set corner $::env(ROF_CORNER)
set run reset_gating_$corner
set label "Reset and gating $corner"
source [file join [file dirname [info script]] flat_load.tcl]

# Update the timing
# The crossings are bounded by set_max_delay, so the timer finds no common period between the
# asynchronous clocks and says so.
set common_period {^Warning 1010: No common period was found between clocks \S+ and \S+\.$}
quietly "the timing update" { sta::worst_slack_cmd max } [list $common_period]

# Find timing paths, where the timer's note on the clocks without a common period is expected
proc paths {step script} {
  global common_period
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  set lines [lsearch -all -inline -not -regexp [split [string trim $text] \n] "$common_period|^\$"]
  if {$status} {
    fail "$step stopped: $result"
    return {}
  }
  if {[llength $lines]} {
    fail "$step printed [llength $lines] unexpected lines, first: [lindex $lines 0]"
  }
  return $result
}

# Write a slack in ns, or none
proc figure {value} {
  if {$value eq ""} {
    return none
  }
  return [format %.3f $value]
}

# Read the late arrival of the rising edge at a pin, in ns
proc late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Find a pin of a cell by its name on the cell
# Generate names hold brackets, which a pattern would read as a character class.
proc pin_of {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  return ""
}

# Find the worst path of one check role among paths from or to some pins
# Returns {slack endpoint count}, with an empty slack when no path of that role is found.
proc worst_of {role side direction pins} {
  set ends [paths "the $role paths $direction [get_full_name [lindex $pins 0]]" {
    find_timing_paths -path_delay $side -$direction $pins -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -sort_by_slack
  }]
  set slack ""
  set endpoint ""
  set count 0
  foreach end $ends {
    if {[$end check_role] ne $role} {
      continue
    }
    incr count
    set value [get_property $end slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
      set endpoint [get_full_name [get_property $end endpoint]]
    }
  }
  return [list $slack $endpoint $count]
}

# Find the reset synchronizers
# Each rof_reset_sync starts one reset domain from its second stage. The top has four, and each
# partition synchronizes its bc and core reset again.
set domains {}
set stages {}
foreach cell [get_cells -hierarchical *reset_sync/*_stage*] {
  set name [get_full_name $cell]
  if {[regexp {^(.*reset_sync)/(first|second)_stage} $name -> sync stage] && [pin_of $cell CLK] ne ""} {
    dict lappend stages $sync $cell
    if {$stage eq "second"} {
      dict set domains $sync [pin_of $cell Q]
    }
  }
}
set expected {}
foreach sync {u_bc_reset_sync u_core_reset_sync u_link_reset_sync u_hreset_sync} {
  lappend expected u_clock_reset/$sync
}
foreach partition $partitions {
  lappend expected $partition/u_bc_reset_sync $partition/u_core_reset_sync
}
foreach sync $expected {
  if {![dict exists $domains $sync]} {
    fail "no second stage found for $sync"
  }
}
puts "$label: [dict size $domains] reset synchronizers, [llength $expected] expected"

# Measure recovery and removal of each domain, and at the entry of each partition's synchronizers
set rows {}
foreach sync [lsort [dict keys $domains]] {
  set clock [get_name [lindex [get_property [pin_of [[dict get $domains $sync] instance] CLK] clocks] 0]]
  lassign [worst_of recovery max from [dict get $domains $sync]] recovery recovery_end endpoints
  lassign [worst_of removal min from [dict get $domains $sync]] removal removal_end
  lappend rows [list "tree of $sync" $clock $endpoints $recovery $removal $recovery_end $removal_end]
  if {[string match u_part* $sync]} {
    set entry [lmap cell [dict get $stages $sync] {pin_of $cell RESET_B}]
    lassign [worst_of recovery max to $entry] recovery recovery_end endpoints
    lassign [worst_of removal min to $entry] removal removal_end
    lappend rows [list "entry of $sync" $clock $endpoints $recovery $removal $recovery_end $removal_end]
  }
}

# Judge and print the reset rows
puts "$label: recovery and removal slack (ns) of each reset domain"
puts [format "  %-44s %-8s %9s %9s %9s" domain clock endpoints recovery removal]
foreach row $rows {
  lassign $row name clock endpoints recovery removal recovery_end removal_end
  puts [format "  %-44s %-8s %9d %9s %9s" $name $clock $endpoints [figure $recovery] [figure $removal]]
  foreach {check value end} [list recovery $recovery $recovery_end removal $removal $removal_end] {
    if {$value eq ""} {
      fail "$name has no $check path"
    } elseif {$value < 0} {
      fail [format "%s %s slack %.3f ns at %s" $name $check $value $end]
    }
  }
}

# Find the partition clock gates
set gates {}
foreach cell [get_cells -hierarchical *u_gate/u_cell] {
  if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
    dict set gates [get_full_name $cell] $cell
  }
}
if {[dict size $gates] != 8} {
  fail "[dict size $gates] partition clock gates found, not 8"
}

# Measure each gate's enable and the clock at its enable flop
puts "$label: enable slack (ns) of each partition clock gate, and the clock's late arrival (ns)"
puts [format "  %-40s %-8s %7s %7s %9s %9s  %s" gate clock setup hold "at flop" "at gate" "enable flop"]
foreach name [lsort [dict keys $gates]] {
  set gate [dict get $gates $name]
  set enable [pin_of $gate GATE]
  set clock [get_name [lindex [get_property [pin_of $gate CLK] clocks] 0]]
  set row {}
  set flop ""
  foreach {role side} {setup max hold min} {
    set ends [paths "the $role path to $name" {
      find_timing_paths -path_delay $side -to $enable -group_path_count 1 -endpoint_path_count 1
    }]
    set end [lindex $ends 0]
    if {$end eq "" || [$end check_role] ne $role} {
      fail "$name has no $role path to its enable"
      lappend row ""
      continue
    }
    lappend row [get_property $end slack]
    set start [get_property $end startpoint]
    set flop [$start instance]
  }
  lassign $row setup hold
  set at_flop [expr {$flop eq "" ? "" : [late_arrival [pin_of $flop CLK]]}]
  set at_gate [late_arrival [pin_of $gate CLK]]
  puts [format "  %-40s %-8s %7s %7s %9s %9s  %s" $name $clock [figure $setup] [figure $hold] \
    [figure $at_flop] [figure $at_gate] [expr {$flop eq "" ? "none" : [get_full_name $flop]}]]
  foreach check {setup hold} value [list $setup $hold] {
    if {$value ne "" && $value < 0} {
      fail [format "%s enable %s slack %.3f ns" $name $check $value]
    }
  }
}
finish
