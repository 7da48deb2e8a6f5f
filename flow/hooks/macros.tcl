uplevel #0 {
  source [file dirname [file dirname [info script]]]/setup.tcl
  source $flow_dir/macros_$level.tcl
}
