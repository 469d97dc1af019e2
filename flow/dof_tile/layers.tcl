# dof_tile routing layers

set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4

# Reserve part of each layer for the detailed router
# Metal2 carries the cells' pin access, and Metal3 and Metal4 are the tile's only other signal layers.
set layer_adjustments {Metal2 0.5 Metal3 0.15 Metal4 0.15}
