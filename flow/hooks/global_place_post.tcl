uplevel #0 {
  source [file dirname [file dirname [info script]]]/setup.tcl
  source $flow_dir/sram_captures.tcl
  source $flow_dir/spare_cells.tcl
  source $flow_dir/scan_stitch.tcl
}
