# Top routing preparation

# Apply the routing setup again, since the flow reads it only at the floorplan
source $::env(FASTROUTE_TCL)
source $::env(ROF_ROOT)/flow/lib/diodes.tcl
source $::env(ROF_ROOT)/flow/lib/ports.tcl
source $::env(ROF_ROOT)/flow/lib/names.tcl
source $::env(ROF_ROOT)/flow/lib/spares.tcl

# Time the repair after global routing with the capacitance that extraction finds
# Sign-off extracts the slow corner with 1.12 times the nominal capacitance and the fast one with
# 0.88 times. At 1.12 the top's first route left ten pins over their capacitance limit, up to
# 1346 fF of 1200, on long nets that run side by side along the strip, as the partition's mouth
# nets do; the slow corner is timed at 1.4 times, as in the partition.
rof_corner_wire_rc {slow 1.4 fast 0.88}

# Keep the buffers that this stage puts beside pins: the repair after global routing removes none
set ::env(SKIP_BUFFER_REMOVAL) 1

# Buffer every input port beside its pin
# The top's timing view holds one capacitance for each input and its setup and hold for one
# slew. With the first buffer of daq_ready 550 um from its pin (the wire 92 fF) the view was off
# the block's own timing by 0.12 ns, and by 0.04 ns at hwdata[29]. A buffer beside each pin leaves
# the view the buffer's input alone. It is not dont_touch, since hold repair stops (RSZ-3009)
# where a port's only load is dont_touch; repair after global routing removes no buffer (above).
proc rof_buffer_beside_port {port name} {
  set net [$port getNet]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -buffer_name $name -net_name $name
  set loads [lmap pin [[$port getNet] getITerms] {$pin getInst}]
  if {[llength $loads] != 1 || ![string match *$name* [[lindex $loads 0] getName]]} {
    utl::error FLW 972 "Port buffers: no single buffer beside port [$port getName]"
  }
  set buffer [lindex $loads 0]
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  foreach supply {VDD VSS} {
    [$buffer findITerm $supply] connect [[ord::get_db_block] findNet $supply]
  }
}
set clock_ports [lmap clock [all_clocks] {lmap source [get_property $clock sources] {get_full_name $source}}]
set count 0
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
      || [$port getName] in [concat {*}$clock_ports] || [llength [$net getITerms]] == 0} {
    continue
  }
  rof_buffer_beside_port $port input_pin_buffer_$count
  incr count
}
puts "Port buffers: $count beside input ports"

# Buffer the scan ports that stitching joined straight to flops
rof_buffer_bare_ports sg13g2_buf_2

# Put a buffer beside a pin of a macro, dont_touch unless keep is 0, so that the top's wire hangs on it
# An output pin's buffer takes every load of its net, an input pin's drives that pin alone.
proc rof_buffer_beside_pin {pin name {keep 1}} {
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
  if {$keep} {
    $buffer setDoNotTouch 1
  }
}

# Whether a tie cell drives the net
proc rof_tied {net} {
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
      return 1
    }
  }
  return 0
}

# Buffer every partition pin and every FIFO SRAM input beside its pin
# The partition drives its outputs for the 10 fF load of its port budgets. In the first release
# build a 200 um wire from u_part3's frag_data[33] took the slew at the sample flop to 2.695 ns
# against 2.507 at the slow corner, and in the second the FIFO SRAM's B_MEN reached 0.607 ns
# against its own 0.595 from a sg13g2_buf_2 that repair had judged well inside. A buffer beside
# each pin takes the top's wire instead, and is kept from repair, which would take it out again.
# The partition's timing view holds its inputs' setup and hold for one slew, the slew of an
# ideal driver, and was off the partition's own timing by 0.2 ns at scan_in[5] of u_part3, where
# a sg13g2_buf_2 drove 237 fF of top wire to the pin (0.76 ns of slew). A buffer beside each
# partition input (but the clocks) keeps that slew to the buffer's own. These buffers are left
# free: a net that feeds all four partitions needs buffers before its loads, and repair_design
# stops (RSZ-3006) where a load is dont_touch. Buffer removal is left out of the repair after
# global routing instead, so that repair may size them but not take them out.
set block [ord::get_db_block]
set count 0
set inputs 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set name [[$pin getMTerm] getName]
    if {$master eq "rof_partition" && [$pin isOutputSignal]} {
      rof_buffer_beside_pin $pin pin_buffer_$count
      incr count
    } elseif {$master eq "rof_partition" && [$pin isInputSignal] && $name ni {bc_clk core_clk}
              && ![rof_tied $net]} {
      rof_buffer_beside_pin $pin pin_buffer_$count 0
      incr count
      incr inputs
    } elseif {$master eq "RM_IHPSG13_2P_256x32_c2_bm_bist" && [$pin isInputSignal]
              && ![string match *CLK $name] && ![rof_tied $net]} {
      rof_buffer_beside_pin $pin pin_buffer_$count
      incr count
    }
  }
}
puts "Pin buffers: $count beside partition pins and FIFO SRAM inputs, $inputs of them at partition inputs"

# Protect the gates that the partitions' wires reach
# The partition's abstract carries no antenna figures, so the router sees neither the driver
# behind a partition output nor the gates that the wire reaches. A diode beside each such gate
# of the top protects it, and a diode at each input port protects the gates behind it against
# the wire that the chip brings to the port.
rof_block_load_diodes
rof_port_diodes

# Place the spare-cell islands
# Every logic cell stands within 190 um of an island here, which leaves 10 um of the 200 um
# reach for legalization and for the cells that repair adds: at 185 um on release 1.1's fourth
# build, the farthest logic cell of the final layout stood 186.5 um from its island. The island
# is the top's own, without the OAI21 (flow/lib/spares.tcl), and the wider cover takes fewer
# islands: at 185 um with the partition's island the spares came to 2.09% of the top's
# standard-cell area, over the plan's 2%.
rof_spare_insert 190 [rof_spare_level_roles rof_top]

# Keep repair off the stub between each partition output and its buffer
# Hold repair of release 1.1's first top build tried to put a buffer on the stub from
# u_part0/cfg_rdata[8], whose one load is the dont_touch buffer, and stopped (RSZ-3009). With the
# stub dont_touch, repair delays the path behind the buffer instead. The diodes above are joined
# first, since a dont_touch net takes no new pin (ODB-0373).
set stubs 0
foreach partition [[ord::get_db_block] getInsts] {
  if {![[$partition getMaster] isBlock] || [[$partition getMaster] getName] ne "rof_partition"} continue
  foreach pin [$partition getITerms] {
    set net [$pin getNet]
    if {[$pin isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
      incr stubs
    }
  }
}
puts "Pin buffers: $stubs partition output stubs made dont_touch"

# Legalize the diodes and spares and join their supplies
detailed_placement
rof_spare_lock
check_placement -verbose
global_connect
rof_rename_clashing_nets
