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

# Buffer every partition output beside its pin
# The partition drives its outputs for the 10 fF load of its port budgets. In the release build a
# 200 um wire from u_part3's frag_data[33] took the slew at the sample flop to 2.695 ns against
# 2.507 at the slow corner, where the flow's repair had left it. A buffer beside each pin takes the
# top's wire instead, and is kept from repair, which would otherwise take it out again.
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rof_partition"} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || ![$pin isOutputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set name block_output_$count
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -buffer_name $name -net_name $name

    # Find the new buffer as the one load on the pin's new net
    set loads [lmap load [[$pin getNet] getITerms] {expr {[$load getInst] eq $inst ? [continue] : [$load getInst]}}]
    if {[llength $loads] != 1 || ![string match *$name* [[lindex $loads 0] getName]]} {
      utl::error FLW 971 "Block output buffers: no single buffer on [$net getName] after insertion"
    }
    set buffer [lindex $loads 0]
    set box [$pin getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr count
  }
}
puts "Block output buffers: $count"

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
