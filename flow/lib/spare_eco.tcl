# Metal-only change with spare cells

source [file join $::env(ROF_ROOT) flow lib spares.tcl]

# Stop the stage with a reason
proc rof_eco_fail {message} {
  puts "Spare ECO: FAIL, $message"
  exit 1
}

# Name a pin for the log
proc rof_eco_pin_name {pin} {
  if {[string match "*dbBTerm*" $pin]} {
    return "port [$pin getName]"
  }
  return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# Centre of a pin, port or cell
proc rof_eco_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc rof_eco_distance {a b} {
  lassign [rof_eco_centre $a] xa ya
  lassign [rof_eco_centre $b] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

# Drivers and loads of a net
proc rof_eco_net_pins {net} {
  set drivers {}
  set loads {}
  foreach pin [$net getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type in {POWER GROUND}} continue
    if {[$pin isOutputSignal]} {
      lappend drivers $pin
    } else {
      lappend loads $pin
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      lappend drivers $port
    } else {
      lappend loads $port
    }
  }
  return [list $drivers $loads]
}

# Move a pin to a net, or off every net for an empty name
# odb refuses to rewire a dont_touch cell (ODB-0370) or net (ODB-0372), and every spare and tie
# net is one, so the flags are cleared for the move and set again after it.
proc rof_eco_move {pin net_name} {
  set block [ord::get_db_block]
  set inst [$pin getInst]
  set old [$pin getNet]
  set new [expr {$net_name eq "" ? "NULL" : [$block findNet $net_name]}]
  set held {}
  foreach object [list $inst $old $new] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $pin disconnect
  }
  if {$new ne "NULL"} {
    $pin connect $new
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# Read the released database
set output $::env(ROF_ECO_OUT)
set change_file $::env(ROF_SPARE_ECO_CHANGE)
read_db $::env(ROF_STAGE_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reach_um $::env(ROF_SPARE_REACH_UM)
set reach [expr {round($reach_um * $dbu)}]
puts "Spare ECO: [$block getName] from $::env(ROF_STAGE_ODB), change file $change_file"

# Index the spares by island and role
set roles [dict create {*}[rof_spare_level_roles [$block getName]]]
set islands [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(i[0-9]+)_(.+)$} [$inst getName] -> island role] && [dict exists $roles $role]} {
    dict set islands $island $role $inst
  }
}
if {![dict size $islands]} {
  rof_eco_fail "the database holds no spare islands"
}
set spares 0
dict for {island members} $islands {
  incr spares [dict size $members]
}
puts "Spare ECO: $spares spares in [dict size $islands] islands, reach $reach_um um"

# A spare is free while its inputs sit on its island's tie nets and its outputs are open
proc rof_eco_free {inst} {
  regexp {^spare_(i[0-9]+)_} [$inst getName] -> island
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$pin getNet]
    if {[$pin isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![regexp "^spare_${island}_tie_\[0-9\]+\$" [$net getName]]} {
      return 0
    }
  }
  return 1
}

# Parse the change file
# A line is one of these, and # starts a comment line:
#   net NAME                      a new net
#   cut NET CELL/PIN              take a pin off its net
#   connect CELL/PIN NET          put an open pin on a net
#   connect ISLAND ROLE PIN NET   the same for a spare, such as i17 inv_0 A
#   connect near CELL ROLE PIN NET
# A role without its number (inv) stands for any spare of that kind. Each request is kept with
# its line number and text, so that every failure can name it.
if {![file readable $change_file]} {
  rof_eco_fail "no change file $change_file"
}
set handle [open $change_file]
set lines [split [read $handle] "\n"]
close $handle
set requests {}
set unparsed {}
set number 0
foreach line $lines {
  incr number
  set text [string trim $line]
  if {$text eq "" || [string index $text 0] eq "#"} continue
  set words [regexp -all -inline {\S+} $text]
  set command [lindex $words 0]
  set request ""
  if {$command eq "net" && [llength $words] == 2} {
    set request [list net [lindex $words 1]]
  } elseif {$command eq "cut" && [llength $words] == 3 && [string match "?*/?*" [lindex $words 2]]} {
    set request [list cut [lindex $words 1] [list pin [lindex $words 2]]]
  } elseif {$command eq "connect"} {
    set pin_words [lrange $words 1 end-1]
    set net_name [lindex $words end]
    if {[llength $pin_words] == 1 && [string match "?*/?*" [lindex $pin_words 0]]} {
      set request [list connect $net_name [list pin [lindex $pin_words 0]]]
    } elseif {[llength $pin_words] == 3 && [regexp {^i[0-9]+$} [lindex $pin_words 0]]} {
      set request [list connect $net_name [list island {*}$pin_words]]
    } elseif {[llength $pin_words] == 4 && [lindex $pin_words 0] eq "near"} {
      set request [list connect $net_name [list near {*}[lrange $pin_words 1 end]]]
    }
  }
  if {$request eq ""} {
    lappend unparsed "line $number ($text)"
    continue
  }
  lappend requests [list $number $text {*}$request]
}
if {[llength $unparsed]} {
  foreach entry $unparsed {
    puts "Spare ECO: unparsed $entry"
  }
  set more [expr {[llength $unparsed] > 1 ? ", with [expr {[llength $unparsed] - 1}] more unparsed lines" : ""}]
  rof_eco_fail "[lindex $unparsed 0] cannot be parsed$more"
}
if {![llength $requests]} {
  rof_eco_fail "$change_file asks for no change"
}
puts "Spare ECO: [llength $requests] requests read"

