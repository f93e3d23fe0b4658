# Partition routing preparation

# Apply the routing setup again, since the flow reads it only at the floorplan
source $::env(FASTROUTE_TCL)
source $::env(ROF_ROOT)/flow/lib/ports.tcl
source $::env(ROF_ROOT)/flow/lib/spares.tcl

# Leave Metal3 more of its tracks at the channel mouths
# With sg13g2_buf_4 at the mouths and the repair of route 4, the east end of the upper channel
# overflowed by 3 on Metal5 with a Metal3 derate of 0.10, and by 2 with 0.05. Global routing takes
# every Metal3 track, and the placer keeps the floorplan's 0.10.
set_global_routing_layer_adjustment Metal3 0.0

# Time the repair after global routing with the capacitance that extraction finds
# Sign-off extracts the slow corner with 1.12 times the nominal capacitance and the fast one with
# 0.88 times. The mouth nets also run side by side up and down the logic column, and the second
# route's extraction gave one of 612 um 0.20 pF, twice the platform's estimate, which left a
# parity path 0.42 ns short where repair had seen 0.34 ns to spare. The slow corner is therefore
# timed at 1.4 times.
rof_corner_wire_rc {slow 1.4 fast 0.88}

# Buffer the scan ports that stitching joined straight to flops
rof_buffer_bare_ports sg13g2_buf_2

# Put a diode on every input beside its port
# The top's wire to a port is not seen when the partition is checked alone, and the top sees
# only the abstract, which has no antenna figures. The diode protects the first gate behind
# the port against the charge of that wire.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set count 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$port getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [$diode getWidth])}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [$diode getHeight])}]
  set inst [odb::dbInst_create $block $diode port_diode_$count]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr count
}
puts "Port diodes: $count inputs"

# Find the SRAM column, stacked from the south in name order
source $::env(ROF_ROOT)/flow/lib/macros.tcl
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set srams [rof_macros RM_IHPSG13_2P_512x32_c2_bm_bist 4]

# Buffer every net at the mouth of the channel that it leaves
# The SRAMs leave no vertical track, and the global router searches near each net's own box,
# so a net from a channel to the region north or south of the column runs straight over an
# SRAM and overflows. A buffer at the channel's east end splits such a net into a part along
# the channel and a part in the logic column. The buffers are spread over the channel's height
# in eight rows, so that their wires share the tracks at the mouth evenly.
set halo [expr {round($::env(ROF_MACRO_HALO_UM) * $scale)}]
set total 0
foreach lower [lrange $srams 0 end-1] upper [lrange $srams 1 end] {
  set left [[$lower getBBox] xMin]
  set right [expr {[[$lower getBBox] xMax] + $halo}]
  set bottom [[$lower getBBox] yMax]
  set top [[$upper getBBox] yMin]
  if {$top - $bottom <= 2 * $halo} {
    continue
  }
  set mouth_x [expr {($right + $halo) / double($scale)}]
  set row_height [expr {($top - $bottom - 2 * $halo) / 8.0}]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set inside {}
    set outside {}
    set driver_inside ""
    foreach pin [$net getITerms] {
      set box [[$pin getInst] getBBox]
      if {[[[$pin getInst] getMaster] isBlock]} {
        set box [$pin getBBox]
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set in [expr {$x >= $left && $x < $right && $y >= $bottom - $halo && $y < $top + $halo}]
      if {[$pin isOutputSignal]} {
        set driver_inside $in
      } elseif {$in} {
        lappend inside [get_pins [$pin getName]]
      } else {
        lappend outside [get_pins [$pin getName]]
      }
    }
    if {$driver_inside eq "" || [llength $inside] + $driver_inside == 0 || [llength $outside] + !$driver_inside == 0} {
      continue
    }
    set far [expr {$driver_inside ? $outside : $inside}]
    set mouth_y [expr {($bottom + $halo + ($count % 8 + 0.5) * $row_height) / $scale}]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $far \
      -location [list $mouth_x $mouth_y] -buffer_name channel_mouth_$total -net_name channel_mouth_$total

    # Protect a mouth buffer's input against the channel wire that reaches it
    # The wire from a driver in the channel runs the length of the channel and then up or down the
    # mouth on Metal2, and one such net stayed over the antenna ratio through five rounds of repair.
    if {$driver_inside} {
      set mouth_diode [odb::dbInst_create $block $diode mouth_diode_$total]
      [$mouth_diode findITerm A] connect $net
      $mouth_diode setLocation [expr {round($mouth_x * $scale)}] [expr {round($mouth_y * $scale)}]
      $mouth_diode setPlacementStatus PLACED
    }
    incr count
    incr total
  }
  puts [format "Channel mouths: %d nets buffered at x %.1f between y %.1f and %.1f" $count $mouth_x \
    [expr {($bottom + $halo) / double($scale)}] [expr {($top - $halo) / double($scale)}]]
}

# Place the spare-cell islands
# Every logic cell stands within 185 um of an island here, which leaves 15 um of the 200 um
# reach for legalization and for the cells that repair adds.
rof_spare_insert 185

# Legalize the diodes, mouth buffers and spares and join their supplies
detailed_placement
check_placement -verbose
rof_spare_lock
global_connect
