source [file dirname [info script]]/common.tcl

load_views slow_1p08V_125C
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# outline and rows
set core_right [expr {$die_width - $core_left}]
set core_top [expr {$die_height - $core_bottom}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] -site CoreSite
source $platform/make_tracks.tcl
set_routing_layers -signal $min_layer-$max_layer

set flow_dir [file dirname [info script]]
source $flow_dir/chip_rules.tcl
source $flow_dir/macros_$level.tcl
source $flow_dir/pins_$level.tcl
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
source $flow_dir/scan_swap.tcl
source $flow_dir/pdn_$level.tcl
source $flow_dir/power_straps.tcl
source $flow_dir/reserved_tracks.tcl

write_db $build/floorplan.odb
write_def $build/floorplan.def
