# Liberty view against the block's own timing

set level $::env(ROF_LEVEL)
set corner $::env(ROF_CORNER)
set side $::env(ROF_SIDE)
set work $::env(ROF_WORK)
set label "Hand-off check $level $corner $side"
set failures 0

proc fail {message} {
  global failures label
  puts "$label: FAIL, $message"
  incr failures
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# Run a command and count what it prints as faults
proc quietly {step script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set text [string trim [sta::redirect_string_end]]
  if {$status} {
    fail "$step stopped: $result"
  }
  if {$text ne ""} {
    set lines [split $text \n]
    foreach line [lrange $lines 0 9] {
      puts "  $line"
    }
    fail "$step printed [llength $lines] lines"
  }
}

# Read the ports of the level's netlist
# Each entry is {name direction width}, the width 0 for a single bit.
set netlist [read_text $::env(ROF_NETLIST)]
if {![regexp -indices "(?:^|\\n)module $level\\s*\\(" $netlist start]} {
  puts "$label: FAIL, no module $level in $::env(ROF_NETLIST)"
  exit 1
}
set body [string range $netlist [lindex $start 1] [string first "\nendmodule" $netlist [lindex $start 1]]]
set ports {}
foreach {match direction msb name} [regexp -all -inline -line {^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\S+)\s*;} $body] {
  lappend ports [list $name $direction [expr {$msb eq "" ? 0 : $msb + 1}]]
}
set bits {}
foreach port $ports {
  lassign $port name direction width
  if {$width == 0} {
    dict set bits $name $direction
  } else {
    for {set i 0} {$i < $width} {incr i} {
      dict set bits "$name\[$i\]" $direction
    }
  }
}
puts "$label: [llength $ports] ports, [dict size $bits] bits in [file tail $::env(ROF_NETLIST)]"

# Read the libraries of the corner
# The model side reads the view for max analysis and its early view for min analysis, as the
# integrator does.
quietly "reading Liberty" {
  foreach lib [split $::env(ROF_LIBS)] {
    read_liberty $lib
  }
  if {$side eq "model"} {
    read_liberty -max $::env(ROF_VIEW)
    read_liberty -min $::env(ROF_EARLY_VIEW)
  }
}

# Load the block's own netlists with their parasitics
if {$side eq "flat"} {
  quietly "reading the netlists" {
    foreach path [split $::env(ROF_NETLISTS)] {
      read_verilog $path
    }
    link_design $level
  }
  quietly "reading the parasitics" {
    read_spef $::env(ROF_SPEF)
    foreach instance [get_cells -quiet -filter "ref_name==rof_partition"] {
      read_spef -path [get_full_name $instance] $::env(ROF_PARTITION_SPEF)
    }
  }
  puts "$label: [llength [get_cells -hierarchical *]] instances with parasitics"
} else {

  # Check the view's library, pins and corner
  set view $::env(ROF_VIEW)
  set cell [get_lib_cells -quiet ${level}_$corner/$level]
  if {$cell eq ""} {
    puts "$label: FAIL, [file tail $view] has no cell ${level}_$corner/$level"
    exit 1
  }
  dict for {bit direction} $bits {
    set pin [get_lib_pins -quiet "${level}_$corner/$level/$bit"]
    if {$pin eq ""} {
      fail "the view has no pin $bit"
    } elseif {[get_property $pin direction] ne $direction} {
      fail "pin $bit is [get_property $pin direction] in the view and $direction in the netlist"
    }
  }
  set view_text [read_text $view]
  set cell_text [read_text $::env(ROF_CELL_LIB)]
  foreach key {nom_voltage nom_temperature} {
    regexp "\\n\\s*$key\\s*:\\s*(\[-0-9.\]+)" $view_text -> ours
    regexp "\\n\\s*$key\\s*:\\s*(\[-0-9.\]+)" $cell_text -> theirs
    if {![info exists ours] || ![info exists theirs] || $ours != $theirs} {
      fail "$key of the view is [expr {[info exists ours] ? $ours : {missing}}], the cells' [expr {[info exists theirs] ? $theirs : {missing}}]"
    }
    unset -nocomplain ours theirs
  }

  # Place the view in a wrapper with the netlist's ports
  set wrapper [open $work/${level}_wrapper.v w]
  puts $wrapper "module ${level}_wrapper ([join [lmap port $ports {lindex $port 0}] {, }]);"
  foreach port $ports {
    lassign $port name direction width
    puts $wrapper "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
  }
  puts $wrapper "  $level u_block ([join [lmap port $ports {format ".%s(%s)" [lindex $port 0] [lindex $port 0]}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  quietly "linking the view" {
    read_verilog $work/${level}_wrapper.v
    link_design ${level}_wrapper
  }
}
if {$failures} {
  puts "$label: FAIL, $failures misses before timing"
  exit 1
}

