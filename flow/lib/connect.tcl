# Supply connections of new cells

# Join the supply pins of cells that placement and repair added, which the tools leave open
global_connect
