# ECO stage self-test constraint

# Limit one output port's slew to 1 ps
# No driver in the kit meets this, so the ECO stage must leave the miss and fail.
set_max_transition 0.001 [get_ports {frag_data[0]}]
