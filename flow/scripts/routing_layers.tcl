# ==============================================================================
# routing_layers.tcl : signal layers and global-route capacity
# ==============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 carries the pin escapes of every row and of the SRAM pin edges, so
# most of it is held back. Metal3 keeps half only where Metal5 takes the long
# horizontal runs.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal4 0.15
if {$::env(MAX_ROUTING_LAYER) eq "Metal5"} {
    set_global_routing_layer_adjustment Metal3 0.50
    set_global_routing_layer_adjustment Metal5 0.15
} else {
    set_global_routing_layer_adjustment Metal3 0.15
}