# Constrain both sides alike
# The mode's constraints as handed over, with the budgets counted from the clock at its pin and
# the clock pins driven ideally, as the view was written. The views are nominal, so the derates
# are left out here and applied to the block alone afterwards, for the cost of variation.
set text [string map [list "\\\n" " "] [read_text $::env(ROF_SDC)]]
set clocks [regexp -all -inline -line {^create_clock .*$} $text]
set clock_ports [lmap line $clocks { lindex [regexp -inline {\[get_ports \{?([^\]\}]+)\}?\]} $line] 1 }]
set kept {}
set derates {}
set bounded {}
set dropped 0
foreach line [split $text \n] {
  if {[regexp {^set_timing_derate } $line]} {
    lappend derates $line
    continue
  }
  if {[regexp {^set_case_analysis } $line] || ($side eq "model" && [regexp {^current_design } $line])} {
    incr dropped
    continue
  }
  if {[regexp {^set_driving_cell .*\[get_ports \{?([^\]\}]+)\}?\]$} $line -> port] && $port in $clock_ports} {
    incr dropped
    continue
  }
  if {[regexp {^set_max_delay .*-from .*get_ports} $line]} {
    foreach {match port} [regexp -all -inline {\[get_ports \{?([^\]\}]+)\}?\]} $line] {
      lappend bounded $port
    }
  }
  regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line "" line
  lappend kept $line
}
if {![llength $derates]} {
  puts "$label: FAIL, [file tail $::env(ROF_SDC)] sets no derate"
  exit 1
}
set constraints $work/${level}_${corner}_$side.sdc
set channel [open $constraints w]
puts $channel [join $kept \n]
close $channel
puts "$label: constraints from [file tail $::env(ROF_SDC)], $dropped lines and [llength $derates] derates left out,\
 clocks [join $clock_ports {, }]"
quietly "reading the constraints" {
  read_sdc $constraints
}
set_propagated_clock [all_clocks]

# Measure the worst setup and hold slack at every port
# A port that no path reaches gets no figure.
proc measure {} {
  global bits clock_ports
  set figures {}
  dict for {bit direction} $bits {
    if {$bit in $clock_ports} {
      continue
    }
    set row {}
    foreach property {slack_max slack_min} {
      set value [get_property [get_ports $bit] $property]
      if {![string is double -strict $value] || abs($value) > 1e6} {
        lappend row -
      } else {
        lappend row [format %.4f $value]
      }
    }
    dict set figures $bit $row
  }
  return $figures
}
set figures [measure]
puts "$label: [dict size $figures] ports measured"

# Measure the block again with the derates, and keep both
if {$side eq "flat"} {
  set derated $work/${level}_${corner}_derates.sdc
  set channel [open $derated w]
  puts $channel [join $derates \n]
  close $channel
  quietly "reading the derates" {
    read_sdc $derated
  }
  set with_derates [measure]
  set channel [open $work/${level}_${corner}_flat.tsv w]
  dict for {bit row} $figures {
    puts $channel [join [concat [list $bit [dict get $bits $bit]] $row [dict get $with_derates $bit]] \t]
  }
  close $channel
  puts "$label: measured again with [join $derates {; }]"
  exit 0
}

# Compare the view with the block port by port
# Ports that the constraints bound by set_max_delay from the port are quasi-static. Their arcs
# count the clock latency that the bound ignores, so they are listed and not judged.
set tolerance $::env(ROF_TOLERANCE_NS)
set flat {}
foreach line [split [string trim [read_text $work/${level}_${corner}_flat.tsv]] \n] {
  lassign [split $line \t] bit direction setup hold setup_derated hold_derated
  dict set flat $bit [list $setup $hold $setup_derated $hold_derated]
}
set compared 0
set worst {0.0 -}
set cost {}
dict for {bit row} $figures {
  set direction [dict get $bits $bit]
  if {![dict exists $flat $bit]} {
    fail "$bit was not measured on the block"
    continue
  }
  lassign [dict get $flat $bit] setup hold setup_derated hold_derated
  if {$bit in $bounded} {
    puts [format "%s: %s %s bounded by set_max_delay, not judged: setup slack %s on the block, %s through the view" \
      $label $direction $bit $setup [lindex $row 0]]
    continue
  }
  foreach name {setup hold} ours $row theirs [list $setup $hold] derated [list $setup_derated $hold_derated] {
    if {$ours eq "-" && $theirs eq "-"} {
      continue
    }
    if {$ours eq "-" || $theirs eq "-"} {
      fail "$direction $bit $name slack $theirs on the block, $ours through the view"
      continue
    }
    incr compared
    set difference [expr {$ours - $theirs}]
    if {abs($difference) > abs([lindex $worst 0])} {
      set worst [list $difference "$direction $bit $name"]
    }
    if {abs($difference) > $tolerance} {
      fail [format "%s %s %s slack %.3f ns on the block, %.3f ns through the view, %+.3f ns" \
        $direction $bit $name $theirs $ours $difference]
    }
    set key "$direction $name"
    set loss [expr {$theirs - $derated}]
    if {![dict exists $cost $key] || $loss > [lindex [dict get $cost $key] 0]} {
      dict set cost $key [list $loss $bit]
    }
  }
}
if {$compared == 0} {
  fail "no port slack was compared"
}
puts [format "%s: %d slacks compared, largest difference %+.3f ns (%s), tolerance %.3f ns" \
  $label $compared [lindex $worst 0] [lindex $worst 1] $tolerance]
foreach key [lsort [dict keys $cost]] {
  lassign [dict get $cost $key] loss bit
  puts [format "%s: the derates cost the block up to %.3f ns of %s slack (%s)" $label $loss $key $bit]
}
if {$failures} {
  puts "$label: FAIL, $failures misses"
  exit 1
}
puts "$label: PASS"
