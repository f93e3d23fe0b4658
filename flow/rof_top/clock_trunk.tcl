# Top clock trunks

source $::env(ROF_ROOT)/flow/lib/clock_tree.tcl

set block [ord::get_db_block]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Find each partition clock gate, its clock and the partition pin that it drives
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set port [lindex [$clock_net getBTerms] 0]
  if {$port eq ""} {
    utl::error FLW 931 "Clock trunk: [$inst getName] is not driven from a clock port"
  }
  set target ""
  foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$pin getInst] getMaster] isBlock]} {
      set target $pin
    }
  }
  if {$target eq ""} {
    utl::error FLW 932 "Clock trunk: [$inst getName] drives no partition"
  }
  lappend gates [list $inst [$port getName] $target]
}
puts "Clock trunk: [llength $gates] partition clock gates"

# Put each gate's enable flop beside its gate
# The enable flop is clocked at full insertion and the gate near the root, so the flop sits one
# row below its gate with no logic between them.
foreach entry $gates {
  set gate [lindex $entry 0]
  foreach pin [[[$gate findITerm GATE] getNet] getITerms] {
    if {[$pin isOutputSignal]} {
      lassign [$gate getLocation] x y
      [$pin getInst] setLocation $x [expr {$y - $row_height}]
      [$pin getInst] setPlacementStatus PLACED
    }
  }
}

# Lay out one trunk a gate, all of one length
# Each trunk drops from its gate into the band between the partitions and the output FIFO
# SRAMs, runs along the middle of that band to above its partition pin and down to it. The
# gate row itself runs through the SRAMs east of the centre: trunk buffers laid there were
# legalized up to 133 um off their places, which made the trunk to u_part3 1.411 ns against
# 1.26 ns for the others in sign-off's extraction of route 3. The trunks to the two middle
# partitions are shorter, so they first run away from their pin along the band by half the
# difference and back. Every trunk then has the same buffers at the same spacing and the same
# wire between them. The first buffer stands at the gate, since the gate's own drive is weak.
set spacing [expr {round(400 * $scale)}]
set landing [expr {round(20 * $scale)}]
set partition_top 0
set sram_bottom ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master getName] eq "rof_partition"} {
    set partition_top [expr {max($partition_top, [$box yMax])}]
  } elseif {$sram_bottom eq "" || [$box yMin] < $sram_bottom} {
    set sram_bottom [$box yMin]
  }
}
if {$sram_bottom eq "" || $sram_bottom <= $partition_top} {
  utl::error FLW 933 "Clock trunk: no band between the partitions and the SRAMs"
}
set band_y [expr {($partition_top + $sram_bottom) / 2}]
puts [format "Clock trunk: band at y %.1f um between the partitions (%.1f um) and the SRAMs (%.1f um)" \
  [expr {$band_y / double($scale)}] [expr {$partition_top / double($scale)}] [expr {$sram_bottom / double($scale)}]]
set paths {}
set longest 0
foreach entry $gates {
  lassign $entry gate clock target
  lassign [$gate getLocation] gate_x gate_y
  lassign [$target getAvgXY] found pin_x pin_y
  set end_y [expr {$pin_y + $landing}]
  set points [list $gate_x $gate_y $gate_x $band_y $pin_x $band_y $pin_x $end_y]
  dict set paths [$gate getName] $points
  set longest [expr {max($longest, [rof_path_length $points])}]
}
set stages [expr {int(ceil(double($longest) / $spacing))}]
puts [format "Clock trunk: %d buffers over %.1f um to each partition" [expr {$stages + 1}] \
  [expr {$longest / double($scale)}]]

set trunk_nets {}
foreach entry $gates {
  lassign $entry gate clock target
  set points [dict get $paths [$gate getName]]
  lassign $points gate_x gate_y - - pin_x
  set detour [expr {($longest - [rof_path_length $points]) / 2}]
  if {$detour > 0} {
    set away [expr {$pin_x > $gate_x ? -$detour : $detour}]
    set points [concat [lrange $points 0 3] [list [expr {$gate_x + $away}] $band_y] [lrange $points 2 end]]
  }
  set partition [[$target getInst] getName]
  set feed [[$gate findITerm GCLK] getNet]
  $target disconnect
  for {set stage 0} {$stage <= $stages} {incr stage} {
    lassign [rof_path_point $points [expr {$longest * $stage / $stages}]] x y
    set feed [rof_trunk_buffer clktrunk_${partition}_${clock}_$stage sg13g2_buf_16 $x $y $feed]
  }
  $target connect $feed
  lappend trunk_nets [$feed getName]
}

# Split each clock at its root into the gates and the top's own tree
# The root buffer stands under the clock pin and drives the gates and the tap of the top's own
# registers and SRAMs, which the tree builder grows from. The latency of that tree is raised
# to the partitions' after the tree is built.
set tap_nets {}
foreach clock {bc_clk core_clk link_clk hclk} {
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set core [$block getCoreArea]
  set sinks {}
  set gate_pins {}
  foreach pin [$port_net getITerms] {
    if {[[[$pin getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
      lappend gate_pins $pin
    } else {
      lappend sinks $pin
    }
  }
  set sum_x 0
  set sum_y 0
  foreach pin $sinks {
    set box [[$pin getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach pin [concat $sinks $gate_pins] {
    $pin disconnect
  }
  set root [rof_trunk_buffer clkroot_$clock sg13g2_buf_16 $pin_x [expr {[$core yMax] - round(6 * $scale)}] $port_net]
  foreach pin $gate_pins {
    $pin connect $root
  }
  set tap [rof_trunk_buffer clktap_$clock sg13g2_buf_16 [expr {$sum_x / [llength $sinks]}] \
    [expr {$sum_y / [llength $sinks]}] $root]
  foreach pin $sinks {
    $pin connect $tap
  }
  lappend tap_nets [$tap getName]
  puts "Clock trunk: $clock root drives [llength $gate_pins] gates and a tap with [llength $sinks] sinks"
}

# Legalize the trunk and grow the trees below the taps only
# The flow's clock_tree_synthesis takes the nets set here, as -clk_nets would give them, so the
# partition trunks stay as laid out.
detailed_placement
global_connect

# Route the trunks at double width and spacing
# Every trunk has the same buffers at the same spacing, but at the default rule the router gave
# their wires up to 0.29 fF/um against 0.24 fF/um (neighbours and layers), so that in the release
# build's extraction the bc_clk trunk to u_part1 took 1.414 ns against 1.314 to u_part0, over its
# 1.4 ns share. A double-width, double-spacing rule lowers the wires' resistance and coupling.
create_ndr -name rof_trunk -width *2 -spacing *2
set count 0
foreach inst [$block getInsts] {
  if {[string match clktrunk_* [$inst getName]] || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set net [[$inst findITerm [expr {[string match clktrunk_* [$inst getName]] ? "X" : "GCLK"}]] getNet]
    assign_ndr -ndr rof_trunk -net [$net getName]
    incr count
  }
}
puts "Clock trunk: $count trunk nets routed at double width and spacing"
cts::set_clock_nets $tap_nets
