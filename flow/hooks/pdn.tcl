uplevel #0 {
  source [file dirname [file dirname [info script]]]/setup.tcl
  source $flow_dir/pdn_$level.tcl
}
