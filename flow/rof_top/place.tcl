# Top scan chains

source $::env(ROF_ROOT)/flow/lib/scan.tcl
source $::env(ROF_ROOT)/flow/rof_top/scan_balance.tcl

# Weigh each partition chain by the flops on it in the partition's final database
if {![info exists ::env(PARTITION_VIEWS)]} {
  utl::error FLW 960 "Scan: PARTITION_VIEWS is not set, so the partition chains cannot be weighed"
}
set partition_flops [rof_segment_flops $::env(PARTITION_VIEWS)/6_final.odb]
puts "Scan: [lindex $partition_flops 0] chains of [join [dict values [lindex $partition_flops 1]] {, }] flops"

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
rof_scan_balance {{bc_clk 0} {core_clk 1 2 3 4 5} {link_clk 6} {hclk 7}} $segments $partition_flops
estimate_parasitics -placement

# Join the supplies of the port buffers that placement added
global_connect
