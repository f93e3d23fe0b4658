# Partition clock tree follow-up

source $::env(ROF_ROOT)/flow/lib/clock_balance.tcl

# Read the constraints again with the tree built
# Port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(ROF_SDC)
estimate_parasitics -placement

# Split clock nets over the fanout limit
# The tree builder leaves a few nets near a tap with up to 16 loads, over Liberty's limit of 8.
rof_split_clock_fanout 8 sg13g2_buf_16
detailed_placement

# Balance the sinks of each clock
# The taps' trees differ in depth by up to 0.8 ns. The goal leaves 0.3 ns of the partition's
# 0.6 ns skew for routing and repair.
foreach clock {bc_clk core_clk} {
  rof_balance_clock $clock 0.30 10 sg13g2_buf_4
}
detailed_placement
estimate_parasitics -placement

# Put a delay cell in front of every timed SRAM input
# The SRAM inputs need 0.92 to 1.0 ns of hold at the slow corner. The flow's wire estimate makes
# the long write-data wires slower than extraction finds them, so hold repair alone left up to
# 0.68 ns open at the write port after routing. Port A gets about 0.6 ns in cells here and
# port B, which needs less, about 0.25 ns. Repair adds to them where the estimate asks.
set sram_delays 0
foreach sram [get_cells -hierarchical -filter "ref_name==RM_IHPSG13_2P_512x32_c2_bm_bist"] {
  foreach {pattern cell} {A_DIN* sg13g2_dlygate4sd3_1 A_ADDR* sg13g2_dlygate4sd3_1 A_MEN sg13g2_dlygate4sd3_1
                          A_WEN sg13g2_dlygate4sd3_1 A_REN sg13g2_dlygate4sd3_1 B_ADDR* sg13g2_dlygate4sd1_1
                          B_MEN sg13g2_dlygate4sd1_1 B_REN sg13g2_dlygate4sd1_1 B_WEN sg13g2_dlygate4sd1_1} {
    foreach pin [get_pins -quiet [get_full_name $sram]/$pattern] {
      set net [get_nets -of_objects $pin]
      set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
      if {$driver eq "" || [get_property [$driver instance] ref_name] in {sg13g2_tiehi sg13g2_tielo}} {
        continue
      }
      insert_buffer -buffer_cell $cell -net $net -load_pins $pin -buffer_name sram_hold_$sram_delays \
        -net_name sram_hold_$sram_delays
      incr sram_delays
    }
  }
}
puts "Clock tree repair: $sram_delays delay cells in front of SRAM inputs"
detailed_placement
estimate_parasitics -placement

# Count the hold buffers before repair
proc rof_hold_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
      incr count
    }
  }
  return $count
}
set hold_before [rof_hold_buffers]

# Repair setup and hold at both corners against the propagated clocks, then legalize
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -match_cell_footprint
detailed_placement
check_placement -verbose

# Give the SRAM inputs hold margin for the routed wires
# Sign-off's extraction of the trial route found up to 0.1 ns less hold slack at these pins than
# the placement estimate that repair had closed.
rof_sram_hold_margin RM_IHPSG13_2P_512x32_c2_bm_bist $::env(ROF_SRAM_HOLD_MARGIN) 3
check_placement -verbose

# Join the supplies of the balance and repair buffers
global_connect

# Report slack by corner
estimate_parasitics -placement
puts "Clock tree repair: [expr {[rof_hold_buffers] - $hold_before}] hold buffers added"
rof_report_corner_slack
