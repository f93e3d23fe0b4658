# Top floorplan

source $::env(ROF_ROOT)/flow/lib/scan.tcl
source $::env(ROF_ROOT)/flow/lib/macros.tcl

# Swap in scan flops before the power grid
rof_scan_replace scan_en

set block [ord::get_db_block]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($scale)}]
set core_x2 [expr {[$core xMax] / double($scale)}]
set core_y2 [expr {[$core yMax] / double($scale)}]

# Partition row
# The four partitions stand in a row 30 um above the south edge, u_part0 in the west, with
# their tower pins over the tower bus pins of the die. The channel is taken to the site grid,
# so that it stays within its width.
set partitions [rof_macros rof_partition 4]
set partition_width [rof_macro_width [lindex $partitions 0]]
set site [rof_site_width]
set channel [expr {floor($::env(ROF_PARTITION_CHANNEL_UM) / $site) * $site}]
set row_width [expr {4 * $partition_width + 3 * $channel}]
set x [expr {($core_x1 + $core_x2 - $row_width) / 2.0}]
foreach partition $partitions {
  rof_place_macro $partition $x 30.0 R0
  set x [expr {$x + $partition_width + $channel}]
}

# Output FIFO SRAMs
# Both stand side by side at the east end of the top strip, flush with the north edge, with
# their pins facing south into the strip and towards the DAQ pins on the east edge.
set fifo [rof_macros RM_IHPSG13_2P_256x32_c2_bm_bist 2]
set sram_width [rof_macro_width [lindex $fifo 0]]
set sram_height [rof_macro_height [lindex $fifo 0]]
set gap [expr {2 * $::env(ROF_MACRO_HALO_UM)}]
set x [expr {$core_x2 - 2 * $sram_width - $gap}]
foreach sram $fifo {
  rof_place_macro $sram $x [expr {$core_y2 - $sram_height}] R0
  set x [expr {$x + $sram_width + $gap}]
}
