# Partition ECO on the final database

# Read the misses of both corners
# Each list comes from flow/lib/eco_timing.tcl and ends with a count of its lines, so that a
# missing or cut list stops the ECO.
set output $::env(ROF_ECO_OUT)
set misses {}
foreach corner {slow fast} {
  set path $output/before_$corner.tsv
  if {![file exists $path]} {
    puts "ECO: FAIL, no list of misses at the $corner corner ($path)"
    exit 1
  }
  set handle [open $path]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  lassign [split [lindex $lines end] "\t"] mark count
  if {$mark ne "end" || $count != [llength $lines] - 1} {
    puts "ECO: FAIL, the list of misses at the $corner corner is incomplete"
    exit 1
  }
  foreach line [lrange $lines 0 end-1] {
    lappend misses [list $corner {*}[split $line "\t"]]
  }
}
puts "ECO: [llength $misses] misses read from both corners"

# Write the database unchanged when nothing misses
if {[llength $misses] == 0} {
  file copy -force $::env(ROF_STAGE_ODB) $output/6_1_fill.odb
  puts "ECO: 0 changes, [file tail $::env(ROF_STAGE_ODB)] written unchanged as 6_1_fill.odb"
  exit 0
}

# Load the database at both corners with the extracted wires
# Repair sees both corners at once, so that a fix at one corner is timed at the other. The
# judgement before and after stays one corner a session.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [split $::env(ROF_[string toupper $corner]_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ROF_STAGE_ODB)
foreach corner {slow fast} {
  read_spef -corner $corner $output/before_$corner.spef
}
set ::clock_tree_built 1
foreach sdc [split $::env(ROF_SDC)] {
  read_sdc $sdc
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source $::env(ROF_ROOT)/flow/lib/eco_limits.tcl
source $::env(ROF_ROOT)/flow/rof_partition/setup.tcl
set barred [split $::env(ROF_DONT_USE)]
set_dont_use $barred
set block [ord::get_db_block]
set slew_margin $::env(ROF_SLEW_MARGIN)
set cap_margin $::env(ROF_CAP_MARGIN)

# Note every cell's master
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Resize the drivers of pins over their slew or capacitance limit
# Each driver steps up its family until no pin that it drives is over the limits less the margins
# at either corner. The larger input load can push the driver's own inputs over, so the whole
# design is checked again after each pass.
set reasons {}
set limit_misses [lmap miss $misses {
  lassign $miss corner kind pin driver
  if {$kind ni {slew capacitance}} continue
  list $corner $kind $pin $driver
}]
for {set pass 1} {$pass <= 3 && [llength $limit_misses] > 0} {incr pass} {
  set drivers {}
  foreach miss $limit_misses {
    lassign $miss corner kind pin driver
    dict lappend drivers $driver "$kind at $pin ($corner)"
  }
  dict for {driver found} $drivers {
    # The database escapes the brackets of a bus-like instance name that the timer gives bare
    set inst [expr {[string match port:* $driver] || $driver eq "" ? "NULL" : [$block findInst [string map {[ \\[ ] \\]} $driver]]}]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
      puts "ECO: pass $pass, [expr {$driver eq {} ? {no driver} : $driver}] cannot be resized, [lindex $found 0]"
      continue
    }
    set nets {}
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend nets [get_nets [[$pin getNet] getName]]
      }
    }
    set start [[$inst getMaster] getName]
    foreach master [rof_larger_masters $inst $barred] {
      $inst swapMaster $master
      set over [llength [lsearch -all -exact -index 3 [rof_design_misses {slow fast} $slew_margin $cap_margin] $driver]]
      if {$over == 0} {
        break
      }
    }
    set worst {}
    foreach net $nets {
      foreach scene {slow fast} {
        lassign [rof_worst_pin max_slew -net $net -scenes $scene] pin limit value
        if {$pin ne "" && $limit > 0.0 && ($worst eq "" || $value / $limit > [lindex $worst 0])} {
          set worst [list [expr {$value / $limit}] $pin $value $limit $scene]
        }
      }
    }
    set final [[$inst getMaster] getName]
    if {$final eq $start} {
      puts "ECO: pass $pass, $driver ($start) has no larger size, [lindex $found 0]"
      continue
    }
    dict lappend reasons $driver {*}$found
    set figure ""
    if {$worst ne ""} {
      lassign $worst ratio pin value limit scene
      set figure [format ", slew on its nets now at most %.3f of %.3f ns (%s, %s)" $value $limit $pin $scene]
    }
    puts "ECO: pass $pass, $driver from $start to $final[expr {$over ? ", still over" : ""}]$figure"
    puts "ECO: pass $pass, $driver was chosen for [join [lsort -unique $found] {, }]"
  }

  # Check every pin again at both corners
  set limit_misses [rof_design_misses {slow fast} $slew_margin $cap_margin]
  puts "ECO: pass $pass, [llength $limit_misses] slew and capacitance misses left"
}

