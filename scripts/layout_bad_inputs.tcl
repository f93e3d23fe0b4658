# Bad databases for the layout check

set mode $::env(ROF_BAD_MODE)
read_db $::env(ROF_STAGE_ODB)
set block [ord::get_db_block]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]

# Move a fixed instance by a distance in microns
proc shift {inst dx dy} {
  global scale
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + round($dx * $scale)}] [expr {$y + round($dy * $scale)}]
  $inst setPlacementStatus $status
}

switch $mode {
  top {
    # Move u_part1 20 um west, which narrows one channel and widens the next
    set inst [$block findInst u_part1]
    shift $inst -20.0 0.0
    write_db $::env(ROF_BAD_DIR)/moved_partition.odb
    puts "Bad input: u_part1 moved 20 um west in moved_partition.odb"
  }
  partition {
    # Move the second SRAM 10 um south into its channel
    set inst [$block findInst {u_latency_buffer/bank\[1\].u_sram/u_macro}]
    if {$inst eq "NULL"} {
      puts "FAIL: no SRAM u_latency_buffer/bank\[1\] in [$block getName]"
      exit 1
    }
    shift $inst 0.0 -10.0
    write_db $::env(ROF_BAD_DIR)/narrow_channel.odb
    puts "Bad input: [$inst getName] moved 10 um south in narrow_channel.odb"
    shift $inst 0.0 10.0

    # Remove every second logic cell
    # Spare cells are dont_touch, which the database will not destroy, so they stay.
    set removed 0
    set spares 0
    set victims {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE"} continue
      if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} continue
      if {[string match spare_* [$inst getName]]} {
        incr spares
        continue
      }
      if {[incr removed] % 2} {
        lappend victims $inst
      }
    }
    foreach inst $victims {
      odb::dbInst_destroy $inst
    }
    write_db $::env(ROF_BAD_DIR)/thinned.odb
    puts "Bad input: [llength $victims] logic cells removed in thinned.odb, $spares spare cells kept"
  }
}
