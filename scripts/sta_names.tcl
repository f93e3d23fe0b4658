# Net names apart from instance names

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc stop {message} {
  puts "Names: FAIL, $message"
  exit 1
}

lassign $argv netlist_in netlist_out
set spef_pairs [lrange $argv 2 end]
if {$netlist_out eq "" || [llength $spef_pairs] % 2} {
  stop "usage: tclsh sta_names.tcl NETLIST_IN NETLIST_OUT ?SPEF_IN SPEF_OUT ...?"
}
foreach path [concat [list $netlist_in] [dict keys $spef_pairs]] {
  if {![file readable $path]} {
    stop "no file $path"
  }
}

# Collect instance and wire names of the netlist
set netlist [read_text $netlist_in]
set modules [regexp -all -line {^\s*module\s} $netlist]
if {$modules != 1} {
  stop "$netlist_in holds $modules modules, and only a flat netlist of one module is handled"
}
set keywords {module endmodule input output inout wire assign supply0 supply1}
set instances {}
foreach {match cell name} [regexp -all -line -inline {^\s*([A-Za-z_][\w$]*)\s+([A-Za-z_][\w$]*)\s*\(} $netlist] {
  if {$cell ni $keywords} {
    dict set instances $name 1
  }
}
set wires {}
foreach {match name} [regexp -all -line -inline {^\s*wire\s+([A-Za-z_][\w$]*)\s*;} $netlist] {
  dict set wires $name 1
}
set ports {}
foreach {match name} [regexp -all -line -inline {^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?([A-Za-z_][\w$]*)\s*;} $netlist] {
  dict set ports $name 1
}

# Rename each net that shares its name with an instance
# OpenSTA's SPEF reader takes NAME:NODE as a pin of instance NAME whenever that instance exists, so a
# net named exactly like the buffer that drives it loses the inner nodes of its network, and its
# loads read no wire. Copies of the netlist and its SPEF files give such a net a new name.
set renamed {}
foreach name [dict keys $instances] {
  if {[dict exists $ports $name]} {
    stop "instance $name shares its name with a port, which can't be renamed"
  }
  if {[dict exists $wires $name]} {
    set new ${name}_net
    if {[dict exists $wires $new] || [dict exists $instances $new]} {
      stop "the new name $new is taken"
    }
    dict set renamed $name $new
  }
}
puts "Names: [dict size $renamed] nets of $netlist_in share a name with an instance"

# Rename the nets in the netlist copy
set pairs {}
dict for {name new} $renamed {
  lappend pairs "($name)" "($new)" "wire $name;" "wire $new;"
}
write_text $netlist_out [string map $pairs $netlist]

# Rename the same nets in each SPEF copy
# The net's entry in the name map is the one that heads a D_NET section; the instance keeps its own.
foreach {spef_in spef_out} $spef_pairs {
  set spef [read_text $spef_in]
  set mapped {}
  foreach {match index name} [regexp -all -line -inline {^\*(\d+) (\S+)$} $spef] {
    if {[dict exists $renamed $name]} {
      dict lappend mapped $name $index
    }
  }
  set heads {}
  foreach {match index} [regexp -all -line -inline {^\*D_NET \*(\d+) } $spef] {
    dict set heads $index 1
  }
  set lines {}
  dict for {name new} $renamed {
    if {![dict exists $mapped $name]} {
      if {[string first "\n*D_NET $name " $spef] >= 0} {
        stop "$spef_in names net $name without a name map, which is not handled"
      }
      continue
    }
    set nets {}
    foreach index [dict get $mapped $name] {
      if {[dict exists $heads $index]} {
        lappend nets $index
      }
    }
    if {[llength $nets] != 1 || [llength [dict get $mapped $name]] != 2} {
      stop "$spef_in gives $name the map entries [dict get $mapped $name], of which [llength $nets] head a net"
    }
    dict set lines "*[lindex $nets 0] $name" "*[lindex $nets 0] $new"
  }

  # Edit the name map alone, line by line
  set start [string first "\n*NAME_MAP\n" $spef]
  set end [string first "\n\n" $spef [expr {$start + 1}]]
  if {[dict size $lines] && ($start < 0 || $end < 0)} {
    stop "no name map section found in $spef_in"
  }
  set count 0
  set output $spef
  if {[dict size $lines]} {
    set map {}
    foreach line [split [string range $spef $start $end] \n] {
      if {[dict exists $lines $line]} {
        set line [dict get $lines $line]
        incr count
      }
      lappend map $line
    }
    set output [string replace $spef $start $end [join $map \n]]
  }
  if {$count != [dict size $lines]} {
    stop "[dict size $lines] name map entries to rename in $spef_in, and $count found"
  }
  write_text $spef_out $output
  puts "Names: $count nets renamed in $spef_in, written to $spef_out"
}
puts "Names: netlist written to $netlist_out"
