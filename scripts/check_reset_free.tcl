# Reset-free flops check

read_db $::env(ROF_STAGE_ODB)
set block [ord::get_db_block]
set design [$block getName]
puts "Reset-free check of $design in [file tail $::env(ROF_STAGE_ODB)]"

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

# Synchronizers whose source may be reset asynchronously
# Each is a single-bit level or a four-phase handshake. Its source is cleared by its own domain's
# reset, and the far side is cleared by its own reset and resamples the level afterwards, so an
# asynchronous clear of the source is seen as one clean transition, never as a false count.
set reset_allowed {
  u_read_sequencer/u_refill_sync
    "first_written and filled, bc levels set once after the release and cleared by the bc reset"
  u_ahb_slave/u_core_sync
    "bridge acknowledge of the four-phase handshake, and the core reset state"
  u_core_bridge/u_request_sync
    "bridge request of the four-phase handshake, cleared by hresetn"
  u_clock_reset/u_bc_gate_sync
    "one bc gate request level per partition"
  u_clock_reset/u_bc_release_sync
    "one bc reset release level per partition"
  u_clock_reset/u_refilled_sync
    "one refilled level per partition"
  u_event_builder/u_bc_reset_sync
    "bc reset state, which is asserted asynchronously by its nature"
  u_event_builder/u_flag_sync
    "orbit error and bc reset flags, acknowledged through u_trigger/u_ack_sync"
  u_trigger/u_ack_sync
    "acknowledges of the orbit error and bc reset flags"
  u_output_fifo/u_request_sync
    "link restart request of the four-phase handshake"
  u_output_fifo/u_ack_sync
    "link restart acknowledge of the four-phase handshake"
  u_output_fifo/u_publish_ack_sync
    "publish acknowledge of the four-phase handshake that carries the held write pointer"
}

# Cell classes by master
proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"
                && [$master findMTerm Q] ne "NULL"}]
}
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}
proc is_inverter {inst} {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}
proc is_clock_gate {inst} {
  return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

# Trace a pin back through repeaters
# The result is a kind (flop, tie, supply, port, logic, open), the instance or port name, and the
# constant level where the kind is tie or supply.
proc trace_back {iterm} {
  set inversions 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list open [[$iterm getInst] getName] {}]
    }
    if {[$net getSigType] eq "POWER"} {
      return [list supply [$net getName] [expr {1 ^ ($inversions % 2)}]]
    }
    if {[$net getSigType] eq "GROUND"} {
      return [list supply [$net getName] [expr {$inversions % 2}]]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName] {}]
        }
      }
      return [list open [$net getName] {}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_flop $inst]} {
      return [list flop [$inst getName] {}]
    }
    if {$master eq "sg13g2_tiehi"} {
      return [list tie [$inst getName] [expr {1 ^ ($inversions % 2)}]]
    }
    if {$master eq "sg13g2_tielo"} {
      return [list tie [$inst getName] [expr {$inversions % 2}]]
    }
    if {![is_repeater $inst]} {
      return [list logic [$inst getName] {}]
    }
    if {[is_inverter $inst]} {
      incr inversions
    }
    set iterm [$inst findITerm A]
  }
}

# Give the port that clocks a flop, through repeaters and clock gates
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "open"
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      return "open"
    }
    set cell [$driver getInst]
    if {[is_clock_gate $cell]} {
      set iterm [$cell findITerm CLK]
    } elseif {[is_repeater $cell]} {
      set iterm [$cell findITerm A]
    } else {
      return "logic [$cell getName]"
    }
  }
  return "open"
}

# Give the asynchronous controls of a flop that are not tied inactive
proc live_controls {inst} {
  set live {}
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    lassign [trace_back $iterm] kind name level
    if {!($kind in {tie supply} && $level == 1)} {
      lappend live "$pin from $kind $name"
    }
  }
  return $live
}

# Flops at the SRAM inputs
puts "SRAM inputs"
set sram_flops {}
set macros 0
set tied_pins 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} continue
  incr macros
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^[AB]_((ADDR|DIN|BM)\[[0-9]+\]|MEN|WEN|REN)$} $pin]} continue
    lassign [trace_back $iterm] kind name level
    switch $kind {
      flop {
        dict lappend sram_flops $name "[$inst getName]/$pin"
      }
      tie -
      supply {
        incr tied_pins
      }
      default {
        fail "[$inst getName]/$pin is driven by $kind $name, not by a flop through buffers"
      }
    }
  }
}
set sram_violations 0
dict for {name pins} $sram_flops {
  set live [live_controls [$block findInst $name]]
  if {[llength $live] > 0} {
    incr sram_violations
    fail "$name drives [lindex $pins 0] and has [join $live {, }]"
  }
}
puts "$macros SRAM macros, [dict size $sram_flops] flops at their inputs, $tied_pins pins tied off,\
      $sram_violations flops with a live asynchronous control"
if {[dict size $sram_flops] == 0} {
  fail "no flop drives an SRAM input"
}

# Sources of the synchronizer first stages
puts "Synchronizer sources"
set synchronizers 0
set checked 0
set allowed 0
set crossing_violations 0
set matched {}
foreach modinst [$block getModInsts] {
  if {![string match {rof_sync$*} [[$modinst getMaster] getName]] && [[$modinst getMaster] getName] ne "rof_sync"} {
    continue
  }
  incr synchronizers
  set path [$modinst getHierarchicalName]
  set prefix "$path/"
  set reason ""
  if {[dict exists $reset_allowed $path]} {
    set reason [dict get $reset_allowed $path]
    dict set matched $path 1
  }
  set stages {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && [is_flop $inst]} {
      lappend stages $inst
    }
  }
  if {[llength $stages] == 0} {
    fail "$path has no flops"
    continue
  }
  foreach stage $stages {
    lassign [trace_back [$stage findITerm D]] kind name level
    if {$kind eq "flop" && [string first $prefix $name] == 0} continue
    if {$kind ne "flop"} {
      if {$reason eq ""} {
        fail "[$stage getName] samples $kind $name, not a flop through buffers"
      } else {
        incr allowed
      }
      continue
    }
    set source [$block findInst $name]
    set source_clock [clock_root $source]
    set stage_clock [clock_root $stage]
    if {$source_clock eq $stage_clock} {
      puts "note: [$stage getName] samples $name of its own clock $stage_clock"
      continue
    }
    if {$reason ne ""} {
      incr allowed
      continue
    }
    incr checked
    set live [live_controls $source]
    if {[llength $live] > 0} {
      incr crossing_violations
      fail "$name ($source_clock) feeds $path ($stage_clock) and has [join $live {, }]"
    }
  }
}
puts "$synchronizers synchronizers, $checked pointer source flops checked, $allowed flag or handshake\
      sources allowed a reset, $crossing_violations with a live asynchronous control"
dict for {path reason} $reset_allowed {
  if {[dict exists $matched $path]} {
    puts "allowed: $path, $reason"
  }
}
if {$checked + $allowed == 0} {
  fail "no synchronizer source flop found"
}

# Expect Gray pointers at the top
# The partition has none, because its SRAM is its only bc to core crossing apart from two levels.
if {$design eq "rof_top" && $checked == 0} {
  fail "no Gray pointer source flop found in rof_top"
}

if {$failures > 0} {
  puts "Reset-free check of $design: $failures failures"
  exit 1
}
puts "Reset-free check of $design: pass"
