# Scan replacement and chain stitching

# Swap every plain flop for its scan twin, keeping its name and connections.
# OpenROAD's scan_replace crashes on this kit once the power grid exists, so this runs in
# the floorplan stage. The scan data pin stays open until the chains are stitched.
proc rof_scan_replace {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set twins {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

  set enable_net [rof_port_net $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twins $master_name]} continue
    set scan_master [$db findMaster [dict get $twins $master_name]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    incr swapped
  }
  puts "Scan: replaced $swapped flops, scan enable on $enable_port"
  return $swapped
}

# Return the net on a port, creating it when synthesis left the port unconnected.
proc rof_port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 901 "Scan: port $port not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Follow a clock pin back through buffers, inverters and clock gates to its input port.
proc rof_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set next "NULL"
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

# Return the driver of a net through any buffers, as an instance or as {port NAME}.
proc rof_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return "NULL"
}

# Stitch the chains by location.
# chains is a list of {clock_port chain_index ...}. Each clock's scan elements are cut into
# upright strips, one a chain, from west to east. A chain runs down the west half of its strip
# and back up the east half, in 40 um bands taken alternately west and east, so that both of
# its ends lie at the north edge, where the scan ports are.
# segments is a list of {instance scan_in_pin scan_out_pin clock_pin}, chain segments of
# hardened blocks that join the chains of the clock on their clock pin.
proc rof_scan_stitch {chains {segments {}}} {
  set block [ord::get_db_block]

  # Collect scan elements by clock
  set elements {}
  foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
    set root [rof_clock_root [$inst findITerm CLK]]
    set box [$inst getBBox]
    dict lappend elements $root [list [$inst getName] SCD Q \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach segment $segments {
    lassign $segment inst_name in_pin out_pin clock_pin
    set inst [$block findInst $inst_name]
    set root [rof_clock_root [$inst findITerm $clock_pin]]
    set box [$inst getBBox]
    dict lappend elements $root [list $inst_name $in_pin $out_pin \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  foreach chain_group $chains {
    set clock [lindex $chain_group 0]
    set indices [lrange $chain_group 1 end]
    if {![dict exists $elements $clock]} {
      utl::error FLW 902 "Scan: no scan element is clocked from $clock"
    }

    # Cut the clock's elements into strips of nearly equal size, west to east
    set by_x [lsort -integer -index 3 [dict get $elements $clock]]
    set total [llength $by_x]
    set count [llength $indices]
    for {set k 0} {$k < $count} {incr k} {
      set strip [lrange $by_x [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
      set half [expr {[llength $strip] / 2}]
      set down [rof_band_order [lrange $strip 0 [expr {$half - 1}]] 1]
      set up [rof_band_order [lrange $strip $half end] 0]
      rof_stitch_chain [lindex $indices $k] [concat $down $up]
    }
    puts "Scan: $total elements on $clock in chains [join $indices {, }]"
  }
}

# Order elements in 40 um bands, south to north or north to south, each band taken in the
# other direction from the one before.
proc rof_band_order {members descending} {
  set band 40000
  set keyed {}
  foreach member $members {
    lassign $member name in_pin out_pin x y
    set row [expr {$descending ? -($y / $band) : $y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $member]
  }
  set ordered {}
  foreach entry [lsort -command rof_compare_keys $keyed] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc rof_compare_keys {a b} {
  foreach index {0 1} {
    set difference [expr {[lindex $a $index] - [lindex $b $index]}]
    if {$difference != 0} {
      return [expr {$difference < 0 ? -1 : 1}]
    }
  }
  return 0
}

# Connect one chain from scan_in[index] through the elements to scan_out[index].
# A chain never ends on the first stage of a synchronizer, so such an element is moved from the
# end of the chain.
proc rof_stitch_chain {index members} {
  set block [ord::get_db_block]

  set end [expr {[llength $members] - 1}]
  while {$end > 0 && [rof_is_first_stage [lindex $members $end]]} {
    incr end -1
  }
  set members [concat [lrange $members 0 [expr {$end - 1}]] [lrange $members [expr {$end + 1}] end] \
    [list [lindex $members $end]]]

  set previous [rof_port_net "scan_in\[$index\]"]
  foreach member $members {
    lassign $member name in_pin out_pin
    set inst [$block findInst $name]
    set input [$inst findITerm $in_pin]
    set old [$input getNet]
    $input disconnect
    rof_release_net $old
    $input connect $previous
    set output [$inst findITerm $out_pin]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${index}_[llength [$block getNets]]"]
      $output connect $previous
    }
  }

  # Move scan_out from its tie cell to the last element
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set tied [$bterm getNet]
  $bterm disconnect
  rof_release_net $tied
  $bterm connect $previous
}

# Remove a net and its tie cell once a detached pin was its last load.
proc rof_release_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set ties {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
      return
    }
    lappend ties [$iterm getInst]
  }
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
}

# A first stage samples a flop of another clock, or releases an asynchronous reset from a
# port into a constant data input.
proc rof_is_first_stage {member} {
  lassign $member name in_pin
  if {$in_pin ne "SCD"} {
    return 0
  }
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set clock [rof_clock_root [$inst findITerm CLK]]
  set data [rof_source [[$inst findITerm D] getNet]]
  if {[llength $data] == 1 && $data ne "NULL"} {
    set master [[$data getMaster] getName]
    if {[$data findITerm SCD] ne "NULL"} {
      return [expr {[rof_clock_root [$data findITerm CLK]] ne $clock}]
    }
    if {$master in {sg13g2_tiehi sg13g2_tielo}} {
      set reset [rof_source [[$inst findITerm RESET_B] getNet]]
      return [expr {[lindex $reset 0] eq "port"}]
    }
  }
  return 0
}
