set block [ord::get_db_block]

# Port budgets count from the mean clock arrival at the registers, which the
# constraints can only find once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

source $flow_dir/clock_slew.tcl
if {$level eq "desync_top"} { source $flow_dir/clock_balance.tcl }
source $flow_dir/clock_layers.tcl

estimate_parasitics -placement
repair_timing_helper
detailed_placement

# legalizing can put a trunk cell back under a strap
set moved [clear_strap_columns]
puts "trunk cells under strap columns after legalizing: $moved"
if {$moved} { detailed_placement }
check_placement -verbose
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency > $reports/cts_latency.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
