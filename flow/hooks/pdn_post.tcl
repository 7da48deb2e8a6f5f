uplevel #0 {
  source [file dirname [file dirname [info script]]]/setup.tcl
  if {$level eq "desync_top"} { source $flow_dir/partition_straps.tcl }
  source $flow_dir/power_straps.tcl
  source $flow_dir/reserved_tracks.tcl
}
