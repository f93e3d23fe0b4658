# Leyte-ROF partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned 19,000 cells, ceiling at twice the estimate
cells = 38000

[timing]
max_delay_ns = 8.51

# functional clocks: 40.08 MHz and 117.5 MHz, setup uncertainty 3% of the period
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

# scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# half of the 3% static drop budget, the top holds the other half
[limits]
ir_drop_pct = 1.5

# signals on Metal1 to Metal5, supply pins on TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# outline at RTL freeze: 984.96 x 1746 um, four in a row with 40 um channels
[[goal]]
figure = "die_area_um2"
max = 1719741
