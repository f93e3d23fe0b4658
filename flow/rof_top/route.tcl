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
