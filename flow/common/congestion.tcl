# Routing congestion map

# Route the stage's database again and write the usage of every routing cell
# The heat map is filled only in a session with the GUI, so this script runs under openroad -gui with an offscreen display.
read_db $::env(STAGE_INPUT)
source $::env(FLOW_LEVEL)/layers.tcl
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
gui::dump_heatmap Routing $::env(CONGESTION)
puts "congestion: $::env(CONGESTION) written"
exit