# Find the pin that a request names
# A spare named by role near a cell is the nearest free one within reach of that cell. The same
# cell and role name the same spare again on later lines of the change.
set chosen [dict create]
set claimed [dict create]
proc rof_eco_find_pin {reference where} {
  global block roles islands chosen claimed reach reach_um dbu
  set kind [lindex $reference 0]
  if {$kind eq "pin"} {
    set name [lindex $reference 1]
    set pin [$block findITerm $name]
    if {$pin eq "NULL"} {
      rof_eco_fail "$where: no pin $name"
    }
    if {[string match spare_* [[$pin getInst] getName]]} {
      rof_eco_fail "$where: name the spare $name by island and role"
    }
    return $pin
  }
  if {$kind eq "island"} {
    lassign $reference kind island role pin_name
    if {![dict exists $islands $island]} {
      rof_eco_fail "$where: no island $island"
    }
    if {![dict exists $roles $role]} {
      rof_eco_fail "$where: no spare role $role, the roles are [join [dict keys $roles] {, }]"
    }
    if {![dict exists $islands $island $role]} {
      rof_eco_fail "$where: island $island has no $role"
    }
    set inst [dict get $islands $island $role]
    if {![dict exists $claimed [$inst getName]] && ![rof_eco_free $inst]} {
      rof_eco_fail "$where: [$inst getName] is already used"
    }
  } else {
    lassign $reference kind cell_name role pin_name
    set key "$cell_name $role"
    set cell [$block findInst $cell_name]
    if {$cell eq "NULL"} {
      rof_eco_fail "$where: no cell $cell_name"
    }
    if {[dict exists $chosen $key]} {
      set inst [dict get $chosen $key]
    } else {
      set matching [lsearch -all -inline -regexp [dict keys $roles] "^[regsub -all {\W} $role {\\&}](_\[0-9\]+)?\$"]
      if {![llength $matching]} {
        rof_eco_fail "$where: no spare role $role, the roles are [join [dict keys $roles] {, }]"
      }
      set inst ""
      set best 0
      dict for {island spares} $islands {
        foreach candidate_role $matching {
          if {![dict exists $spares $candidate_role]} continue
          set candidate [dict get $spares $candidate_role]
          if {[dict exists $claimed [$candidate getName]] || ![rof_eco_free $candidate]} continue
          set distance [rof_eco_distance $cell $candidate]
          if {$distance <= $reach && ($inst eq "" || $distance < $best)} {
            set inst $candidate
            set best $distance
          }
        }
      }
      if {$inst eq ""} {
        rof_eco_fail "$where: no island within $reach_um um of $cell_name offers a free $role"
      }
      dict set chosen $key $inst
      puts [format "Spare ECO: %s, %s %s is %s, %.1f um away" $where $cell_name $role [$inst getName] \
        [expr {double($best) / $dbu}]]
    }
  }
  set pin [$inst findITerm $pin_name]
  if {$pin eq "NULL" || [[$pin getMTerm] getSigType] in {POWER GROUND}} {
    rof_eco_fail "$where: [$inst getName] ([[$inst getMaster] getName]) has no signal pin $pin_name"
  }
  dict set claimed [$inst getName] 1
  return $pin
}

