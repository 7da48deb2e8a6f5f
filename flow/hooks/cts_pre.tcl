uplevel #0 {
  source [file dirname [file dirname [info script]]]/setup.tcl
  source $flow_dir/padding.tcl
  source $flow_dir/rc_model.tcl
  # the power price of placement, where the tools give one (tools/tools.mk)
  if {[info exists ::env(POWER_TEST_HOOK)] && "cts" in [split $::env(POWER_TEST_STAGES)]} {
    source $::env(POWER_TEST_HOOK)
  }
  source $flow_dir/clock_tree.tcl
  if {$level eq "desync_top"} { source $flow_dir/clock_trunk.tcl }
}
