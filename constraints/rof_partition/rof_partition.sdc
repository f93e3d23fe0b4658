# rof_partition constraints

# Clocks
create_clock -name core_clk -period 8.510 [get_ports core_clk]
create_clock -name bc_clk -period 24.950 [get_ports bc_clk]

# Uncertainty, 3% of the period for setup
set_clock_uncertainty -setup 0.256 [get_clocks core_clk]
set_clock_uncertainty -setup 0.749 [get_clocks bc_clk]
set_clock_uncertainty -hold 0.050 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets
# Every port is registered at both ends. The top's register and wire get half of the period
# and the partition's side the other half, against the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set bc_outside [at_mean_arrival bc_clk]
set core_outside [at_mean_arrival core_clk]

# Tower bus and crossing count, bc_clk
set bc_inputs [get_ports {tower_data[*] tower_valid wr_count[*]}]
set_input_delay {*}$bc_outside -max 12.475 $bc_inputs
set_input_delay {*}$bc_outside -min 0.0 $bc_inputs

# Read command, fragment and configuration ports, core_clk
set core_inputs [get_ports {rd_valid rd_start[*] rd_window[*] rd_seq[*] frag_grant cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$core_outside -max 4.255 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set core_outputs [get_ports {rd_credit frag_data[*] frag_valid frag_last cfg_rdata[*] part_ready}]
set_output_delay {*}$core_outside -max 4.255 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Scan ports, chain 0 on bc_clk and chains 1 to 3 on core_clk
set_input_delay {*}$bc_outside -max 12.475 [get_ports {scan_in[0]}]
set_input_delay {*}$bc_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$bc_outside -max 12.475 [get_ports {scan_out[0]}]
set_output_delay {*}$bc_outside -min 0.0 [get_ports {scan_out[0]}]
set_input_delay {*}$core_outside -max 4.255 [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_outside -max 4.255 [get_ports {scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[1] scan_out[2] scan_out[3]}]

# Resets and test controls
# These inputs are quasi-static and are bounded in time below, not by a clock edge.
set_input_delay 0.0 -clock bc_clk [get_ports bc_rst_n]
set_input_delay 0.0 -clock core_clk [get_ports {core_rst_n scan_en test_mode}]

# Crossings, bc_clk to core_clk
# The SRAM rows are the only data that cross, through the macro's own ports. The refill flags
# pass rof_sync and the held count F is stable while they change, so a bound of one core period
# keeps every bit within one sample.
set_max_delay 8.510 -ignore_clock_latency -from [get_clocks bc_clk] -to [get_clocks core_clk]
# The bound above replaces the hold check of the crossing.
set_false_path -hold -from [get_clocks bc_clk] -to [get_clocks core_clk]

# Asynchronous resets and test controls
# The resets are asserted asynchronously and released through rof_reset_sync. One core period
# bounds each of them, to flops of either clock. scan_en and test_mode change only between test
# phases, and both signed-off modes hold them constant by case analysis (func.sdc, shift.sdc), so
# no path starts at them there: their bound acts only in the flow's own timing before routing.
set_max_delay 8.510 -ignore_clock_latency -from [get_ports {bc_rst_n core_rst_n scan_en test_mode}]
# The bound above replaces the hold and removal checks from these pins.
set_false_path -hold -from [get_ports {bc_rst_n core_rst_n scan_en test_mode}]
