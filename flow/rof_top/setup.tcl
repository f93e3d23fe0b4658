# Top routing setup

# Limit signals and clocks to Metal5
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Derate routing resources by layer
# Metal2 carries most pin access and Metal3 most of the short horizontal wiring, so global
# routing leaves them more room. This took about half the detailed routing time of a flat
# adjustment on this kit.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
