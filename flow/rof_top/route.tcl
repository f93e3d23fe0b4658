# Top routing preparation

# Apply the routing setup again, since the flow reads it only at the floorplan
source $::env(FASTROUTE_TCL)
source $::env(ROF_ROOT)/flow/lib/diodes.tcl
source $::env(ROF_ROOT)/flow/lib/ports.tcl
source $::env(ROF_ROOT)/flow/lib/names.tcl

# Time the repair after global routing with the capacitance that extraction finds
# Sign-off extracts the slow corner with 1.12 times the nominal capacitance and the fast one with
# 0.88 times. At 1.12 the top's first route left ten pins over their capacitance limit, up to
# 1346 fF of 1200, on long nets that run side by side along the strip, as the partition's mouth
# nets do; the slow corner is timed at 1.4 times, as in the partition.
rof_corner_wire_rc {slow 1.4 fast 0.88}

# Buffer the scan ports that stitching joined straight to flops
rof_buffer_bare_ports sg13g2_buf_2

# Put a buffer beside a pin of a macro, dont_touch, so that the top's wire hangs on the buffer
# An output pin's buffer takes every load of its net, an input pin's drives that pin alone.
proc rof_buffer_beside_pin {pin name} {
  set inst [$pin getInst]
  set net [$pin getNet]
  if {[$pin isOutputSignal]} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -buffer_name $name -net_name $name
  } else {
    set sta_pin [sta::find_pin "[$inst getName]/[[$pin getMTerm] getName]"]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $sta_pin -buffer_name $name -net_name $name
  }

  # Find the new buffer as the one other cell on the pin's new net
  set others [lmap other [[$pin getNet] getITerms] {expr {[$other getInst] eq $inst ? [continue] : [$other getInst]}}]
  if {[llength $others] != 1 || ![string match *$name* [[lindex $others 0] getName]]} {
    utl::error FLW 971 "Pin buffers: no single buffer beside [$inst getName]/[[$pin getMTerm] getName]"
  }
  set buffer [lindex $others 0]
  set box [$pin getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED

  # Join the supplies first, since global_connect leaves a dont_touch cell unconnected
  foreach supply {VDD VSS} {
    [$buffer findITerm $supply] connect [[ord::get_db_block] findNet $supply]
  }
  $buffer setDoNotTouch 1
}

# Buffer every partition output and every FIFO SRAM input beside its pin
# The partition drives its outputs for the 10 fF load of its port budgets. In the first release
# build a 200 um wire from u_part3's frag_data[33] took the slew at the sample flop to 2.695 ns
# against 2.507 at the slow corner, and in the second the FIFO SRAM's B_MEN reached 0.607 ns
# against its own 0.595 from a sg13g2_buf_2 that repair had judged well inside. A buffer beside
# each pin takes the top's wire instead, and is kept from repair, which would take it out again.
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {$master eq "rof_partition" && [$pin isOutputSignal]} {
      rof_buffer_beside_pin $pin pin_buffer_$count
      incr count
    } elseif {$master eq "RM_IHPSG13_2P_256x32_c2_bm_bist" && [$pin isInputSignal]
              && ![string match *CLK [[$pin getMTerm] getName]]} {
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
          set tied 1
        }
      }
      if {!$tied} {
        rof_buffer_beside_pin $pin pin_buffer_$count
        incr count
      }
    }
  }
}
puts "Pin buffers: $count beside partition outputs and FIFO SRAM inputs"

# Protect the gates that the partitions' wires reach
# The partition's abstract carries no antenna figures, so the router sees neither the driver
# behind a partition output nor the gates that the wire reaches. A diode beside each such gate
# of the top protects it, and a diode at each input port protects the gates behind it against
# the wire that the chip brings to the port.
rof_block_load_diodes
rof_port_diodes

# Legalize the diodes and join their supplies
detailed_placement
check_placement -verbose
global_connect
rof_rename_clashing_nets
