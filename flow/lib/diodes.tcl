# Antenna diode procedures

# Place an antenna diode on a net at x, y (database units), inside the core
proc rof_place_diode {name net x y} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$diode getHeight])}]
  set inst [odb::dbInst_create $block $diode $name]
  [$inst findITerm A] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# Put a diode on every signal input port beside the port
proc rof_port_diodes {} {
  set block [ord::get_db_block]
  set count 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$port getBBox]
    rof_place_diode port_diode_$count $net [$box xCenter] [$box yCenter]
    incr count
  }
  puts "Antenna diodes: $count at input ports"
}

# Put a diode beside every cell input that an output of a hardened block drives
proc rof_block_load_diodes {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || ![$pin isOutputSignal] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach load [$net getITerms] {
        if {[[[$load getInst] getMaster] isBlock] || ![$load isInputSignal]} {
          continue
        }
        set box [[$load getInst] getBBox]
        rof_place_diode block_diode_$count $net [$box xMin] [$box yMin]
        incr count
      }
    }
  }
  puts "Antenna diodes: $count at cell inputs driven by hardened blocks"
}
