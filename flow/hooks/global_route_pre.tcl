uplevel #0 {
  source [file dirname [file dirname [info script]]]/setup.tcl
  source $flow_dir/padding.tcl
  source $flow_dir/route_layers.tcl
  if {$level eq "desync_top"} { source $flow_dir/antenna_guard.tcl }
}