# Apply the change in order
# Each edit is kept as pin, old net and new net, to be undone and made again below.
set edits {}
set created {}
set cut_pins [dict create]
set spare_pins [dict create]
foreach request $requests {
  lassign $request number text command net_name reference
  set where "line $number ($text)"
  if {$command eq "net"} {
    if {[$block findNet $net_name] ne "NULL"} {
      rof_eco_fail "$where: the net $net_name already exists"
    }
    odb::dbNet_create $block $net_name
    lappend created $net_name
    continue
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    rof_eco_fail "$where: no net $net_name, a new net needs a net line first"
  }
  if {[$net getSigType] ni {SIGNAL CLOCK} || [regexp {^spare_i[0-9]+_tie_[0-9]+$} $net_name]} {
    rof_eco_fail "$where: $net_name is a [string tolower [$net getSigType]] or tie net"
  }
  set pin [rof_eco_find_pin $reference $where]
  set pin_name [rof_eco_pin_name $pin]
  set old [$pin getNet]
  set old_name [expr {$old eq "NULL" ? "" : [$old getName]}]
  if {$command eq "cut"} {
    if {$old_name ne $net_name} {
      rof_eco_fail "$where: $pin_name is not on $net_name"
    }
    rof_eco_move $pin ""
    dict set cut_pins $pin_name [list $pin $where]
  } else {
    set spare [string match spare_* [[$pin getInst] getName]]
    if {$old ne "NULL" && !($spare && ![$pin isOutputSignal] && [regexp {^spare_i[0-9]+_tie_[0-9]+$} $old_name])} {
      rof_eco_fail "$where: $pin_name is already on $old_name"
    }
    if {[$pin isOutputSignal] && [llength [lindex [rof_eco_net_pins $net] 0]]} {
      rof_eco_fail "$where: $net_name already has a driver"
    }
    rof_eco_move $pin $net_name
    dict unset cut_pins $pin_name
    if {$spare} {
      dict set spare_pins $pin_name [list $pin $where]
    }
  }
  lappend edits [list $pin $old_name [expr {$command eq "cut" ? "" : $net_name}] $where]
}

# Check that the change leaves no cut input open and no net driven twice
dict for {pin_name entry} $cut_pins {
  lassign $entry pin where
  if {![$pin isOutputSignal]} {
    rof_eco_fail "$where: $pin_name is left open"
  }
}
set touched {}
foreach edit $edits {
  lassign $edit pin old_name new_name where
  foreach name [list $old_name $new_name] {
    if {$name ne "" && $name ni $touched} {
      lappend touched $name
    }
  }
}

# Count the loads that the change adds to each net
# Liberty's default_max_fanout is 8, and a net that already drives eight loads is tapped behind a
# spare inverter pair instead.
set max_fanout 8
set added {}
foreach edit $edits {
  lassign $edit pin old_name new_name where
  if {$new_name ne "" && ![$pin isOutputSignal]} {
    dict incr added $new_name
  }
}
foreach net_name $touched {
  lassign [rof_eco_net_pins [$block findNet $net_name]] drivers loads
  if {[dict exists $added $net_name] && [llength $loads] > $max_fanout} {
    rof_eco_fail "$net_name ends with [llength $loads] loads, over the fanout limit of $max_fanout"
  }
  if {[llength $drivers] > 1} {
    rof_eco_fail "$net_name ends with [llength $drivers] drivers ([join [lmap pin $drivers {rof_eco_pin_name $pin}] {, }])"
  }
  if {[llength $loads] && ![llength $drivers]} {
    rof_eco_fail "$net_name ends with [llength $loads] loads and no driver"
  }
  if {$net_name in $created && ![llength $loads]} {
    rof_eco_fail "the new net $net_name ends with no load"
  }
}

# Check the reach of every spare pin
# A spare input must lie within reach of the nearest other pin of its net, and a spare output
# within reach of every load that it drives.
dict for {pin_name entry} $spare_pins {
  lassign $entry pin where
  set net [$pin getNet]
  lassign [rof_eco_net_pins $net] drivers loads
  set others [lsearch -all -inline -not -exact [concat $drivers $loads] $pin]
  if {![llength $others]} {
    rof_eco_fail "$where: $pin_name is the only pin of [$net getName]"
  }
  set distances [lsort -integer [lmap other $others {rof_eco_distance $pin $other}]]
  if {[$pin isOutputSignal]} {
    set distance [lindex $distances end]
    set measure "the farthest load"
  } else {
    set distance [lindex $distances 0]
    set measure "the nearest pin"
  }
  if {$distance > $reach} {
    rof_eco_fail [format "%s: %s lies %.1f um from %s of %s, beyond the %s um reach" $where $pin_name \
      [expr {double($distance) / $dbu}] $measure [$net getName] $reach_um]
  }
}

