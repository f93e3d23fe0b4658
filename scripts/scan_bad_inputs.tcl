# Bad scan chains for the scan balance self-test

source $::env(ROF_ROOT)/flow/lib/scan.tcl
read_db $::env(ROF_STAGE_ODB)
set block [ord::get_db_block]

# Return the index of the scan_out port that a net leads to, through flops, partition chains,
# buffers and delay cells
proc chain_end {net} {
  global block
  for {set guard 0} {$guard < 100000 && $net ne "NULL"} {incr guard} {
    set pending [list $net]
    set next "NULL"
    while {[llength $pending]} {
      set pending [lassign $pending current]
      foreach bterm [$current getBTerms] {
        if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
          return $index
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
          set next [[$inst findITerm Q] getNet]
        } elseif {[regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
          set next [[$inst findITerm "scan_out\[$index\]"] getNet]
        } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Move every load of one net to another
proc move_loads {from to} {
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $to
    }
  }
  foreach bterm [$from getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      $bterm disconnect
      $bterm connect $to
    }
  }
}

# Move u_part0's core chain 1 to the head of another core_clk chain
set partition [$block findInst u_part0]
set segment_in [$partition findITerm {scan_in[1]}]
set segment_out [$partition findITerm {scan_out[1]}]
set before [$segment_in getNet]
set after [$segment_out getNet]
set from [chain_end $after]
if {$from ni {1 2 3 4 5}} {
  puts "Bad input: u_part0 scan_in\[1\] is on no core_clk chain"
  exit 1
}
set to [lindex [lsearch -all -inline -exact -not {1 2 3 4 5} $from] 0]
move_loads $after $before
$segment_in disconnect
set head [[$block findBTerm "scan_in\[$to\]"] getNet]
move_loads $head $after
$segment_in connect $head
write_db $::env(ROF_BAD_DIR)/moved_segment.odb
puts "Bad input: u_part0 scan_in\[1\] moved from chain $from to the head of chain $to in moved_segment.odb"

# Stitch again by element count, with each partition chain counted as one element
set segments {}
foreach name {u_part0 u_part1 u_part2 u_part3} {
  lappend segments [list $name {scan_in[0]} {scan_out[0]} bc_clk]
  foreach chain {1 2 3} {
    lappend segments [list $name "scan_in\[$chain\]" "scan_out\[$chain\]" core_clk]
  }
}
rof_scan_stitch {{bc_clk 0} {core_clk 1 2 3 4 5} {link_clk 6} {hclk 7}} $segments
write_db $::env(ROF_BAD_DIR)/element_count.odb
puts "Bad input: chains stitched by element count in element_count.odb"
