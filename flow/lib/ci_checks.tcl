# Placed database checks

# Every check counts its failures and the script exits non-zero if any failed. Messages that
# the timer prints about objects it cannot find are counted by the caller from the log.
set failures 0
proc rof_fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

# Load the database and the committed constraints at the slow corner
foreach lib [split $::env(ROF_SLOW_LIBS)] {
  read_liberty $lib
}
read_db $::env(ROF_STAGE_ODB)
read_sdc $::env(ROF_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
puts "Checks: [file tail $::env(ROF_STAGE_ODB)] with [file tail $::env(ROF_SDC)]"

set block [ord::get_db_block]

# Constraints
# check_setup reports unclocked registers, missing port delays, loops and unconstrained
# endpoints, each as a line that starts with Warning.
puts "Check: constraints"
set report [file join [file dirname $::env(ROF_STAGE_ODB)] ci_check_setup.txt]
sta::redirect_file_begin $report
check_setup -verbose
sta::redirect_file_end
set handle [open $report]
set text [read $handle]
close $handle
# Accept unclocked register pins only where every one is a spare flop's tied clock
set warning ""
set listed {}
foreach line [concat [split $text "\n"] [list "Warning: end"]] {
  if {[string match "Warning*" $line]} {
    if {$warning ne ""} {
      set others [lsearch -all -inline -not -glob $listed spare_*_dfrbp_*/CLK]
      if {[string match "*unclocked register/latch pins*" $warning] && [llength $listed] && ![llength $others]} {
        puts "Check: [llength $listed] unclocked register pins, all spare flops with their clock tied low"
      } else {
        rof_fail "check_setup: $warning [lrange $others 0 4]"
      }
    }
    set warning $line
    set listed {}
  } elseif {[string match "  *" $line] && [string trim $line] ne ""} {
    lappend listed [string trim $line]
  }
}

# Macros
# Every macro is fixed, lies inside the core on the manufacturing grid, and overlaps no other.
puts "Check: macros"
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    rof_fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    rof_fail "macro $name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    rof_fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] <= 0} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      rof_fail "macros $name and [$other getName] overlap"
    }
  }
}
puts "  [llength $macros] macros"

# Supply connections
# Every power and ground pin of every instance is on a supply net, and each supply net passes
# the grid check.
puts "Check: supplies"
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      incr open
      if {$open <= 20} {
        rof_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$open > 20} {
  rof_fail "[expr {$open - 20}] more supply pins are not on a supply net"
}
# Macro supply pins
# Each supply pin of a macro must touch a via of its net's grid on the pin's own layer.
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set touched 0
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia]} continue
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          if {[[$via getBottomLayer] getName] ne [$layer getName]} continue
          if {[$sbox xMin] < [$rect xMax] && [$sbox xMax] > [$rect xMin] && [$sbox yMin] < [$rect yMax] && [$sbox yMax] > [$rect yMin]} {
            set touched 1
            break
          }
        }
        if {$touched} break
      }
      if {$touched} break
    }
    if {!$touched} {
      rof_fail "supply pin [$inst getName]/$pin has no via to the grid"
    }
  }
}

# Grid shapes of each supply net
# Before legalization the cells stand off the rails, so only the grid itself is judged then.
set legal 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  lassign [$inst getLocation] x y
  set on_row 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax] && ($x - [$box xMin]) % [$row getSpacing] == 0} {
      set on_row 1
      break
    }
  }
  if {!$on_row} {
    set legal 0
    break
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {$legal} {
    set result [catch {check_power_grid -net [$net getName]} connected]
  } else {
    set result [catch {check_power_grid -net [$net getName] -floorplanning} connected]
  }
  if {$result || !$connected} {
    rof_fail "power grid of [$net getName] is not connected: $connected"
  } elseif {$legal} {
    puts "  grid of [$net getName] connected to every instance"
  } else {
    puts "  grid of [$net getName] connected; cells are not legalized yet, so their rail contacts are not judged"
  }
}

if {$failures} {
  puts "Checks: $failures failed"
  exit 1
}
puts "Checks: all passed"
