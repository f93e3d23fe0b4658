# Partition routing setup

# Limit signals and clocks to Metal5
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Derate routing resources by layer
# Metal2 carries most pin access, so global routing leaves it the most room. Metal3 and Metal5
# keep only a small derate, since they are the only way out of the SRAM channels, and Metal5
# carries little else. Derates of 0.15 on Metal3 and 0.05 on Metal5 left the east end of the
# upper channel 64 tracks short once hold repair had filled it.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.10
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.0
