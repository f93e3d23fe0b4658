# rof_top scan shift mode

# Clocks, all at the tester's 25 MHz
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name bc_clk -period 40.0 [get_ports bc_clk]
create_clock -name link_clk -period 40.0 [get_ports link_clk]
create_clock -name hclk -period 40.0 [get_ports hclk]

# Uncertainty, 3% of the period for setup
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set bc_outside [at_mean_arrival bc_clk]
set core_outside [at_mean_arrival core_clk]
set link_outside [at_mean_arrival link_clk]
set hclk_outside [at_mean_arrival hclk]

# Scan ports, the tester's 10 ns on each side
# Chain 0 is on bc_clk, chains 1 to 5 on core_clk, chain 6 on link_clk and chain 7 on hclk.
set_input_delay {*}$bc_outside -max 10.0 [get_ports {scan_in[0]}]
set_input_delay {*}$bc_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$bc_outside -max 10.0 [get_ports {scan_out[0]}]
set_output_delay {*}$bc_outside -min 0.0 [get_ports {scan_out[0]}]
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_outside -max 10.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 10.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$link_outside -max 10.0 [get_ports {scan_in[6]}]
set_input_delay {*}$link_outside -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$link_outside -max 10.0 [get_ports {scan_out[6]}]
set_output_delay {*}$link_outside -min 0.0 [get_ports {scan_out[6]}]
set_input_delay {*}$hclk_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[7]}]

# Functional ports, with the functional budgets
set_input_delay {*}$bc_outside -max 11.2 [get_ports {tower*}]
set_input_delay {*}$bc_outside -min 0.0 [get_ports {tower*}]
set_input_delay {*}$bc_outside -max 10.0 [get_ports {ttc_accept ttc_bc0}]
set_input_delay {*}$bc_outside -min 0.0 [get_ports {ttc_accept ttc_bc0}]
set_output_delay {*}$bc_outside -max 10.0 [get_ports ttc_busy]
set_output_delay {*}$bc_outside -min 0.0 [get_ports ttc_busy]
set_output_delay {*}$link_outside -max 5.6 [get_ports {daq_data[*] daq_valid}]
set_output_delay {*}$link_outside -min 0.0 [get_ports {daq_data[*] daq_valid}]
set_input_delay {*}$link_outside -max 5.0 [get_ports daq_ready]
set_input_delay {*}$link_outside -min 0.0 [get_ports daq_ready]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$hclk_outside -max 9.0 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$hclk_outside -max 9.0 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# Resets and test controls
# These inputs are quasi-static and are bounded in time below, not by a clock edge.
set_input_delay 0.0 -clock bc_clk [get_ports bc_rst_n]
set_input_delay 0.0 -clock core_clk [get_ports {core_rst_n scan_en test_mode}]
set_input_delay 0.0 -clock link_clk [get_ports link_rst_n]
set_input_delay 0.0 -clock hclk [get_ports hresetn]

# Test controls
# Scan shift holds scan_en and test_mode high. test_mode forces every clock gate on and every
# reset off.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Crossings between the clocks
# No chain mixes the clocks, so only the functional crossings remain, bounded as in the
# functional mode by one core period.
set_max_delay 8.510 -ignore_clock_latency -from [get_clocks bc_clk] -to [get_clocks core_clk]
set_max_delay 8.510 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks bc_clk]
set_max_delay 8.510 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_max_delay 8.510 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
set_max_delay 8.510 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 8.510 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# The bounds above replace the hold checks of the crossings.
set_false_path -hold -from [get_clocks bc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks bc_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# Asynchronous resets
# The reset pins still reach the first stages of rof_reset_sync, bounded by one core period.
# scan_en and test_mode are held by case analysis above, so their bound constrains nothing here.
set_max_delay 8.510 -ignore_clock_latency -from [get_ports {bc_rst_n core_rst_n link_rst_n hresetn scan_en test_mode}]
# The bound above replaces the hold and removal checks from these pins.
set_false_path -hold -from [get_ports {bc_rst_n core_rst_n link_rst_n hresetn scan_en test_mode}]
