set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Capacity left to the global router after pin access and the grid. Metal5
# loses one track in five to the chip's reservation besides its straps.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3-Metal4 0.2
set_global_routing_layer_adjustment Metal5 0.3
if {$::env(MAX_ROUTING_LAYER) eq "TopMetal1"} {
  set_global_routing_layer_adjustment TopMetal1 0.2
}

# Clock trunks, which reach no register or macro clock pin, stay on Metal4 and Metal5
set_routing_layers -clock Metal4-Metal5
