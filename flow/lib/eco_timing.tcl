# ECO timing check at one corner

# Load the database at the corner
# Each corner is timed in a session of its own. With both corners loaded, the slow corner's hold
# slack of the partition read 8 ps worse than alone and than sign-off's.
set corner $::env(ROF_CORNER)
set label $::env(ROF_ECO_LABEL)
foreach lib [split $::env(ROF_LIBS)] {
  read_liberty $lib
}
read_db $::env(ROF_STAGE_ODB)
source [file join [file dirname [info script]] eco_limits.tcl]
set output_base $::env(ROF_ECO_OUT)/${label}_$corner
puts "ECO: $label, $corner corner, [file tail $::env(ROF_STAGE_ODB)]"

# Extract the routed wires at the corner's capacitance
rof_kit_via_resistance $::env(ROF_TECH_LEF)
rof_extract_scaled $::env(ROF_RCX_RULES) $::env(ROF_CAP_SCALE) $output_base.spef

# Read the constraints after the parasitics
# The port budgets count from the mean clock arrival at the registers, which needs the wires.
set ::clock_tree_built 1
foreach sdc [split $::env(ROF_SDC)] {
  read_sdc $sdc
}

# Collect the pins over their limits less the margins
set misses {}
foreach {kind label_name margin} [list max_slew slew $::env(ROF_SLEW_MARGIN) \
                                       max_capacitance capacitance $::env(ROF_CAP_MARGIN) \
                                       max_fanout fanout 0.0] {
  set found [rof_limit_misses $kind $margin]
  foreach entry $found {
    lassign $entry pin limit value
    lappend misses [list $label_name $pin [rof_net_driver $pin] $value $limit]
  }
  set nearest ""
  if {$kind ne "max_fanout"} {
    lassign [rof_worst_pin $kind] pin limit value
    set nearest ", nearest $pin ($value of $limit)"
  }
  puts [format "ECO: %s, %s corner, %d pins over %.0f%% of their %s limit%s" $label $corner \
    [llength $found] [expr {100.0 * (1.0 - $margin)}] $label_name $nearest]
}

# Collect the nets within the margin of the antenna limits, once, at the slow corner
if {$corner eq "slow"} {
  source [file join [file dirname [info script]] antenna_margin.tcl]
  set margin $::env(ROF_ANTENNA_MARGIN)
  set nets [rof_antenna_margin_nets $margin $output_base.antennas.rpt]
  foreach net $nets {
    lappend misses [list antenna $net "" "" "$margin%"]
  }
  puts [format "ECO: %s, %s corner, %d nets within %s%% of their antenna limits" $label $corner [llength $nets] $margin]
}

# Collect the failing setup and hold endpoints
foreach {side name} {max setup min hold} {
  set failing 0
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -slack_max 0.0] {
    set slack [get_property $path_end slack]
    if {$slack < 0.0} {
      lappend misses [list $name [get_full_name [get_property $path_end endpoint]] "" $slack 0.0]
      incr failing
    }
  }
  puts [format "ECO: %s, %s corner, %s WNS %.3f ns, %d endpoints failing" $label $corner $name \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] $failing]
}

# Write the misses
set handle [open $output_base.tsv w]
foreach miss $misses {
  puts $handle [join $miss "\t"]
  lassign $miss kind pin driver value limit
  puts "ECO: $label, $corner corner, $kind miss at $pin ($value against $limit, driver [expr {$driver eq {} ? {none} : $driver}])"
}
puts $handle "end\t[llength $misses]"
close $handle
if {$::env(ROF_ECO_STRICT) && [llength $misses] > 0} {
  puts "ECO: FAIL, $label, $corner corner, [llength $misses] misses remain"
  exit 1
}
puts "ECO: $label, $corner corner, [llength $misses] misses"
