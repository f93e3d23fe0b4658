# Partition pins

source $::env(ROF_ROOT)/flow/lib/pins.tcl

set block [ord::get_db_block]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] dx] / double($scale)}]
set centre [expr {$width / 2.0}]

# Tower bus along the south edge, in bit order under the capture registers
rof_place_edge south [rof_ports {tower_data[*] tower_valid}] 20.0 [expr {$width - 20.0}]

# Crossing count on the east edge beside the capture registers
# The count comes down the channel between partitions from the trigger in the top strip and
# is registered by the capture logic with the tower data, so it enters at the south end of
# the east edge.
rof_place_edge east [rof_ports {wr_count[*]}] 60.0 120.0

# Clocks and resets at the middle of the north edge
rof_place_edge north {core_rst_n core_clk} [expr {$centre - 16.0}] [expr {$centre - 4.0}]
rof_place_edge north {bc_clk bc_rst_n} [expr {$centre + 4.0}] [expr {$centre + 16.0}]

# Test, configuration and read command west of the clocks
rof_place_edge north [rof_ports {scan_en test_mode scan_in[*] scan_out[*]}] 20.0 60.0
rof_place_edge north [rof_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] cfg_rdata[*] part_ready}] \
  80.0 [expr {$centre - 150.0}]
rof_place_edge north [rof_ports {rd_valid rd_start[*] rd_window[*] rd_seq[*] rd_credit}] \
  [expr {$centre - 130.0}] [expr {$centre - 30.0}]

# Fragment port east of the clocks, above the derandomizer
rof_place_edge north [rof_ports {frag_grant frag_valid frag_last frag_data[*]}] \
  [expr {$centre + 40.0}] [expr {$width - 20.0}]
