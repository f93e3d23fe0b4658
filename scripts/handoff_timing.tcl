# Hand-off timing views and constraints

set level $::env(ROF_LEVEL)
set corner $::env(ROF_CORNER)
set output $::env(ROF_OUTPUT)

# Load the hand-off netlist at one corner with its parasitics
# The parasitics are read again after the constraints, since a load set after them is timed
# wrongly until then. The port budgets measure the mean clock arrival at reading, with the wires.
foreach lef [split $::env(ROF_LEFS)] {
  read_lef $lef
}
foreach lib [split $::env(ROF_LIBS)] {
  read_liberty $lib
}
foreach lib [split $::env(ROF_EARLY_LIBS)] {
  read_liberty -min $lib
}
read_verilog $::env(ROF_NETLIST)
link_design $level
read_spef $::env(ROF_SPEF)
set ::clock_tree_built 1
foreach sdc [split $::env(ROF_SDC)] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(ROF_SPEF)
puts "Hand-off: $level at the $corner corner, [llength [get_cells *]] cells, constraints\
 [join [lmap sdc [split $::env(ROF_SDC)] {file tail $sdc}] {, }]"

# Report the mean clock arrival that the port budgets count from
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  puts [format "Hand-off: %s mean arrival at the registers %.3f ns" $clock [mean_clock_arrival $clock]]
}

# Write the slew that the constraints' driving cell gives at each input
# The timing view holds each input's setup and hold for one slew, and is written without the
# driving cell, which write_timing_model would count into every arc. It is written at these
# slews instead (set_input_transition), so that its arcs hold for the driver that the port
# budgets assume. At scan_in[1] of the top, whose first buffer drives 251 fF, an ideal edge
# made the view 25 ps optimistic at the slow corner.
if {$::env(ROF_WRITE) eq "slews"} {
  set clock_ports [concat {*}[lmap clock [all_clocks] {lmap source [get_property $clock sources] {get_full_name $source}}]]
  set channel [open $output w]
  puts $channel "# Input slews of $level at the $corner corner from the driving cell of [file tail [lindex [split $::env(ROF_SDC)] 0]]"
  puts $channel "# Written by scripts/handoff_timing.tcl for the timing views"
  set count 0
  foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
    if {$port in $clock_ports} {
      continue
    }
    foreach transition {rise fall} {
      set slew [get_property [get_ports $port] slew_max_$transition]
      if {![string is double -strict $slew]} {
        puts "Hand-off: FAIL, no $transition slew at input $port"
        exit 1
      }
      puts $channel [format "set_input_transition -%s %.5f \[get_ports {%s}\]" $transition $slew $port]
    }
    incr count
  }
  close $channel
  puts "Hand-off: input slews of $count inputs in [file tail $output]"
  exit 0
}

# Write the timing view with the footprint of the abstract as its area
# write_timing_model gives the sum of the cell areas instead.
if {$::env(ROF_WRITE) eq "liberty"} {
  set channel [open $::env(ROF_ABSTRACT) r]
  set abstract [read $channel]
  close $channel
  if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $abstract -> width height]} {
    puts "Hand-off: FAIL, no SIZE in $::env(ROF_ABSTRACT)"
    exit 1
  }
  write_timing_model -library_name ${level}_$corner -cell_name $level $output
  set channel [open $output r]
  set text [read $channel]
  close $channel
  set area [format %.3f [expr {$width * $height}]]
  if {[regsub {(cell \("?[A-Za-z_0-9]+"?\) \{\s*\n\s*area\s*:\s*)[0-9.]+} $text "\\1$area" text] != 1} {
    puts "Hand-off: FAIL, no cell area found in [file tail $output]"
    exit 1
  }
  set channel [open $output w]
  puts -nonewline $channel $text
  close $channel
  puts "Hand-off: Liberty [file tail $output], area $area um2 ($width x $height um)"

  # Write the early view beside it, for min analysis
  source [file join [file dirname [info script]] handoff_early.tcl]
  set early [file rootname $output]_early.lib
  set applied [rof_write_early_view $output $early ${level}_${corner}_early]
  set largest {0.0 -}
  set unbounded {}
  foreach arc $applied {
    lassign $arc pin related type rise fall
    foreach shift [list $rise $fall] {
      if {$shift eq "-"} {
        lappend unbounded "$related to $pin"
      } elseif {$shift > [lindex $largest 0]} {
        set largest [list $shift "$related to $pin"]
      }
    }
  }
  puts [format "Hand-off: early Liberty %s, %d output arcs, largest shift %.3f ns (%s)" \
    [file tail $early] [llength $applied] {*}$largest]
  foreach arc [lsort -unique $unbounded] {
    puts "Hand-off: early Liberty keeps the late table of $arc, which has no shortest path (bounded by set_max_delay alone)"
  }
  exit 0
}

# Write the constraints as read, under a title that names their sources
set written $output.written
write_sdc -no_timestamp $written
set channel [open $written r]
set text [read $channel]
close $channel
file delete $written
set channel [open $output w]
puts $channel "# $level constraints, mode $::env(ROF_MODE), as read on the final layout"
puts $channel "# Written by scripts/handoff_timing.tcl from"
foreach sdc [split $::env(ROF_SDC)] {
  puts $channel "#   [file join constraints $level [file tail $sdc]]"
}
puts $channel "# whose comments give the reason for every exception. The port budgets refer to register"
puts $channel "# clock pins of the netlist (-reference_pin)."
puts -nonewline $channel $text
close $channel
puts "Hand-off: constraints [file tail $output]"
