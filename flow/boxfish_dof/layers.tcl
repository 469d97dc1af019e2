# boxfish_dof routing layers

# Signals on Metal2 to Metal5, with the grid on TopMetal1 and TopMetal2
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Reserve part of each layer for the detailed router
# With the clock tree, the hold buffers and the tile diodes in, reserving 50% of Metal2 and 30% of Metal3 left
# the spine and the bank channels up to 130% full, so less is held back there.
set layer_adjustments {Metal2 0.35 Metal3 0.2 Metal4 0.1 Metal5 0.1}

# Let the global route end with overflow
# The spine and the bank channels still overflow after 50 rounds, and the detailed router is left to settle them.
set global_route_flags -allow_congestion

# Leave the repairs to placement and the clock tree
# With the overflow left in, every change reroutes incrementally through the congestion rounds, and neither
# repair_design nor repair_timing finished its first pass at the top within 25 minutes.
set route_repair_rounds 0
