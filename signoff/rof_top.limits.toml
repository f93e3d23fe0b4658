# Leyte-ROF top: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned 11,000 cells of its own, ceiling at twice the estimate
cells = 22000

[timing]
max_delay_ns = 8.51

# functional clocks, setup uncertainty 3% of the period
[[timing.clock]]
name = "bc_clk"
modes = ["func"]
period_ns = 24.950
uncertainty_ns = [0.05, 0.749]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.510
uncertainty_ns = [0.05, 0.256]

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# south: tower buses
[[timing.port]]
name = ["tower*"]
modes = ["func"]
input_ns = [0.0, 11.2]
driver = "sg13g2_buf_4"
load_ff = 10

# west: trigger and control
[[timing.port]]
name = ["ttc_accept", "ttc_bc0"]
modes = ["func"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["ttc_busy"]
modes = ["func"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# east: DAQ link
[[timing.port]]
name = ["daq_data*", "daq_valid"]
modes = ["func"]
output_ns = [0.0, 5.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["daq_ready"]
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

# north: AHB-Lite slave
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes = ["func"]
input_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["hrdata*", "hreadyout", "hresp"]
modes = ["func"]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

# scan shift: tester budget at 25 MHz
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# half of the 3% static drop budget, each partition holds the other half
[limits]
ir_drop_pct = 1.5

# signals on Metal1 to Metal5, TopMetal2 for power
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# sustained event rate at full occupancy, from the workload run
[[goal]]
figure = "bench_event_rate_khz"
min = 1000

# outline at RTL freeze: 4160 x 2080 um, from 56% starting utilization
[[goal]]
figure = "die_area_um2"
max = 8652800
