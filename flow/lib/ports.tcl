# Port buffer procedures

# Put a buffer between every signal port and the logic that it meets directly
# The flow buffers the ports at the floorplan, but scan stitching later joins scan ports straight
# to flops. Clock ports and ports whose only cells are buffers or antenna diodes are left as
# they are.
proc rof_buffer_bare_ports {cell} {
  set block [ord::get_db_block]
  set count 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set bare 0
    foreach pin [$net getITerms] {
      set master [[$pin getInst] getMaster]
      if {![string match sg13g2_buf_* [$master getName]] && [$master getName] ne "sg13g2_antennanp"} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -buffer_name port_buffer_$count \
      -net_name port_buffer_$count
    incr count
  }
  puts "Port buffers: $count ports buffered"
}

# Scale the platform's wire capacitance for each corner
# Sign-off extracts the slow corner with 1.12 times the nominal capacitance and the fast one with
# 0.88 times. Setting the same here makes repair after global routing see those wires.
proc rof_corner_wire_rc {scales} {
  set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach {corner scale} $scales {
    foreach line $lines {
      if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap]} {
        set_layer_rc -layer $layer -resistance $res -capacitance [expr {$cap * $scale}] -corner $corner
      } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind res cap]} {
        set_wire_rc $kind -resistance $res -capacitance [expr {$cap * $scale}] -corner $corner
      }
    }
    puts "Wire capacitance: $corner corner at $scale times the platform's"
  }
}