# Report the change
puts [format "Spare ECO: %-4s %-44s %-32s %s" line pin from to]
foreach edit $edits {
  lassign $edit pin old_name new_name where
  regexp {^line ([0-9]+)} $where -> number
  puts [format "Spare ECO: %-4s %-44s %-32s %s" $number [rof_eco_pin_name $pin] \
    [expr {$old_name eq "" ? "(open)" : $old_name}] [expr {$new_name eq "" ? "(open)" : $new_name}]]
}
puts "Spare ECO: [llength $edits] pins rewired, [llength $created] nets added, [dict size $claimed] spares used"

# Undo the change before the incremental route starts
# The global router follows only the edits made after -start_incremental. The change is checked
# on the database first and made again once the router follows, so that a bad change fails
# before any routing starts.
foreach edit [lreverse $edits] {
  lassign $edit pin old_name new_name
  rof_eco_move $pin $old_name
}
foreach net_name $created {
  odb::dbNet_destroy [$block findNet $net_name]
}

# Load the routing setup
source $::env(ROF_ROUTING_SETUP)
puts "Spare ECO: routing [llength $touched] nets"
global_route -start_incremental

# Make the change again
foreach net_name $created {
  odb::dbNet_create $block $net_name
}
foreach edit $edits {
  lassign $edit pin old_name new_name
  rof_eco_move $pin $new_name
}

# Remove the wires of every touched net
proc rof_eco_unwire {net_names} {
  global block
  foreach net_name $net_names {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
rof_eco_unwire $touched
set rerouted $touched

# Note the wiring of every other net
# The detailed router also moves wires of nearby nets. A wire is taken as moved when its count of
# entries or shapes changes, which can miss a move that keeps both.
set marks [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set marks [$net getName] "[$wire length] [$wire count]"
  }
}

# Route the touched nets
# Antenna repair by layer jumpers changes only metal, so the base layers stay as released.
global_route -end_incremental
repair_antennas -jumper_only
set route_args [list -output_drc $output/spare_eco_drc.rpt -verbose 1]

# Route in detail, again after each stop on a pin without access
# DRT-1231 can stop the router on nets that the change never touched. Their wires are removed
# too and the route is run again.
for {set attempt 1} {1} {incr attempt} {
  set route_log ""
  if {![catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {
    break
  }
  if {$message ne "DRT-1231" || $attempt == 3} {
    rof_eco_fail "detailed_route stopped with $message on attempt $attempt"
  }
  set stuck {}
  foreach line [split $route_log "\n"] {
    if {![string match "*DRT-1231*" $line]} continue
    foreach word [regexp -all -inline {\S+} $line] {
      set word [string trimright $word ".,:;)"]
      set word [string trimleft $word "("]
      set pin [$block findITerm $word]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        lappend stuck [[$pin getNet] getName]
      }
    }
  }
  set stuck [lsort -unique $stuck]
  if {![llength $stuck]} {
    rof_eco_fail "detailed_route stopped with DRT-1231 and named no pin of a net"
  }
  puts "Spare ECO: DRT-1231 on attempt $attempt, wires removed from [join $stuck {, }] as well"
  rof_eco_unwire $stuck
  set rerouted [lsort -unique [concat $rerouted $stuck]]
}

# List the nets whose wires moved
set moved {}
dict for {net_name mark} $marks {
  if {$net_name in $rerouted} continue
  set wire [[$block findNet $net_name] getWire]
  if {$wire eq "NULL" || "[$wire length] [$wire count]" ne $mark} {
    lappend moved $net_name
  }
}
puts "Spare ECO: [llength $rerouted] nets rerouted: [join $rerouted {, }]"
puts "Spare ECO: wires of [llength $moved] other nets moved[expr {[llength $moved] ? ": [join $moved {, }]" : ""}]"

# Check the routes and antennas
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $output/spare_eco_antennas.rpt]
set routed [design_is_routed]
puts "Spare ECO: $violations router violations, $antennas antenna nets, every net routed: [expr {$routed ? "yes" : "no"}]"
if {$violations > 0 || $antennas > 0 || !$routed} {
  write_db $output/spare_eco_unclean.odb
  rof_eco_fail "the routed change is not clean, see spare_eco_unclean.odb"
}

# Write the changed database
write_db $output/6_1_fill.odb
puts "Spare ECO: PASS, 6_1_fill.odb written to $output"
