# Timing repair on the routed database. The router's parasitics put some short
# hops into late-clocked registers (the SRAM capture registers) below the hold
# margin that global routing had met, so the last misses are mended here on
# extracted wires, and only the touched nets are routed again.
# One session a mode: the shift mode's constraints, with the resets and scan
# ports driven by the tester, cannot be loaded beside the mission mode's.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb eco.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/eco.sdc
set_propagated_clock [all_clocks]
source [file dirname [info script]]/padding.tcl

proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco.spef
  write_spef $spef
  foreach corner [sta::corners] { read_spef -corner [$corner name] $spef }
}

extract
set margin $::env(ECO_HOLD_MARGIN)
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

# places and nets before the repair
foreach inst [$block getInsts] {
  set where([$inst getName]) [$inst getLocation]
}

remove_fillers
global_route -start_incremental
repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $margin -verbose
detailed_placement
check_placement

# every net of a new or moved cell is routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists where($name)] && $where($name) eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco nets routed again: [dict size $touched]"
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
