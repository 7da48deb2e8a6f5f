set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Capacity left to the global router after pin access and the grid. The
# reserved Metal5 tracks are blockages that the router counts already.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3-Metal4 0.2
set_global_routing_layer_adjustment Metal5 0.15
if {$::env(MAX_ROUTING_LAYER) eq "TopMetal1"} {
  set_global_routing_layer_adjustment TopMetal1 0.2
}

# Clock trunks, which reach no register or macro clock pin, stay on Metal4 and Metal5
set_routing_layers -clock Metal4-Metal5

# The top's logic fills about a third of the band's rows, and the corridor
# over the grant map, which carries u_part0's pins east on Metal3 and Metal5,
# holds few cells at all. Those two layers get no cut for pin access there.
# A region adjustment can only cut capacity further, and the edges that cross
# its border lost most of theirs, so the top sets the layers instead.
if {$::env(DESIGN_NAME) eq "desync_top"} {
  set_global_routing_layer_adjustment Metal3 0.0
  set_global_routing_layer_adjustment Metal5 0.0
}
