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

# The corridor over the top's grant map holds few cells, so its Metal3 and
# Metal5 tracks are free of pin access, and it carries u_part0's pins east.
if {$::env(DESIGN_NAME) eq "desync_top"} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set partition_bottom_edge [[$block getDieArea] yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "desync_part"} {
      set partition_bottom_edge [expr {min($partition_bottom_edge, [[$inst getBBox] yMin])}]
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match *u_grant_tracker* [$inst getName]]} continue
    set box [$inst getBBox]
    set corridor [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {$partition_bottom_edge / double($dbu)}]]
    set_global_routing_region_adjustment $corridor -layer Metal3 -adjustment 0.0
    set_global_routing_region_adjustment $corridor -layer Metal5 -adjustment 0.0
    puts "corridor over the grant map: $corridor"
  }
}
