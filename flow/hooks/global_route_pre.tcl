uplevel #0 {
  source [file dirname [file dirname [info script]]]/setup.tcl
  source $flow_dir/padding.tcl
  source $flow_dir/rc_model.tcl
  # the power price of placement, where the tools give one (tools/tools.mk)
  if {[info exists ::env(POWER_TEST_HOOK)] && "grt" in [split $::env(POWER_TEST_STAGES)]} {
    source $::env(POWER_TEST_HOOK)
  }
  source $flow_dir/route_layers.tcl
  if {$level eq "desync_top"} {
    # Timing repair can leave one cell driving a wire across most of the
    # band (2.4 mm in one run, 4.5 ns of slew at sign-off), so long wires are
    # buffered before the router sees them.
    estimate_parasitics -placement
    repair_design -max_wire_length 800
    detailed_placement
    source $flow_dir/antenna_guard.tcl
  }
}