# Repair setup and hold with the resizer
# Pin swaps and buffer removal are left out, because they rewire cells whose master stays the same
# and which the reroute below would not see. Plain buffers are barred for hold, so that each hold
# fix is one delay cell.
set kinds [lsort -unique [lmap miss $misses {lindex $miss 1}]]
if {"setup" in $kinds} {
  puts "ECO: repairing setup"
  repair_timing -setup -setup_margin 0.0 -skip_pin_swap -skip_buffer_removal
}
if {"hold" in $kinds} {
  puts "ECO: repairing hold with a margin of $::env(ROF_HOLD_MARGIN) ns"
  set buffers [get_lib_cells -quiet {*/sg13g2_buf_*}]
  set_dont_use $buffers
  repair_timing -hold -hold_margin $::env(ROF_HOLD_MARGIN) -setup_margin 0.0 -skip_pin_swap -skip_buffer_removal
  unset_dont_use $buffers
}
if {"fanout" in $kinds} {
  puts "ECO: fanout misses are not repaired here, the after check will report them"
}

# Collect the added and resized cells
set changed {}
set after {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set after $name 1
  if {![dict exists $before $name] || [dict get $before $name] ne $master} {
    lappend changed $inst
  }
}
dict for {name master} $before {
  if {![dict exists $after $name]} {
    utl::error FLW 984 "ECO: $name ($master) was removed"
  }
}

# Write the database unchanged when no cell could change and no antenna is near its limit
set antenna_misses [llength [lsearch -all -index 1 $misses antenna]]
if {[llength $changed] == 0 && $antenna_misses == 0} {
  file copy -force $::env(ROF_STAGE_ODB) $output/6_1_fill.odb
  puts "ECO: 0 changes, [file tail $::env(ROF_STAGE_ODB)] written unchanged as 6_1_fill.odb, misses remain"
  exit 0
}

# Legalize and route the changed cells
set route_args [list -output_drc $output/eco_drc.rpt -verbose 1]
if {[llength $changed] > 0} {
  # Hold the unchanged cells while the changed ones are legalized
  set moving {}
  foreach inst $changed {
    dict set moving [$inst getName] 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Remove the wires of every net on a changed cell
  set nets {}
  foreach inst $changed {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend nets $net
      }
    }
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set names [lmap net [lrange $nets 0 9] {$net getName}]
  puts "ECO: wires removed from [llength $nets] nets ([join $names {, }][expr {[llength $nets] > 10 ? ", ..." : ""}])"

  # Route the changed nets
  global_route -end_incremental
  detailed_route {*}$route_args
} else {
  global_route -end_incremental
}

# Repair every antenna within the margin and route again
source $::env(ROF_ROOT)/flow/lib/antenna_margin.tcl
rof_antenna_margin $::env(ROF_ANTENNA_MARGIN) $route_args $output/eco_antennas.rpt
set antennas [check_antennas -report_file $output/eco_antennas_limit.rpt]
puts "ECO: $antennas antenna nets at the kit's limits"
set violations [detailed_route_num_drvs]

# Fill and join the supplies
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
write_db $output/6_1_fill.odb

# Report the changes
puts [format "%-48s %-22s %-22s %s" instance before after reason]
foreach inst $changed {
  set name [$inst getName]
  set reason [expr {[dict exists $reasons $name] ? [lindex [dict get $reasons $name] 0] : "setup or hold repair"}]
  puts [format "%-48s %-22s %-22s %s" $name [expr {[dict exists $before $name] ? [dict get $before $name] : "(added)"}] \
    [[$inst getMaster] getName] $reason]
}
puts "ECO: [llength $changed] cells changed, $violations router violations, $antennas antenna nets"
if {$violations > 0 || $antennas > 0} {
  puts "ECO: FAIL, the routed ECO is not clean"
  exit 1
}
