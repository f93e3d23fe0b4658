# Late trunk for the clock tree self-test

# Load both netlists with the clocks defined
foreach lib [split $::env(ROF_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(ROF_PARTITION_NETLIST)
read_verilog $::env(ROF_TOP_NETLIST)
link_design rof_top
foreach sdc [split $::env(ROF_SDC)] {
  read_sdc $sdc
}

proc driver_of {pin} {
  set pins [$pin connected_pin_iterator]
  set found ""
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [$other is_driver]} {
      set found $other
    }
  }
  $pins finish
  if {$found eq ""} {
    error "no driver of [get_full_name $pin]"
  }
  return $found
}

# Find the buffer that clocks the gate of the partition's clock
set partition $::env(ROF_BAD_PARTITION)
set clock $::env(ROF_BAD_CLOCK)
set gate [[driver_of [get_pins $partition/$clock]] instance]
set clock_input ""
foreach pin [get_pins -of_objects $gate -filter "direction==input"] {
  if {[sta::is_clock $pin]} {
    set clock_input $pin
  }
}
if {$clock_input eq ""} {
  error "[get_full_name $gate] has no clock input"
}
set buffer [[driver_of $clock_input] instance]
set name [get_full_name $buffer]
set cell [get_name [get_lib_cells -of_objects $buffer]]
set ports [lsort [lmap pin [get_pins -of_objects $buffer] { get_name [$pin port] }]]
if {$ports ne {A X} || ![regexp {^[A-Za-z_][\w$]*$} $name]} {
  error "$name ($cell, pins $ports) is not a buffer with a plain name"
}

# Make that buffer a delay cell in a copy of the top's netlist
# The delay cell has the buffer's pins, so the top's parasitics still fit the copy.
set channel [open $::env(ROF_TOP_NETLIST) r]
set netlist [read $channel]
close $channel
set count [regsub -all -line "^(\\s*)$cell $name \\(" $netlist "\\1sg13g2_dlygate4sd3_1 $name (" netlist]
if {$count != 1} {
  error "$cell $name found $count times in $::env(ROF_TOP_NETLIST)"
}
set channel [open $::env(ROF_BAD_NETLIST) w]
puts -nonewline $channel $netlist
close $channel
puts "Bad input: $name ($cell), which clocks [get_full_name $gate] for $partition/$clock, is sg13g2_dlygate4sd3_1 in [file tail $::env(ROF_BAD_NETLIST)]"
