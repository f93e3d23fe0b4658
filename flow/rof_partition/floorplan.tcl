# Partition floorplan

source $::env(ROF_ROOT)/flow/lib/scan.tcl
source $::env(ROF_ROOT)/flow/lib/macros.tcl

# Swap in scan flops before the power grid
rof_scan_replace scan_en

# Latency buffer column
# The four SRAMs stand in one column against the west edge, in two pairs that face each other
# across a logic channel. The lower SRAM of a pair is mirrored (MX) so that its pins face up,
# and the upper one stays in R0 with its pins facing down. The pairs stand back to back with
# room for both halos. Capture lies south of the column, and zero suppression, packing and the
# derandomizer lie north of it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x [expr {[$core xMin] / double($scale)}]
set core_y [expr {[$core yMin] / double($scale)}]
set south_region $::env(ROF_SOUTH_REGION_UM)

# Every signal of the two SRAMs that face a channel leaves it at its east end on Metal3 and
# Metal5 alone, about 240 nets with the logic that the placer adds there. The channels are
# 70 um, which gives about 300 tracks there after the routing derates.
set channel 70.0
set pair_gap [expr {2 * $::env(ROF_MACRO_HALO_UM)}]

set srams [rof_macros RM_IHPSG13_2P_512x32_c2_bm_bist 4]
set sram_height [rof_macro_height [lindex $srams 0]]
set y [expr {$core_y + $south_region}]
foreach {lower upper} $srams {
  rof_place_macro $lower $core_x $y MX
  set y [expr {$y + $sram_height + $channel}]
  rof_place_macro $upper $core_x $y R0
  set y [expr {$y + $sram_height + $pair_gap}]
}
