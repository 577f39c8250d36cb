# Set after placement, since the placer would read the adjustments as
# congestion and swell the cells.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer share} $::env(ROUTING_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $share
}
