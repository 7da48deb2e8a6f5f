uplevel #0 {
  source [file dirname [file dirname [info script]]]/setup.tcl
  source $flow_dir/padding.tcl
  source $flow_dir/rc_model.tcl
  source $flow_dir/clock_tree.tcl
  if {$level eq "desync_top"} { source $flow_dir/clock_trunk.tcl }
}
