# Hand-off abstract read back

set level $::env(ROF_LEVEL)
set label "Hand-off check $level lef"
set failures 0

proc fail {message} {
  global failures label
  puts "$label: FAIL, $message"
  incr failures
}

# Read the kit's technology and the abstract
read_lef $::env(ROF_TECH_LEF)
read_lef $::env(ROF_LEF)
set db [ord::get_db]
set units [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster $level]
if {$master eq "NULL"} {
  puts "$label: FAIL, [file tail $::env(ROF_LEF)] has no macro $level"
  exit 1
}
set width [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]
puts "$label: macro $level, class [$master getType], $width x $height um"
if {[$master getType] ne "BLOCK"} {
  fail "class [$master getType], not BLOCK"
}

# Read the ports of the level's netlist
set channel [open $::env(ROF_NETLIST) r]
set netlist [read $channel]
close $channel
if {![regexp -indices "(?:^|\\n)module $level\\s*\\(" $netlist start]} {
  puts "$label: FAIL, no module $level in $::env(ROF_NETLIST)"
  exit 1
}
set body [string range $netlist [lindex $start 1] [string first "\nendmodule" $netlist [lindex $start 1]]]
set ports {}
foreach {match direction msb name} [regexp -all -inline -line {^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\S+)\s*;} $body] {
  if {$msb eq ""} {
    dict set ports $name [string toupper $direction]
  } else {
    for {set i 0} {$i <= $msb} {incr i} {
      dict set ports "$name\[$i\]" [string toupper $direction]
    }
  }
}

# Check every pin's direction, layer and edge, and write what the layout view must match
# A signal pin must touch the outline on one routing layer that the specification allows
# signals, and a supply pin must lie on the supply layer.
set summary [open $::env(ROF_SUMMARY) w]
puts $summary "size $width $height"
set signal_layers [split $::env(ROF_SIGNAL_LAYERS)]
set supply_layer $::env(ROF_SUPPLY_LAYER)
set found {}
set edges {}
foreach pin [$master getMTerms] {
  set name [$pin getName]
  set type [$pin getSigType]
  set boxes {}
  foreach shape [$pin getMPins] {
    foreach box [$shape getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] / double($units)}] \
        [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
    }
  }
  if {![llength $boxes]} {
    fail "pin $name has no shape"
    continue
  }
  foreach box $boxes {
    puts $summary [join [concat [list pin $name] $box] " "]
  }
  if {$type in {POWER GROUND}} {
    dict lappend found supply $name
    foreach box $boxes {
      if {[lindex $box 0] ne $supply_layer} {
        fail "supply pin $name has a shape on [lindex $box 0], not $supply_layer"
      }
    }
    continue
  }
  dict set found signal $name 1
  if {![dict exists $ports $name]} {
    fail "pin $name is not a port of the netlist"
    continue
  }
  if {[$pin getIoType] ne [dict get $ports $name]} {
    fail "pin $name is [$pin getIoType] in the abstract and [dict get $ports $name] in the netlist"
  }
  set layers [lsort -unique [lmap box $boxes {lindex $box 0}]]
  if {[llength $layers] != 1 || [lindex $layers 0] ni $signal_layers} {
    fail "pin $name lies on [join $layers {, }], not on one of [join $signal_layers {, }]"
  }
  set sides {}
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    if {$x0 <= 0.0} { lappend sides west }
    if {$x1 >= $width} { lappend sides east }
    if {$y0 <= 0.0} { lappend sides south }
    if {$y1 >= $height} { lappend sides north }
  }
  set sides [lsort -unique $sides]
  if {[llength $sides] != 1} {
    fail "pin $name touches [expr {[llength $sides] ? [join $sides { and }] : {no}}] edge"
    continue
  }
  dict incr edges "[lindex $sides 0] [lindex $layers 0]"
}
dict for {name direction} $ports {
  if {![dict exists $found signal $name]} {
    fail "port $name of the netlist has no pin"
  }
}
foreach use {POWER GROUND} {
  set count 0
  foreach pin [$master getMTerms] {
    incr count [expr {[$pin getSigType] eq $use}]
  }
  if {!$count} {
    fail "no supply pin of use $use"
  }
}

# Write the layers that the obstructions cover
set obstructed [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
foreach layer $obstructed {
  puts $summary "obs $layer"
}
close $summary
puts "$label: [dict size [dict get $found signal]] signal pins, supply pins\
 [join [dict get $found supply] {, }] on $supply_layer, obstructions on [join $obstructed {, }]"

# Report the signal pins by edge and layer
puts "$label: signal pins by edge and layer"
foreach key [lsort [dict keys $edges]] {
  puts [format "  %-6s %-10s %4d" {*}$key [dict get $edges $key]]
}
if {$failures} {
  puts "$label: FAIL, $failures misses"
  exit 1
}
puts "$label: PASS"
