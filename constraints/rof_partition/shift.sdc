# rof_partition scan shift mode

# Clocks, both at the tester's 25 MHz
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name bc_clk -period 40.0 [get_ports bc_clk]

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

# Port budgets
# Every port is registered at both ends, so each side gets half of the shift period, against
# the mean clock arrival at the registers. Chain 0 shifts on bc_clk and chains 1 to 3 on
# core_clk.
source /opt/signoff/sdc.tcl
set bc_outside [at_mean_arrival bc_clk]
set core_outside [at_mean_arrival core_clk]

# Inputs and outputs of bc_clk
set bc_inputs [get_ports {tower_data[*] tower_valid wr_count[*] scan_in[0]}]
set_input_delay {*}$bc_outside -max 20.0 $bc_inputs
set_input_delay {*}$bc_outside -min 0.0 $bc_inputs
set_output_delay {*}$bc_outside -max 20.0 [get_ports {scan_out[0]}]
set_output_delay {*}$bc_outside -min 0.0 [get_ports {scan_out[0]}]

# Inputs and outputs of core_clk
set core_inputs [get_ports {rd_valid rd_start[*] rd_window[*] rd_seq[*] frag_grant cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_outside -max 20.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set core_outputs [get_ports {rd_credit frag_data[*] frag_valid frag_last cfg_rdata[*] part_ready scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_outside -max 20.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Resets and test controls
# These inputs are quasi-static and are bounded in time below, not by a clock edge.
set_input_delay 0.0 -clock bc_clk [get_ports bc_rst_n]
set_input_delay 0.0 -clock core_clk [get_ports {core_rst_n scan_en test_mode}]

# Test controls
# Scan shift holds scan_en and test_mode high. test_mode forces every reset off.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Crossings, bc_clk to core_clk
# No chain mixes the clocks, so only the functional crossing remains, bounded as in the
# functional mode by one core period.
set_max_delay 8.510 -ignore_clock_latency -from [get_clocks bc_clk] -to [get_clocks core_clk]
# The bound above replaces the hold check of the crossing.
set_false_path -hold -from [get_clocks bc_clk] -to [get_clocks core_clk]

# Asynchronous resets
# The reset pins still reach the first stages of rof_reset_sync, bounded by one core period.
# scan_en and test_mode are held by case analysis above, so their bound constrains nothing here.
set_max_delay 8.510 -ignore_clock_latency -from [get_ports {bc_rst_n core_rst_n scan_en test_mode}]
# The bound above replaces the hold and removal checks from these pins.
set_false_path -hold -from [get_ports {bc_rst_n core_rst_n scan_en test_mode}]
