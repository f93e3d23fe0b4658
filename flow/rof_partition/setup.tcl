# Partition routing setup

# Limit signals and clocks to Metal5
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Derate routing resources by layer
# Metal2 carries most pin access, so global routing leaves it the most room. Metal3 and Metal5
# keep only a small derate, since they are the only way out of the SRAM channels, and Metal5
# carries little else. A derate of 0.5 on Metal3 left the channels' east ends overflowing.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05
