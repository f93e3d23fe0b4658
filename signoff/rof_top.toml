include = "signoff/rof_top.limits.toml"
design = "designs/rof_top.json"
patience = 4

[vars]
views = "build/flow/rof_partition/results/ihp-sg13g2/rof_partition/eco"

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

# runs of the same bench beyond the twelve that the main bench may hold, which count outside a
# release only
[[extra_bench]]
top = "rof_tb"
files = ["tb/rof_tb_pkg.sv", "tb/rof_tb.sv"]
plusargs = ["+test=drain_restart", "+test=rejoin_after_run", "+test=power_on_late_link +seed=1"]

# AHB-Lite: htrans[1] tells a transfer (NONSEQ or SEQ) from IDLE or BUSY, and the slave takes
# every transfer alike, so htrans[0] is not read
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave treats NONSEQ and SEQ alike and IDLE and BUSY alike, which htrans[1] alone tells apart"

# crossings between the four clocks, as the specification's crossing table lists them
[[crossing]]
scheme = "synchroniser"
from = ["u_accept_fifo.read_gray", "u_accept_fifo.write_gray", "u_ahb_slave.bridge_request", "u_clock_reset.bc_gate_request", "u_clock_reset.refilled_bc", "u_core_bridge.bridge_ack", "u_event_builder.bc_reset_ack", "u_event_builder.fifo_restart_ack", "u_event_builder.orbit_ack", "u_output_fifo.delivered[8]", "u_output_fifo.delivered_gray", "u_output_fifo.link_request", "u_output_fifo.publish_ack", "u_output_fifo.publish_request", "u_trigger.bc_reset_flag", "u_trigger.crossing_gray", "u_trigger.orbit_flag"]
reason = "Gray pointers and counts, and the request and acknowledge flags of four-phase handshakes, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_accept_fifo.entry"]
to = ["u_event_builder.candidate_bcid", "u_event_builder.candidate_count", "u_event_builder.candidate_crossing"]
reason = "accept FIFO words, read only below the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_output_fifo.published"]
to = ["u_output_fifo.available_pointer"]
reason = "held pointer, taken while the synchronized publish request is seen and not yet acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.bridge_wdata", "u_ahb_slave.bridge_write", "u_ahb_slave.bridge_address"]
reason = "bridge request data, held from before the request flag rises until its acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_core_bridge.bridge_error", "u_core_bridge.bridge_rdata"]
to = ["u_ahb_slave.hrdata", "u_ahb_slave.hresp", "u_ahb_slave.ready_q", "u_ahb_slave.state"]
reason = "bridge answer data, held from before the acknowledge flag rises until the request falls"

[[crossing]]
scheme = "reset"
from = ["bc_rst_n"]
to = ["u_clock_reset.u_bc_reset_sync.first_stage", "u_clock_reset.u_bc_reset_sync.second_stage"]
modes = ["func"]
reason = "asynchronous reset, released through rof_reset_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clock_reset.u_core_reset_sync.first_stage", "u_clock_reset.u_core_reset_sync.second_stage"]
modes = ["func"]
reason = "asynchronous reset, released through rof_reset_sync"

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
to = ["u_clock_reset.u_link_reset_sync.first_stage", "u_clock_reset.u_link_reset_sync.second_stage"]
modes = ["func"]
reason = "asynchronous reset, released through rof_reset_sync"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_clock_reset.u_hreset_sync.first_stage", "u_clock_reset.u_hreset_sync.second_stage"]
modes = ["func"]
reason = "asynchronous reset, released through rof_reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_bc_reset_sync.second_stage", "u_clock_reset.u_core_reset_sync.second_stage"]
modes = ["func"]
reason = "synchronized resets that other domains see only through their own synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.core_release"]
to = ["u_clock_reset.u_bc_release_sync.bit_sync[*].first_stage"]
modes = ["func"]
reason = "the sequencer's release of a partition's bc reset, synchronized to bc_clk for the refill marker"

[[crossing]]
scheme = "other"
from = ["u_clock_reset.core_release"]
to = ["u_part*.bc_rst_n"]
modes = ["func"]
reason = "a partition's bc reset pin, which the partition releases through its own rof_reset_sync on bc_clk; its configuration lists that chain as a reset crossing"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_slave.reset_hold", "u_ahb_slave.reset_level"]
modes = ["func"]
reason = "hreadyout's level during reset: reset_hold is set while hresetn is low and is released with D equal to Q, so its release cannot upset it; reset_level is cleared as soon as hresetn rises and released with D = 1 at an unknown phase, and counts in hreadyout only once reset_seen has resampled it on a later hclk edge"

# The partitions' scan inputs, tied low in the RTL and joined to the top's chains at layout, feed
# only scan data pins that scan_en = 0 deselects inside the partition.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_part0/scan_in[0]" = 0, "u_part0/scan_in[1]" = 0, "u_part0/scan_in[2]" = 0, "u_part0/scan_in[3]" = 0, "u_part1/scan_in[0]" = 0, "u_part1/scan_in[1]" = 0, "u_part1/scan_in[2]" = 0, "u_part1/scan_in[3]" = 0, "u_part2/scan_in[0]" = 0, "u_part2/scan_in[1]" = 0, "u_part2/scan_in[2]" = 0, "u_part2/scan_in[3]" = 0, "u_part3/scan_in[0]" = 0, "u_part3/scan_in[1]" = 0, "u_part3/scan_in[2]" = 0, "u_part3/scan_in[3]" = 0 }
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
