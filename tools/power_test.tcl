# Placement and the repairs after it price the power of the workload's
# activity at the level's ports; placement also lines registers up for
# their clock.
if {$::env(DESIGN_NAME) ni [split $::env(POWER_TEST_LEVELS)]} return
set scope [dict get {desync_part workload_activity/bench/dut/u_part0 desync_top workload_activity/bench/dut} \
  $::env(DESIGN_NAME)]
set_power_test -input_vcd $::env(POWER_TEST_VCD) -scope $scope
set_opt_config -area_per_power [expr {[info exists ::env(POWER_TEST_PRICE)] ? $::env(POWER_TEST_PRICE) : 1}]
