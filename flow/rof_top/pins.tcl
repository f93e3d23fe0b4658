# Top pins

source $::env(ROF_ROOT)/flow/lib/pins.tcl

set block [ord::get_db_block]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] dx] / double($scale)}]
set height [expr {[[$block getDieArea] dy] / double($scale)}]
set centre [expr {$width / 2.0}]

# Tower buses on the south edge, each bit under the partition pin that it feeds
foreach index {0 1 2 3} {
  set partition [$block findInst u_part$index]
  lassign [$partition getLocation] left bottom
  set master [$partition getMaster]
  foreach bit [rof_ports "tower${index}_data\[*\] tower${index}_valid"] {
    set pin [string map [list "tower${index}_" "tower_"] $bit]
    set box [[$master findMTerm $pin] getBBox]
    set x [expr {($left + ([$box xMin] + [$box xMax]) / 2.0) / $scale}]
    rof_place_edge south [list $bit] $x $x
  }
}

# Trigger on the west edge beside the trigger logic at the west end of the strip
set strip [expr {[[[$block findInst u_part0] getBBox] yMax] / double($scale)}]
rof_place_edge west [rof_ports {ttc_accept ttc_bc0 ttc_busy}] [expr {$strip + 100.0}] [expr {$strip + 140.0}]

# DAQ port and its clock on the east edge under the output FIFO
# The FIFO SRAMs stand 10 um from the east edge, so the pins stay below them, where the prefetch
# registers are. Pins beside the SRAMs overflowed that gap in global routing.
set fifo_bottom $height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    set fifo_bottom [expr {min($fifo_bottom, [[$inst getBBox] yMin] / double($scale))}]
  }
}
rof_place_edge east [rof_ports {link_clk link_rst_n}] [expr {$strip + 20.0}] [expr {$strip + 28.0}]
rof_place_edge east [rof_ports {daq_ready daq_valid daq_data[*]}] [expr {$strip + 40.0}] [expr {$fifo_bottom - 10.0}]

# Core and beam clocks with their resets at the middle of the north edge
rof_place_edge north {core_rst_n core_clk} [expr {$centre - 16.0}] [expr {$centre - 4.0}]
rof_place_edge north {bc_clk bc_rst_n} [expr {$centre + 4.0}] [expr {$centre + 16.0}]

# AHB-Lite slave on the north edge between the trigger and the clock root
set ahb_start [expr {$width * 0.2}]
rof_place_edge north {hclk hresetn} $ahb_start [expr {$ahb_start + 8.0}]
rof_place_edge north [rof_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hrdata[*] hreadyout hresp}] \
  [expr {$ahb_start + 20.0}] [expr {$centre - 200.0}]

# Test pins on the north edge east of the clock root
rof_place_edge north [rof_ports {scan_en test_mode scan_in[*] scan_out[*]}] \
  [expr {$centre + 100.0}] [expr {$centre + 200.0}]
