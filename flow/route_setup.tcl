# ROUTING SETUP
# Layers and capacity cuts as at global route, for the stages that route again.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer share} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}
