# Views of a routed block

# Load the block at one corner with its extracted wires
foreach lib [split $::env(ROF_LIBS)] {
  read_liberty $lib
}
read_db $::env(ROF_STAGE_ODB)
set ::clock_tree_built 1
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
