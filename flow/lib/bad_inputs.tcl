# Bad databases for the check self-tests

read_db $::env(ROF_STAGE_ODB)
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set first [lindex $macros 0]
set second [lindex $macros 1]

# Mirror one SRAM, so that its pins face away from its channel
set orient [expr {[$first getOrient] eq "R0" ? "MX" : "R0"}]
lassign [$first getLocation] x y
$first setPlacementStatus PLACED
$first setOrient $orient
$first setLocation $x $y
$first setPlacementStatus FIRM
write_db $::env(ROF_BAD_DIR)/mirrored.odb
puts "Bad input: [$first getName] turned to $orient in mirrored.odb"

# Move a second macro off the grid onto the first, and open one cell's supply pin
$second setPlacementStatus PLACED
$second setLocation [expr {$x + 3}] [expr {$y + 3}]
$second setPlacementStatus FIRM
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set supply [$inst findITerm VDD]
  if {$supply ne "NULL"} {
    $supply disconnect
    puts "Bad input: [$inst getName]/VDD disconnected in broken.odb"
    break
  }
}
write_db $::env(ROF_BAD_DIR)/broken.odb
puts "Bad input: [$second getName] moved onto [$first getName], off the grid, in broken.odb"
