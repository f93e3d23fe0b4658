# Top clock tree follow-up

# Read the constraints again with the tree built
# Port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(ROF_SDC)
estimate_parasitics -placement

# Repair timing against the propagated clocks, then legalize
repair_timing -setup_margin 0.0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -match_cell_footprint
detailed_placement
check_placement -verbose

# Join the supplies of the repair buffers
global_connect
