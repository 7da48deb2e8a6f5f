set block [ord::get_db_block]

# Port budgets count from the mean clock arrival at the registers, which the
# constraints can only find once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

# Trunk nets, which reach no clock pin of a register or macro, get the double
# width and spacing rule. Their layers are held to Metal4 and Metal5 by the
# global router's clock layer range.
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} { set leaf 1; break }
  }
  if {$leaf} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunks
}
puts "clock trunk nets: $trunks"

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency > $reports/cts_latency.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
