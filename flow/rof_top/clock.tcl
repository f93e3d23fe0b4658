# Top clock tree follow-up

source $::env(ROF_ROOT)/flow/lib/clock_tree.tcl
source $::env(ROF_ROOT)/flow/lib/names.tcl

# Read the constraints again with the tree built
# Port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(ROF_SDC)
estimate_parasitics -placement

# Split clock nets over the fanout limit
rof_split_clock_fanout 8 sg13g2_buf_16
detailed_placement
estimate_parasitics -placement

# Read the partition's own latency
# The partition's clock report gives the mean late arrival at its sinks from its clock pins.
set handle [open $::env(ROF_PARTITION_CLOCK_REPORT)]
set partition_latency {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(bc_clk|core_clk)\s+\d+\s+\d+\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)} $line -> clock min max mean skew]} {
    dict set partition_latency $clock $mean
  }
}
close $handle
foreach clock {bc_clk core_clk} {
  if {![dict exists $partition_latency $clock]} {
    utl::error FLW 941 "Clock tree: no latency for $clock in $::env(ROF_PARTITION_CLOCK_REPORT)"
  }
}

# Raise the latency of the top's own registers to the partitions'
# Fragment, read and configuration paths cross the partition boundary in one cycle, so the
# top's registers are clocked with the partitions' registers, whose latency is the trunk's
# arrival at the partition pin and the partition's own tree. Buffers go in front of the tap of
# the top's tree until its mean arrival is within 0.05 ns of that.
set block [ord::get_db_block]
foreach clock {bc_clk core_clk} {
  set tap [$block findInst clktap_$clock]
  for {set pass 1} {$pass <= 40} {incr pass} {
    estimate_parasitics -placement
    set sum 0.0
    foreach index {0 1 2 3} {
      set arrival [rof_pin_arrival [get_pins u_part$index/$clock]]
      if {$arrival eq ""} {
        utl::error FLW 942 "Clock latency: no arrival at u_part$index/$clock"
      }
      set sum [expr {$sum + $arrival}]
    }
    set target [expr {$sum / 4 + [dict get $partition_latency $clock]}]
    set own [rof_mean_sink_arrival $clock {rof_partition}]
    puts [format "Clock latency: %s pass %d, top registers %.3f ns, partition registers %.3f ns" \
      $clock $pass $own $target]
    if {$own >= $target - 0.05} {
      break
    }
    set input [get_nets -of_objects [get_pins clktap_$clock/A]]
    lassign [$tap getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_16 -net $input -load_pins [get_pins clktap_$clock/A] \
      -location [list [expr {$x / double([[ord::get_db_tech] getDbUnitsPerMicron])}] \
                      [expr {$y / double([[ord::get_db_tech] getDbUnitsPerMicron])}]] \
      -buffer_name clkdelay_${clock}_$pass -net_name clkdelay_${clock}_$pass
  }
}
detailed_placement
estimate_parasitics -placement

# Balance the sinks of each clock
foreach clock {bc_clk core_clk link_clk hclk} {
  rof_balance_clock $clock 0.30 10 sg13g2_buf_4 {rof_partition}
}
detailed_placement
estimate_parasitics -placement

# Give the SRAM inputs hold margin for the routed wires
# The output FIFO SRAMs need about 1 ns of hold at the slow corner, as the partition's do, and the
# flow's estimate is optimistic at their pins.
rof_sram_hold_margin RM_IHPSG13_2P_256x32_c2_bm_bist $::env(ROF_SRAM_HOLD_MARGIN) 4

# Repair setup and hold at both corners against the propagated clocks, then legalize
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns 100 -match_cell_footprint
detailed_placement
check_placement -verbose

# Join the supplies of the tree, delay and repair buffers, and keep net names apart
global_connect
rof_rename_clashing_nets

# Report slack by corner
rof_report_corner_slack
