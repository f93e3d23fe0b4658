# Partition clock trunks

source $::env(ROF_ROOT)/flow/lib/macros.tcl

# Find the SRAM column, stacked from the south in name order
set block [ord::get_db_block]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {round($::env(ROF_MACRO_HALO_UM) * $scale)}]
set srams [rof_macros RM_IHPSG13_2P_512x32_c2_bm_bist 4]
set column_x [expr {[[[lindex $srams 0] getBBox] xMax] + $halo}]
set south_y [[[lindex $srams 0] getBBox] yMin]
set north_y [[[lindex $srams end] getBBox] yMax]
set trunk_x [expr {$column_x + round(20 * $scale)}]
set channels {}
foreach {lower upper} $srams {
  lappend channels [list [[$lower getBBox] yMax] [[$upper getBBox] yMin]]
}

# Name the region of a sink
# SRAM clock pins lie on the SRAM's edge and count to the channel that they face.
proc rof_clock_region {x y} {
  upvar 1 column_x column_x south_y south_y north_y north_y channels channels halo halo
  if {$y >= $north_y} {
    return north
  }
  if {$y < $south_y} {
    return south
  }
  if {$x >= $column_x} {
    return column
  }
  set index 0
  foreach channel $channels {
    lassign $channel bottom top
    if {$y >= $bottom - $halo && $y < $top + $halo} {
      return channel$index
    }
    incr index
  }
  return column
}

# Place a buffer, drive it from a net and give its output a new net
# The net takes the buffer's name with a suffix, since a net named like an instance makes
# the parasitic reader take the net's internal nodes for pins of the instance.
proc rof_clock_buffer {name x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

set tap_nets {}
foreach clock {core_clk bc_clk} {
  set port_net [[$block findBTerm $clock] getNet]

  # Sort the sinks by region
  set sinks {}
  foreach pin [$port_net getITerms] {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend sinks [rof_clock_region $x $y] [list $pin $x $y]
  }

  # Build the trunk from the pin down the column
  # The SRAMs block Metal2 to Metal4, so no clock wire may cross them upright, and the tree
  # builder's own H-tree does. The root stands below the pin and drives the north region's tap.
  # A trunk buffer stands at the north end of the logic column, one beside each channel's east
  # end and one beside the south region, each driving its region's tap and the next trunk
  # buffer. The tree builder then grows one tree below each tap.
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set core [$block getCoreArea]
  set root [rof_clock_buffer clktrunk_${clock}_root $pin_x [expr {[$core yMax] - round(10 * $scale)}] $port_net]
  set stops [list column $north_y]
  for {set index [expr {[llength $channels] - 1}]} {$index >= 0} {incr index -1} {
    lassign [lindex $channels $index] bottom top
    lappend stops channel$index [expr {($bottom + $top) / 2}]
  }
  lappend stops south [expr {([$core yMin] + $south_y) / 2}]

  # Detach every sink from the pin
  dict for {region members} $sinks {
    foreach member $members {
      [lindex $member 0] disconnect
    }
  }

  # Hang each region on its tap
  set feed $root
  foreach {region y} [concat [list north {}] $stops] {
    if {$region ne "north"} {
      set feed [rof_clock_buffer clktrunk_${clock}_$region $trunk_x $y $feed]
    }
    if {![dict exists $sinks $region]} {
      continue
    }
    set members [dict get $sinks $region]
    if {[string match channel* $region]} {
      set tap_x $trunk_x
      set tap_y $y
    } else {
      set sum_x 0
      set sum_y 0
      foreach member $members {
        incr sum_x [lindex $member 1]
        incr sum_y [lindex $member 2]
      }
      set tap_x [expr {$sum_x / [llength $members]}]
      set tap_y [expr {$sum_y / [llength $members]}]
    }
    set tap [rof_clock_buffer clktap_${clock}_$region $tap_x $tap_y $feed]
    foreach member $members {
      [lindex $member 0] connect $tap
    }
    lappend tap_nets [$tap getName]
    puts [format "Clock trunk: %s %s tap at %.1f %.1f with %d sinks" $clock $region \
      [expr {$tap_x / double($scale)}] [expr {$tap_y / double($scale)}] [llength $members]]
  }
}

# Legalize the trunk and grow the trees below the taps only
# The flow's clock_tree_synthesis takes the nets set here, as -clk_nets would give them.
detailed_placement
global_connect
cts::set_clock_nets $tap_nets
