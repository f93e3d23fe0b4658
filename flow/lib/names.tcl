# Net name procedures

# Rename every net that has the name of an instance
# insert_buffer numbers the buffer and the net that it gives the same way, so the two can end up
# with one name, which a Verilog netlist cannot hold.
proc rof_rename_clashing_nets {} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      set new ${name}_net
      while {[$block findNet $new] ne "NULL"} {
        set new ${new}_1
      }
      $net rename $new
      incr count
    }
  }
  puts "Net names: $count nets renamed away from instance names"
}
