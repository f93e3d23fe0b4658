# Flat rof_top for OpenSTA

set failures {}

proc fail {message} {
  global failures label
  puts "$label: FAIL, $message"
  lappend failures $message
}

proc finish {} {
  global failures label
  if {[llength $failures]} {
    puts "$label: FAIL, [llength $failures] misses"
    exit 1
  }
  puts "$label: PASS"
  exit 0
}

# Run a command and take whatever it prints as a fault
# Only lines that match one of the allowed patterns pass, and they are counted.
proc quietly {step script {allowed {}}} {
  global label
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  set lines {}
  set passed {}
  foreach line [split [string trim $text] \n] {
    if {$line eq ""} {
      continue
    }
    set known 0
    foreach pattern $allowed {
      if {[regexp -- $pattern $line]} {
        dict incr passed $pattern
        set known 1
      }
    }
    if {!$known} {
      lappend lines $line
    }
  }
  dict for {pattern count} $passed {
    puts "$label: $step printed $count lines of the expected form $pattern"
  }
  if {$status} {
    fail "$step stopped: $result"
  }
  if {[llength $lines]} {
    foreach line [lrange $lines 0 19] {
      puts "  $line"
    }
    fail "$step printed [llength $lines] unexpected lines"
  }
  return $result
}

# Check every input file
set inputs [dict create]
dict set inputs libs [split $::env(ROF_LIBS)]
dict set inputs partition_netlist $::env(ROF_PARTITION_NETLIST)
dict set inputs top_netlist $::env(ROF_TOP_NETLIST)
dict set inputs partition_spef $::env(ROF_PARTITION_SPEF)
dict set inputs top_spef $::env(ROF_TOP_SPEF)
dict set inputs sdc [split $::env(ROF_SDC)]
dict for {key paths} $inputs {
  foreach path $paths {
    if {![file readable $path]} {
      fail "no file $path ($key)"
    }
  }
}
if {[llength $failures]} {
  finish
}
puts "$label: Liberty [join [lmap path [dict get $inputs libs] {file tail $path}] {, }]"
puts "$label: netlists [dict get $inputs top_netlist], [dict get $inputs partition_netlist]"
puts "$label: parasitics [dict get $inputs top_spef], [dict get $inputs partition_spef]"
puts "$label: constraints [join [dict get $inputs sdc] {, }]"

# Read the libraries and link both netlists
quietly "reading Liberty" {
  foreach lib [dict get $inputs libs] {
    read_liberty $lib
  }
}
quietly "reading the netlists" {
  read_verilog [dict get $inputs partition_netlist]
  read_verilog [dict get $inputs top_netlist]
  link_design rof_top
}
if {[llength $failures]} {
  finish
}

# Find the partition instances, which must be netlists and not Liberty cells
if {[get_lib_cells -quiet */rof_partition] ne ""} {
  fail "a Liberty view of rof_partition is read"
}
set partitions {}
foreach cell [get_cells -quiet -filter "ref_name==rof_partition"] {
  if {![get_property $cell is_hierarchical]} {
    fail "[get_full_name $cell] is a Liberty cell, not the partition's netlist"
  }
  lappend partitions [get_full_name $cell]
}
set partitions [lsort $partitions]
if {[llength $partitions] != 4} {
  fail "[llength $partitions] instances of rof_partition, not 4"
  finish
}
puts "$label: [llength [get_cells -hierarchical *]] instances, partitions [join $partitions {, }]"

# Read the parasitics of each level
quietly "reading the top's parasitics" {
  read_spef [dict get $inputs top_spef]
}
foreach partition $partitions {
  quietly "reading the parasitics of $partition" {
    read_spef -path $partition [dict get $inputs partition_spef]
  }
}

# Check that every net with a load is annotated
# A driver without any load (an open Q_N, an unread SRAM output, a dummy clock load) has no wire.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set section ""
set open_drivers 0
set unannotated {}
set partial {}
set missing {}
foreach line [split $report \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section whole
    set whole_count $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    set partial_count $count
  } elseif {$line eq ""} {
    continue
  } elseif {$section eq "whole" && [regexp {^ (\S.*)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [get_ports -quiet $name] ne ""} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    if {$pin eq ""} {
      fail "the annotation report names $name, which is not found"
      continue
    }
    set loads 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
        incr loads
      }
    }
    $pins finish
    if {$loads} {
      lappend unannotated $name
    } else {
      incr open_drivers
    }
  } elseif {$section eq "partial" && [regexp {^ (\S.*)$} $line -> name]} {
    lappend partial $name
  } elseif {$section eq "partial" && [llength $partial] && [regexp {^  (\S.*)$} $line -> name]} {
    dict lappend missing [lindex $partial end] $name
  } else {
    fail "annotation report line not understood: $line"
  }
}
if {![info exists whole_count] || ![info exists partial_count]} {
  fail "annotation report without its two counts"
}
puts "$label: $open_drivers drivers without a load have no parasitics"
if {[llength $unannotated]} {
  fail "[llength $unannotated] nets with loads have no parasitics, first [lrange $unannotated 0 4]"
}
if {[llength $partial]} {
  set first [lindex $partial 0]
  set loads [expr {[dict exists $missing $first] ? [dict get $missing $first] : {}}]
  fail "[llength $partial] nets are partly annotated, first [lrange $partial 0 4], of which $first misses [lrange $loads 0 4]"
}

# Read the mode's constraints on the built tree
# The port budgets in the constraints count from the mean clock arrival, which needs the tree
# and the parasitics in place first.
set ::clock_tree_built 1
quietly "reading the constraints" {
  foreach sdc [dict get $inputs sdc] {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
}

# Write the constraints as read, for the derates and limits they hold
set constraints_read [file join $::env(ROF_OUT) $run.sdc]
quietly "writing the constraints as read" {
  write_sdc -no_timestamp $constraints_read
}
set channel [open $constraints_read r]
set constraints_text [read $channel]
close $channel

# Confirm the derates as read
set derates [regexp -all -inline -line {^set_timing_derate .*$} $constraints_text]
foreach {side value} {early 0.9500 late 1.0500} {
  set both [lsearch -regexp $derates "^set_timing_derate -$side $value\$"]
  set cell [lsearch -regexp $derates "^set_timing_derate -cell_delay -$side $value\$"]
  set net [lsearch -regexp $derates "^set_timing_derate -net_delay -$side $value\$"]
  if {$both < 0 && ($cell < 0 || $net < 0)} {
    fail "no $side derate of $value on cells and nets in the constraints as read"
  }
}
puts "$label: derates as read: [join $derates {; }]"
