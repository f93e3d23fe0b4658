# Handshake delay of the AHB bridge and the wait states that it allows
#
# Reports, at the slow corner of the flat rof_top, the two crossings of the bridge's handshake
# (bridge_request into the core half's synchronizer, bridge_ack into the hclk half's) as the
# constraints' set_max_delay measures them, setup included, and the clock skew within each domain
# between the flop that launches one crossing and the synchronizer that takes the other. Their
# sum is the handshake delay D, from which the bound on the wait states of a bridge transfer at
# the rated clocks follows (interface page, Registers).
#
# The count, from rof_ahb_slave and rof_core_bridge, with T_h the hclk and T_c the core_clk period
# and the core clock's phase at its worst:
# - The address phase is taken at hclk edge E0; bridge_request rises at E0 + T_h when the bridge is
#   idle. The core half's synchronizer takes it at the first core_clk edge C after d_req, less
#   than T_c + d_req after E0 + T_h; its output is high from C + T_c and the core half acts on it
#   at C + 2 T_c. It raises bridge_ack 2 edges later for a core register (REGISTER,
#   REGISTER_READ) and 4 later for a partition register (wait_count 0 to 3), so bridge_ack rises
#   less than k T_c + d_req after E0 + T_h, k = 5 or 7.
# - The hclk half's synchronizer takes bridge_ack at the first hclk edge H that it reaches (plus
#   d_ack); its output is high one edge later, and at the edge after that the slave sets ready_q.
#   The data phase ends one edge later, so the transfer has (H - E0) / T_h + 2 wait states, with H
#   the first hclk edge at or after E0 + T_h + k T_c + D.
# - When the previous bridge transfer ended at edge P (its ack seen, bridge_request falling), the
#   next address phase is taken at P + T_h at the earliest. The core half sees the fall after at
#   most 3 T_c (synchronizer and the ACK state) plus d_req and clears bridge_ack, the hclk half takes
#   that at the first hclk edge at or after P + 3 T_c + D, and bridge_idle holds 2 edges later. This
#   delays bridge_request by ceil((3 T_c + D) / T_h) hclk cycles beyond the idle case.
# The skew terms enter D because each crossing is timed from its own flop's clock pin, while the
# count runs on the edges of the flops at the other end of the loop.

set mode func
set corner $::env(ROF_CORNER)
set run bridge_$corner
set label "Bridge handshake $corner"
source [file join [file dirname [info script]] flat_load.tcl]

set common_period {^Warning 1010: No common period was found between clocks \S+ and \S+\.$}

# Take one pin by its exact name
proc one_pin {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    fail "[llength $pins] pins named $name, not 1"
    return ""
  }
  return $pins
}

set pins [dict create]
dict set pins request_launch [one_pin {u_ahb_slave/bridge_request$_DFF_PN0_/CLK}]
dict set pins request_sync_d [one_pin {u_core_bridge/u_request_sync/bit_sync[0].first_stage$_DFF_PN0_/D}]
dict set pins request_sync [one_pin {u_core_bridge/u_request_sync/bit_sync[0].first_stage$_DFF_PN0_/CLK}]
dict set pins ack_launch [one_pin {u_core_bridge/bridge_ack$_DFFE_PN0P_/CLK}]
dict set pins ack_sync_d [one_pin {u_ahb_slave/u_core_sync/bit_sync[1].first_stage$_DFF_PN0_/D}]
dict set pins ack_sync [one_pin {u_ahb_slave/u_core_sync/bit_sync[1].first_stage$_DFF_PN0_/CLK}]
if {[llength $failures]} {
  finish
}

# Each crossing's delay as the constraint counts it: arrival at D from the launching clock pin
# plus the setup time, which is the set_max_delay value less the slack.
proc crossing {name from to} {
  global common_period
  set ends [quietly "the $name path" {
    find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -endpoint_path_count 1
  } [list $common_period]]
  if {[llength $ends] != 1} {
    fail "[llength $ends] $name paths, not 1"
    return {0 0}
  }
  set end [lindex $ends 0]
  if {![$end is_path_delay]} {
    fail "the $name path is not bounded by set_max_delay"
    return {0 0}
  }
  set arrival [sta::time_sta_ui [$end data_arrival_time]]
  set required [sta::time_sta_ui [$end data_required_time]]
  set slack [sta::time_sta_ui [$end slack]]
  set bound [expr {$arrival + $slack + [sta::time_sta_ui [$end margin]]}]
  set delay [expr {$bound - $slack}]
  puts [format "  %-12s arrival %6.3f ns, setup %6.3f ns, delay %6.3f ns of %6.3f ns, slack %6.3f ns" \
    $name $arrival [expr {$delay - $arrival}] $delay $bound $slack]
  return [list $delay $bound]
}

puts "$label: crossings, as set_max_delay -ignore_clock_latency counts them"
lassign [crossing request [dict get $pins request_launch] [dict get $pins request_sync_d]] d_request limit_request
lassign [crossing acknowledge [dict get $pins ack_launch] [dict get $pins ack_sync_d]] d_ack limit_ack

# Clock arrival at each flop of the loop
puts "$label: clock arrival (late) at the handshake's flops"
set arrival [dict create]
foreach key {request_launch request_sync ack_launch ack_sync} {
  set pin [dict get $pins $key]
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    fail "no clock arrival at [get_full_name $pin]: $value"
    continue
  }
  dict set arrival $key $value
  puts [format "  %-14s %6.3f ns  %s" $key $value [get_full_name $pin]]
}
if {[llength $failures]} {
  finish
}

set skew_hclk [expr {[dict get $arrival request_launch] - [dict get $arrival ack_sync]}]
set skew_core [expr {[dict get $arrival ack_launch] - [dict get $arrival request_sync]}]
set handshake [expr {$d_request + $d_ack + $skew_hclk + $skew_core}]
puts [format "$label: skew hclk %.3f ns, core_clk %.3f ns" $skew_hclk $skew_core]
puts [format "$label: handshake delay D %.3f ns" $handshake]

# The bound at the rated clocks
set t_h [get_property [get_clocks hclk] period]
set t_c [get_property [get_clocks core_clk] period]
proc edges {span period} {
  return [expr {int(ceil($span / $period - 1e-9))}]
}
proc bound {kind k d} {
  global t_h t_c
  set n [edges [expr {$t_h + $k * $t_c + $d}] $t_h]
  set extra [edges [expr {3 * $t_c + $d}] $t_h]
  # the largest D that gives the same counts
  set upto [expr {min($n * $t_h - $t_h - $k * $t_c, $extra * $t_h - 3 * $t_c)}]
  puts [format "  %-18s %2d wait states after an idle bridge, %2d after a bridge transfer (%d for its handshake), for D up to %.3f ns" \
    $kind [expr {$n + 2}] [expr {$n + 2 + $extra}] $extra $upto]
}
puts [format "$label: wait states of a bridge transfer at hclk %.3f ns and core_clk %.3f ns" $t_h $t_c]
puts "  with this layout's D of [format %.3f $handshake] ns:"
bound "core register" 5 $handshake
bound "partition register" 7 $handshake
set limit [expr {$limit_request + $limit_ack}]
puts "  with both crossings at the constraints' limits and no skew, D [format %.3f $limit] ns:"
bound "core register" 5 $limit
bound "partition register" 7 $limit
finish
