# ECO extraction and limit checks

# Set every cut layer's resistance from the kit's technology LEF
# The platform's setRC.tcl writes a tenth of the kit's via resistance into the database, and the
# flow's databases keep it. Sign-off extracts with the kit's values.
proc rof_kit_via_resistance {lef} {
  set handle [open $lef]
  set layer ""
  set cut 0
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      puts "ECO: $layer at $ohms ohm a cut"
      set cut 0
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  close $handle
}

# Extract the routed wires, scale their capacitance and annotate them
# OpenRCX writes the rule file's nominal capacitance. Sign-off scales it by its C_UNIT line, 1.12
# for the slow corner and 0.88 for the fast one, and so does this copy.
proc rof_extract_scaled {rules scale spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef.nominal
  set handle [open $spef.nominal]
  set text [read $handle]
  close $handle
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
    utl::error FLW 981 "ECO: no capacitance unit in [file tail $spef.nominal]"
  }
  set handle [open $spef w]
  puts -nonewline $handle $text
  close $handle
  file delete $spef.nominal
  read_spef $spef
  puts "ECO: parasitics extracted to [file tail $spef], capacitance times $scale"
}

# List the pins of one limit check as {pin limit value}
# The timer's report is read line by line, and any line that is neither a header nor a pin stops
# the run. A fanout slack of -1 is printed blank, so the slack column is not read.
proc rof_limit_pins {kind args} {
  sta::redirect_string_begin
  report_check_types -$kind -max_count 100000000 -no_line_splits -digits 6 {*}$args
  set report [sta::redirect_string_end]
  set pins {}
  set number {-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?}
  foreach line [split $report "\n"] {
    if {[regexp "^(\\S+)\\s+($number)\\s+($number)\\s+(?:$number\\s+)?\\((MET|VIOLATED)\\)\$" $line -> pin limit value]} {
      lappend pins [list $pin $limit $value]
    } elseif {[string trim $line] ne "" && ![regexp {^(max \S+|Pin\s+Limit\s+\S+\s+Slack|-+)$} [string trim $line]]} {
      utl::error FLW 982 "ECO: unread line in the $kind report: $line"
    }
  }
  return $pins
}

# List the pins over their limit less a margin as {pin limit value}
# The margin is a fraction of each pin's own limit. Fanout leaves out the antenna diodes on the
# net, which sign-off does not count.
proc rof_limit_misses {kind margin args} {
  set misses {}
  foreach entry [rof_limit_pins $kind {*}$args] {
    lassign $entry name limit value
    if {$value <= $limit * (1.0 - $margin)} {
      continue
    }
    if {$kind eq "max_fanout"} {
      set value [expr {$value - [rof_antenna_loads $name]}]
    }
    if {$value > $limit * (1.0 - $margin)} {
      lappend misses [list $name $limit $value]
    }
  }
  return $misses
}

# List the slew and capacitance misses at each scene as {scene kind pin driver}
proc rof_design_misses {scenes slew_margin cap_margin} {
  set misses {}
  foreach scene $scenes {
    foreach {kind name margin} [list max_slew slew $slew_margin max_capacitance capacitance $cap_margin] {
      foreach entry [rof_limit_misses $kind $margin -scenes $scene] {
        set pin [lindex $entry 0]
        lappend misses [list $scene $name $pin [rof_net_driver $pin]]
      }
    }
  }
  return $misses
}

# Find the pin nearest its limit as {pin limit value}, or an empty list
proc rof_worst_pin {kind args} {
  set worst {}
  set highest -1.0
  foreach entry [rof_limit_pins $kind {*}$args] {
    lassign $entry pin limit value
    if {$limit > 0.0 && $value / $limit > $highest} {
      set highest [expr {$value / $limit}]
      set worst $entry
    }
  }
  return $worst
}

# Find the net of a pin or a port
proc rof_pin_net {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    return [get_nets -of_objects $pin]
  }
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 983 "ECO: no net on $name"
  }
  return [get_nets [[$port getNet] getName]]
}

# Count the antenna diodes on the net of a pin
proc rof_antenna_loads {name} {
  set count 0
  foreach pin [get_pins -quiet -of_objects [rof_pin_net $name]] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      incr count
    }
  }
  return $count
}

# Name the instance that drives the net of a pin, or a port as port:NAME
proc rof_net_driver {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [get_property $pin direction] eq "output"} {
    return [get_full_name [get_cells -of_objects $pin]]
  }
  set net [rof_pin_net $name]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    return [get_full_name [get_cells -of_objects $driver]]
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction==input"] {
    return port:[get_full_name $port]
  }
  return ""
}

# List the larger masters of an instance's family, smallest first
# A family is the kit's cell name without its drive suffix (sg13g2_nor2_1, sg13g2_nor2_2), with
# the same pins. Barred cells are left out.
proc rof_larger_masters {inst barred} {
  set master [$inst getMaster]
  if {![regexp {^(.*)_[0-9]+$} [$master getName] -> family]} {
    return {}
  }
  set pins [lsort [lmap term [$master getMTerms] {$term getName}]]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set larger {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {![regexp "^[string map {. \\.} $family]_\[0-9\]+\$" $name] || $name in $barred} {
        continue
      }
      if {[lsort [lmap term [$other getMTerms] {$term getName}]] ne $pins} {
        continue
      }
      set other_area [expr {double([$other getWidth]) * [$other getHeight]}]
      if {$other_area > $area} {
        lappend larger [list $other $other_area]
      }
    }
  }
  return [lmap entry [lsort -real -index 1 $larger] {lindex $entry 0}]
}
