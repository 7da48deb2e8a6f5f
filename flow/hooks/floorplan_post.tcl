uplevel #0 {
  source [file dirname [file dirname [info script]]]/setup.tcl
  source $flow_dir/chip_rules.tcl
  source $flow_dir/scan_swap.tcl

  # the swap makes new instances, so exceptions on registers are read again
  read_sdc $::env(PROJECT_SDC)
  if {$level eq "desync_top"} {
    source $flow_dir/ref_corner.tcl
    source $flow_dir/axi_reset.tcl
    source $flow_dir/ingress_region.tcl
  }
}
