# Top scan chains

source $::env(ROF_ROOT)/flow/lib/scan.tcl

# Stitch by location once the cells are placed
# Each partition's chains join the top's chains of the same clock: chain 0 on bc_clk, chains
# 1 to 5 on core_clk, chain 6 on link_clk and chain 7 on hclk.
set segments {}
foreach partition {u_part0 u_part1 u_part2 u_part3} {
  lappend segments [list $partition {scan_in[0]} {scan_out[0]} bc_clk]
  foreach chain {1 2 3} {
    lappend segments [list $partition "scan_in\[$chain\]" "scan_out\[$chain\]" core_clk]
  }
}
rof_scan_stitch {{bc_clk 0} {core_clk 1 2 3 4 5} {link_clk 6} {hclk 7}} $segments
estimate_parasitics -placement

# Join the supplies of the port buffers that placement added
global_connect
