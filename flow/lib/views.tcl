# Views of a routed block

# Load the block at one corner with its extracted wires
foreach lib [split $::env(ROF_LIBS)] {
  read_liberty $lib
}
read_db $::env(ROF_STAGE_ODB)
set ::clock_tree_built 1

# The constraints must set no driving cell, which write_timing_model would count into every arc
# that starts at an input, while the parent level counts its own driver into the pin capacitance.
set channel [open $::env(ROF_SDC) r]
set constraints [read $channel]
close $channel
if {[regexp -line {^\s*set_driving_cell } $constraints]} {
  utl::error FLW 973 "Views: [file tail $::env(ROF_SDC)] sets a driving cell"
}
read_sdc $::env(ROF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ROF_SPEF)
set block [ord::get_db_block]
set name [$block getName]
set corner $::env(ROF_CORNER)

# Write the timing view and the layout abstract
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(ROF_OUT)/${name}_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(ROF_OUT)/$name.lef
puts "Views: $name at $corner from [file tail $::env(ROF_STAGE_ODB)] in $::env(ROF_OUT)"
