# Abstract of a placed block

# Load the block at one corner
# Each corner is written in a session of its own, since with both loaded the fast view takes
# the slow corner's clock-to-output.
foreach lib [split $::env(ROF_LIBS)] {
  read_liberty $lib
}
read_db $::env(ROF_STAGE_ODB)
read_sdc $::env(ROF_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set name [$block getName]
set corner $::env(ROF_CORNER)

# Drive the clock ports ideally
# write_timing_model counts the clock port's driving cell into every arc, which the parent
# level would count a second time.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set_input_transition 0.0 [get_ports [get_full_name $source]]
  }
}

# Estimate the clock tree
# A placed block has no tree yet, and its unbuffered clock nets would put about 11 ns of
# insertion into the view. A tree built as in the flow's clock tree stage, in this session
# only, gives the view the latency that the parent level can expect.
set_dont_use [split $::env(ROF_DONT_USE)]
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100 \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Write the timing view and the layout abstract
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(ROF_OUT)/${name}_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(ROF_OUT)/$name.lef
puts "Abstract: $name at $corner in $::env(ROF_OUT)"
