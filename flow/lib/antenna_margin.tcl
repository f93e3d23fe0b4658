# Antenna repair with a ratio margin

# Lower every antenna ratio limit of the technology by a factor, and return the limits as they were
proc rof_lower_antenna_limits {factor} {
  set saved {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {![$layer hasDefaultAntennaRule]} {
      continue
    }
    set rule [$layer getDefaultAntennaRule]
    lappend saved [list $rule [$rule getPAR] [$rule getCAR]]
    if {[$rule getPAR] > 0} {
      $rule setPAR [expr {[$rule getPAR] * $factor}]
    }
    if {[$rule getCAR] > 0} {
      $rule setCAR [expr {[$rule getCAR] * $factor}]
    }
  }
  return $saved
}

# Set the antenna limits back as they were
proc rof_restore_antenna_limits {saved} {
  foreach entry $saved {
    lassign $entry rule par car
    $rule setPAR $par
    $rule setCAR $car
  }
}

# Repair every net within margin percent of the antenna limits, on the detailed routes
# repair_antennas takes no ratio margin on detailed routes (-ratio_margin found nothing at 90% on
# route_04), so the technology's limits are lowered by the margin for the repair and the check, and
# set back before anything is written. The stricter deck of the sign-off command's notes read
# 200.7 where check_antennas read 199.77 on route_04, so the kit's limit alone leaves no room.
# Returns the diodes added; fails if a net is still within the margin after the rounds.
proc rof_antenna_margin {margin route_args report} {
  set factor [expr {1.0 - $margin / 100.0}]
  set before [llength [[ord::get_db_block] getInsts]]

  set saved [rof_lower_antenna_limits $factor]
  set status [catch {
    for {set round 1} {$round <= 3} {incr round} {
      set nets [check_antennas -report_file $report]
      puts "Antenna margin: round $round, $nets nets within $margin% of the limits"
      if {$nets == 0} {
        break
      }
      repair_antennas
      detailed_route {*}$route_args
    }
    set left [check_antennas -report_file $report]
  } message]
  rof_restore_antenna_limits $saved
  if {$status} {
    error $message
  }

  set added [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
  puts "Antenna margin: $added diodes added, $left nets left within $margin% of the limits"
  if {$left > 0} {
    utl::error FLW 961 "Antenna margin: $left nets still within $margin% of the limits, see $report"
  }
  return $added
}

# List the nets within margin percent of the antenna limits, without changing anything
proc rof_antenna_margin_nets {margin report} {
  set saved [rof_lower_antenna_limits [expr {1.0 - $margin / 100.0}]]
  set status [catch {check_antennas -report_file $report} count]
  rof_restore_antenna_limits $saved
  if {$status} {
    error $count
  }
  set nets {}
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      lappend nets $net
    }
  }
  close $handle
  if {[llength $nets] != $count} {
    error "Antenna margin: $count nets counted but [llength $nets] named in $report"
  }
  return $nets
}
