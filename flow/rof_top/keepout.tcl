# Top keep-outs and clock root

source $::env(ROF_ROOT)/flow/lib/macros.tcl

# Keep cells out of a halo around every partition and SRAM
# The stock macro placer counts blockages as taken area, so they are made only after its stage.
set halo $::env(ROF_MACRO_HALO_UM)
foreach macro [concat [rof_macros rof_partition 4] [rof_macros RM_IHPSG13_2P_256x32_c2_bm_bist 2]] {
  rof_macro_keepout $macro $halo
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Partition clock gates at the clock root
# The eight gates sit in one row under the clock pins at the middle of the north edge, so
# that each partition's trunk starts at the same point. They are placed once the rows are
# cut, since cut_rows leaves whole any row that holds a fixed cell.
set block [ord::get_db_block]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($scale)}]
set core_x2 [expr {[$core xMax] / double($scale)}]
set core_y2 [expr {[$core yMax] / double($scale)}]
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
set gate_width [rof_macro_width [lindex $gates 0]]
set x [expr {($core_x1 + $core_x2) / 2.0 - [llength $gates] * ($gate_width + 4.0) / 2.0}]
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  rof_place_cell $gate $x [expr {$core_y2 - 20.0}]
  set x [expr {$x + $gate_width + 4.0}]
}
