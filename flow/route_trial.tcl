source [file dirname [info script]]/common.tcl

# A first route of the placed partition, to try the side pin access of the
# turned SRAMs and their supply vias. No clock tree yet.
load_stage place slow_1p08V_125C
set_routing_layers -signal $min_layer-$max_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $build/reports/route_trial_congestion.rpt
detailed_route -output_drc $build/reports/route_trial_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer
write_db $build/route_trial.odb
write_def $build/route_trial.def
