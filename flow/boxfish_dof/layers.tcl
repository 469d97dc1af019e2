# boxfish_dof routing layers

# Signals on Metal2 to Metal5, with the grid on TopMetal1 and TopMetal2
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Reserve part of each layer for the detailed router
# Metal3 keeps 70% of its tracks because every bank channel turns about 200 signals into its strip on Metal3 and Metal5.
set layer_adjustments {Metal2 0.5 Metal3 0.3 Metal4 0.15 Metal5 0.15}
