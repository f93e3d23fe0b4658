include = "signoff/rof_top.limits.toml"
design = "designs/rof_top.json"
patience = 4

[vars]
views = "build/flow/rof_partition/results/ihp-sg13g2/rof_partition/base"

[files]
synth = "build/flow/rof_top/results/ihp-sg13g2/rof_top/base/1_2_yosys.v"
odb = "build/flow/rof_top/results/ihp-sg13g2/rof_top/base/6_final.odb"
gds = "build/flow/rof_top/results/ihp-sg13g2/rof_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rof_top/rof_top.sdc", "constraints/rof_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rof_top/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "rof_partition"
lef = "$views/rof_partition.lef"
gds = "$views/6_final.gds"
lib = { slow = "$views/rof_partition_slow.lib", fast = "$views/rof_partition_fast.lib", typical = "$views/rof_partition_typ.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"

# every port: the board's buffer and load
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# scan ports outside shift: half of each chain's clock period, 10 ns at most
[[timing.port]]
name = ["scan_in[0]", "scan_in[7]"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out[0]", "scan_out[7]"]
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]"]
modes = ["func"]
input_ns = [0.0, 4.255]

[[timing.port]]
name = ["scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]"]
modes = ["func"]
output_ns = [0.0, 4.255]

[[timing.port]]
name = ["scan_in[6]"]
modes = ["func"]
input_ns = [0.0, 6.25]

[[timing.port]]
name = ["scan_out[6]"]
modes = ["func"]
output_ns = [0.0, 6.25]

# functional ports in shift: the functional budgets
[[timing.port]]
name = ["tower*"]
modes = ["shift"]
input_ns = [0.0, 11.2]

[[timing.port]]
name = ["ttc_accept", "ttc_bc0"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["ttc_busy"]
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["daq_data*", "daq_valid"]
modes = ["shift"]
output_ns = [0.0, 5.6]

[[timing.port]]
name = ["daq_ready"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes = ["shift"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = ["hrdata*", "hreadyout", "hresp"]
modes = ["shift"]
output_ns = [0.0, 9.0]
