# ==============================================================================
# route_global.tcl : routing layers and track capacity
# ==============================================================================

# The tree's nets stay on the clock layers, every other net below M8, whose
# tracks belong to the supply mesh.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
