# rof_top constraints

# Clocks
create_clock -name core_clk -period 8.510 [get_ports core_clk]
create_clock -name bc_clk -period 24.950 [get_ports bc_clk]
create_clock -name link_clk -period 12.500 [get_ports link_clk]
create_clock -name hclk -period 20.000 [get_ports hclk]

# Uncertainty, 3% of the period for setup
set_clock_uncertainty -setup 0.256 [get_clocks core_clk]
set_clock_uncertainty -setup 0.749 [get_clocks bc_clk]
set_clock_uncertainty -setup 0.375 [get_clocks link_clk]
set_clock_uncertainty -setup 0.600 [get_clocks hclk]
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

# South, tower buses
set towers [get_ports {tower*}]
set_input_delay {*}$bc_outside -max 11.2 $towers
set_input_delay {*}$bc_outside -min 0.0 $towers

# West, trigger and control
set_input_delay {*}$bc_outside -max 10.0 [get_ports {ttc_accept ttc_bc0}]
set_input_delay {*}$bc_outside -min 0.0 [get_ports {ttc_accept ttc_bc0}]
set_output_delay {*}$bc_outside -max 10.0 [get_ports ttc_busy]
set_output_delay {*}$bc_outside -min 0.0 [get_ports ttc_busy]

# East, DAQ link
set_output_delay {*}$link_outside -max 5.6 [get_ports {daq_data[*] daq_valid}]
set_output_delay {*}$link_outside -min 0.0 [get_ports {daq_data[*] daq_valid}]
set_input_delay {*}$link_outside -max 5.0 [get_ports daq_ready]
set_input_delay {*}$link_outside -min 0.0 [get_ports daq_ready]

# North, AHB-Lite slave
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$hclk_outside -max 9.0 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$hclk_outside -max 9.0 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# Scan ports
# Chain 0 is on bc_clk, chains 1 to 5 on core_clk, chain 6 on link_clk and chain 7 on hclk.
# Outside shift each chain's ports get half of its clock's period, and 10 ns at most.
set_input_delay {*}$bc_outside -max 10.0 [get_ports {scan_in[0]}]
set_input_delay {*}$bc_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$bc_outside -max 10.0 [get_ports {scan_out[0]}]
set_output_delay {*}$bc_outside -min 0.0 [get_ports {scan_out[0]}]
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_outside -max 4.255 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 4.255 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$link_outside -max 6.25 [get_ports {scan_in[6]}]
set_input_delay {*}$link_outside -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$link_outside -max 6.25 [get_ports {scan_out[6]}]
set_output_delay {*}$link_outside -min 0.0 [get_ports {scan_out[6]}]
set_input_delay {*}$hclk_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[7]}]

# Resets and test controls
# These inputs are quasi-static and are bounded in time below, not by a clock edge.
set_input_delay 0.0 -clock bc_clk [get_ports bc_rst_n]
set_input_delay 0.0 -clock core_clk [get_ports {core_rst_n scan_en test_mode}]
set_input_delay 0.0 -clock link_clk [get_ports link_rst_n]
set_input_delay 0.0 -clock hclk [get_ports hresetn]

# Crossings between the clocks
# Every crossing is a Gray pointer or count, a synchronized flag, a four-phase handshake or data
# held stable while its flag crosses. One core period, the shortest period that any of them
# reaches, keeps every bit within one sample of the destination.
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

# Asynchronous resets and test controls
# The resets are asserted asynchronously and released through rof_reset_sync. hresetn also sets
# and clears the AHB slave's two flops for hreadyout's reset level, whose release is asynchronous
# by design. One core period bounds each reset, to flops of every clock. scan_en and test_mode
# change only between test phases, and both signed-off modes hold them constant by case analysis
# (func.sdc, shift.sdc), so no path starts at them there: their bound acts only in the flow's own
# timing before routing.
set_max_delay 8.510 -ignore_clock_latency -from [get_ports {bc_rst_n core_rst_n link_rst_n hresetn scan_en test_mode}]
# The bound above replaces the hold and removal checks from these pins.
set_false_path -hold -from [get_ports {bc_rst_n core_rst_n link_rst_n hresetn scan_en test_mode}]
