# TopMetal2 supply shapes of a database

read_db $::env(ROF_STAGE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer TopMetal2]
if {$layer eq "NULL"} {
  puts "FAIL: the technology has no TopMetal2"
  exit 1
}

# Write every TopMetal2 box of the special wires, vias included
set handle [open $::env(ROF_SHAPES) w]
puts $handle "dbu [expr {1.0 / [$tech getDbUnitsPerMicron]}]"
set count 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        if {[$sbox getTechLayer] eq $layer} {
          puts $handle "[$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]"
          incr count
        }
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      lassign [$sbox getViaXY] x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne $layer} continue
        puts $handle "[expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]"
        incr count
      }
    }
  }
}
close $handle
puts "Wrote $count TopMetal2 boxes of the special wires of [$block getName] to $::env(ROF_SHAPES)"
