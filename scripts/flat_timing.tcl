# Flat timing of rof_top

set mode $::env(ROF_MODE)
set corner $::env(ROF_CORNER)
set run ${mode}_$corner
set label "Flat timing $mode $corner"
source [file join [file dirname [info script]] flat_load.tcl]

# Time the design
# The four clocks are asynchronous and their crossings are bounded by set_max_delay, so the
# timer finds no common period between them and says so.
set common_period {^Warning 1010: No common period was found between clocks \S+ and \S+\.$}
set setup [quietly "the setup update" { sta::worst_slack_cmd max } [list $common_period]]
set hold [quietly "the hold update" { sta::worst_slack_cmd min } [list $common_period]]

# List the worst paths of each path group
set count [expr {[info exists ::env(ROF_PATHS)] ? $::env(ROF_PATHS) : 3}]
foreach {side name} {max setup min hold} {
  puts "$label: worst $name paths of each clock"
  puts [format "  %8s %-9s %-9s %-9s  %s" slack check launch capture "start -> end"]
  set ends [quietly "the $name paths" {
    find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack
  } [list $common_period]]
  foreach end $ends {
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    puts [format "  %8.3f %-9s %-9s %-9s  %s -> %s" [get_property $end slack] [$end check_role] \
      [expr {$launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "" ? "-" : [get_name $capture]}] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

# Judge and record the worst slacks
# The timer gives a huge slack when nothing is timed, which is no pass.
set row [list $mode $corner]
foreach {name value} [list setup $setup hold $hold] {
  if {![string is double -strict $value] || abs($value) > 1e-6} {
    fail "$name slack is $value s, so nothing is timed"
    lappend row -
    continue
  }
  set slack [sta::time_sta_ui $value]
  lappend row [format %.3f $slack]
  if {$slack < 0} {
    fail "$name slack [format %.3f $slack] ns"
  }
}
lappend row [expr {[llength $failures] ? "FAIL" : "PASS"}]
set channel [open $::env(ROF_TABLE) a]
puts $channel [join $row " "]
close $channel
puts "$label: worst setup slack [lindex $row 2] ns, worst hold slack [lindex $row 3] ns"
finish
