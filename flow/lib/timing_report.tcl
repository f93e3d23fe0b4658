# Placed timing report

# Load the database at the slow corner
set libs [split $::env(ROF_SLOW_LIBS)]
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(ROF_STAGE_ODB)
read_sdc $::env(ROF_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
puts "Timing: [file tail $::env(ROF_STAGE_ODB)] against [file tail $::env(ROF_SDC)], slow corner, placement parasitics"

# Count the cells between a path's start and end
proc rof_logic_depth {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst ne "NULL" && [lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return [expr {max([llength $cells] - 2, 0)}]
}

proc rof_clock_names {} {
  set names {}
  foreach clock [all_clocks] {
    lappend names [get_name $clock]
  }
  return $names
}

# Summarize setup slack by capturing clock
puts [format "%-10s %10s %12s %10s" clock "WNS (ns)" "TNS (ns)" failing]
foreach clock [lsort [rof_clock_names]] {
  set wns 0.0
  foreach path_end [find_timing_paths -path_group $clock -path_delay max -group_path_count 1] {
    set wns [get_property $path_end slack]
  }
  set tns 0.0
  set failing 0
  foreach path_end [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0.0] {
    set tns [expr {$tns + [get_property $path_end slack]}]
    incr failing
  }
  puts [format "%-10s %10.3f %12.3f %10d" $clock $wns $tns $failing]
}

# List the worst paths of each clock
set count [expr {[info exists ::env(ROF_PATHS)] ? $::env(ROF_PATHS) : 5}]
foreach clock [lsort [rof_clock_names]] {
  puts "\nWorst setup paths to $clock"
  puts [format "%8s %6s  %s" "slack" "depth" "start -> end"]
  foreach path_end [find_timing_paths -path_group $clock -path_delay max -group_path_count $count \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    puts [format "%8.3f %6d  %s -> %s" [get_property $path_end slack] [rof_logic_depth $path_end] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}
