# Bad databases for the reset-free check self-test

read_db $::env(ROF_STAGE_ODB)
set block [ord::get_db_block]
set design [$block getName]

# Follow a pin back through buffers and inverters to its driving instance
proc driver_inst {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "NULL"
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set iterm [$inst findITerm A]
  }
}

# Find a live reset net, the one of the first flop whose RESET_B is not driven by a tie cell
set reset_net "NULL"
foreach inst [$block getInsts] {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
  set driver [driver_inst $reset]
  if {$driver ne "NULL" && ![string match sg13g2_tie* [[$driver getMaster] getName]]} {
    set reset_net [$reset getNet]
    break
  }
}
if {$reset_net eq "NULL"} {
  puts "Bad input: no live reset net found in $design"
  exit 1
}

# Reconnect the RESET_B of a flop to the live reset net and write the copy
proc write_bad_copy {flop file} {
  global reset_net
  set reset [$flop findITerm RESET_B]
  $reset disconnect
  $reset connect $reset_net
  write_db $::env(ROF_BAD_DIR)/$file
  puts "Bad input: [$flop getName]/RESET_B on [$reset_net getName] in $file"
  $reset disconnect
}

# Take the flop behind B_ADDR[0] of the first SRAM
set sram_flop "NULL"
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
    set sram_flop [driver_inst [$inst findITerm {B_ADDR[0]}]]
    break
  }
}
if {$sram_flop eq "NULL" || [$sram_flop findITerm RESET_B] eq "NULL"} {
  puts "Bad input: no flop found behind an SRAM address pin of $design"
  exit 1
}
set original [[$sram_flop findITerm RESET_B] getNet]
write_bad_copy $sram_flop sram_reset.odb
[$sram_flop findITerm RESET_B] connect $original

# Take the source of the first stage of the accept FIFO write pointer at the top
if {$design eq "rof_top"} {
  set pointer_flop "NULL"
  foreach inst [$block getInsts] {
    if {[string match {u_accept_fifo/u_write_sync/*first_stage*} [$inst getName]]} {
      set pointer_flop [driver_inst [$inst findITerm D]]
      break
    }
  }
  if {$pointer_flop eq "NULL" || [$pointer_flop findITerm RESET_B] eq "NULL"} {
    puts "Bad input: no source flop found for u_accept_fifo/u_write_sync"
    exit 1
  }
  write_bad_copy $pointer_flop pointer_reset.odb
}
