include = "signoff/rof_partition.limits.toml"
design = "designs/rof_partition.json"
patience = 4

[files]
synth = "build/flow/rof_partition/results/ihp-sg13g2/rof_partition/base/1_2_yosys.v"
odb = "build/flow/rof_partition/results/ihp-sg13g2/rof_partition/eco/6_final.odb"
gds = "build/flow/rof_partition/results/ihp-sg13g2/rof_partition/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rof_partition/rof_partition.sdc", "constraints/rof_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rof_partition/shift.sdc"]

# a model with the kit's ports and behaviour that can also invert a stored bit, for the parity run
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/rof_sram_512x32_model.sv"]

# the top's output FIFO, in the rest of the RTL that the bench needs
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the top's bench with the four copies of the partition in place, which counts outside a release only
[[extra_bench]]
top = "rof_tb"
files = ["rtl/top/rof_accept_fifo.sv", "rtl/top/rof_ahb_slave.sv", "rtl/top/rof_clock_reset_ctrl.sv",
         "rtl/top/rof_core_bridge.sv", "rtl/top/rof_crc32.sv", "rtl/top/rof_event_builder.sv",
         "rtl/top/rof_output_fifo.sv", "rtl/top/rof_top.sv", "rtl/top/rof_trigger.sv", "tb/rof_tb_pkg.sv",
         "tb/rof_tb.sv"]
plusargs = ["+test=workload", "+test=random_1mhz +seed=1", "+test=stop_restart +seed=2", "+test=resets +seed=3",
            "+test=ahb", "+test=model_cases", "+test=r1_r2_r4 +seed=4", "+test=r3_bursts", "+test=r5_refill",
            "+test=r6_core_stop", "+test=r7_stop_offsets", "+test=r8_r10_loss"]

# the configuration bus is 16 bits wide for every register at the top; the partition's registers
# hold 10-bit thresholds and take the low bits
[[allow]]
what = "unread_input"
names = ["cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]"]
reason = "the partition's registers are 10 bits wide and read only cfg_wdata[9:0]"

# crossings inside the partition: the SRAM is the bc-to-core crossing of the tower data, and
# these carry the refill state from the bc side to the read sequencer
[[crossing]]
scheme = "synchroniser"
from = ["u_capture.filled", "u_capture.first_written"]
reason = "level flags that change once after each bc reset release, two-stage synchronizer in the read sequencer"

[[crossing]]
scheme = "qualified"
from = ["u_capture.first_count"]
to = ["u_read_sequencer.first_count_held"]
reason = "held data: first_count is written once before first_written rises and is taken only when the synchronized first_written is seen"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
modes = ["func"]
reason = "asynchronous reset, released through rof_reset_sync"

[[crossing]]
scheme = "reset"
from = ["bc_rst_n"]
to = ["u_bc_reset_sync.first_stage", "u_bc_reset_sync.second_stage"]
modes = ["func"]
reason = "asynchronous reset, released through rof_reset_sync"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"

# every port: the top's buffer and load
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["tower_data*", "tower_valid", "wr_count*", "scan_in[0]"]
modes = ["func"]
input_ns = [0.0, 12.475]

[[timing.port]]
name = ["scan_out[0]"]
modes = ["func"]
output_ns = [0.0, 12.475]

[[timing.port]]
name = ["rd_valid", "rd_start*", "rd_window*", "rd_seq*", "frag_grant", "cfg_valid", "cfg_write", "cfg_addr*", "cfg_wdata*", "scan_in[1]", "scan_in[2]", "scan_in[3]"]
modes = ["func"]
input_ns = [0.0, 4.255]

[[timing.port]]
name = ["rd_credit", "frag_data*", "frag_valid", "frag_last", "cfg_rdata*", "part_ready", "scan_out[1]", "scan_out[2]", "scan_out[3]"]
modes = ["func"]
output_ns = [0.0, 4.255]

[[timing.port]]
name = ["tower_data*", "tower_valid", "wr_count*", "rd_valid", "rd_start*", "rd_window*", "rd_seq*", "frag_grant", "cfg_valid", "cfg_write", "cfg_addr*", "cfg_wdata*", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["rd_credit", "frag_data*", "frag_valid", "frag_last", "cfg_rdata*", "part_ready", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 20.0]
