# Partition scan chains

source $::env(ROF_ROOT)/flow/lib/scan.tcl

# Stitch by location once the cells are placed
# Chain 0 takes every bc_clk flop and chains 1 to 3 share the core_clk flops.
rof_scan_stitch {{bc_clk 0} {core_clk 1 2 3}}
estimate_parasitics -placement

# Join the supplies of the port buffers that placement added
global_connect
