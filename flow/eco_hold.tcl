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

source [file dirname [info script]]/parasitics.tcl
proc extract {} {
  set files [extract_by_corner $::env(RCX_RULES) $::env(TECH_LEF) $::env(RESULTS_DIR)/eco.spef]
  read_corner_spefs $files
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

# Input ports that meet logic get a buffer of their own. A port under case
# analysis in test mode, such as a reset ahead of its bypass mux, gets none
# from the flow's port buffering.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} continue
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![string match {sg13g2_buf_*} [$master getName]] \
        && ![string match {sg13g2_antenna*} [$master getName]]} { incr bare }
  }
  if {!$bare} continue
  regsub -all {[^A-Za-z0-9]} [$bterm getName] _ label
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name port_buffer_$label -net_name port_buffer_${label}_x
  puts "port buffer: [$bterm getName] met $bare pins of logic"
}

# The clock tree's slew in every session, the top's taps in the first
source [file dirname [info script]]/clock_eco.tcl

# Slew and capacitance are repaired with a margin.
repair_design -slew_margin $::env(ECO_ELECTRICAL_MARGIN) -cap_margin $::env(ECO_ELECTRICAL_MARGIN)
repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $margin -verbose

# The hold repair sizes its buffers for delay alone: one buf_1 before a pin
# of the grant map ended 9 ps over the SRAM's slew limit on the routed wire.
repair_design -slew_margin $::env(ECO_ELECTRICAL_MARGIN) -cap_margin $::env(ECO_ELECTRICAL_MARGIN)

# In shift the tester drives the resets, and sign-off times them from its
# own port model, which put the core reset's removal at its synchronizer
# 0.2 ns below this session's figure. The repair leaves removal checks
# alone, so a delay cell goes before the synchronizers whose removal slack
# is under that difference.
set synchronizers [get_cells -quiet {u_reset_*.stage*}]
if {$::env(ECO_MODE) eq "shift" && [llength $synchronizers]} {
  set reset_margin [expr {$margin + 0.2}]
  set reset_pins [get_pins -of_objects $synchronizers -filter "name == RESET_B"]
  foreach net_name [lsort -unique [lmap pin $reset_pins {get_full_name [get_nets -of_objects $pin]}]] {
    set loads [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
    set worst [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin slack_min}]]
    if {$worst >= $reset_margin} continue
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $loads -buffer_name reset_removal -net_name reset_removal
    puts "reset removal: delay cell before [llength $loads] pins of $net_name, slack was $worst ns"
  }
}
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
file delete -force $::env(REPORTS_DIR)/eco_route_drc.rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# A marker that the incremental route leaves is cleared by routing again
# every net of the marker and of the cells within a few microns of it, so
# that the router has room around it.
proc drc_boxes {report} {
  set boxes {}
  if {![file exists $report]} { return $boxes }
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $handle
  return $boxes
}

set dbu [$block getDbUnitsPerMicron]
for {set round 1} {$round <= 3} {incr round} {
  set boxes [drc_boxes $::env(REPORTS_DIR)/eco_route_drc.rpt]
  if {![llength $boxes]} break
  set nets {}
  set handle [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
  foreach name [regexp -all -inline {net:[^ \t\n]+} [read $handle]] {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
  }
  close $handle
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set reach [expr {round(3.0 * $dbu)}]
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      if {[$cell xMax] < $x0 - $reach || [$cell xMin] > $x1 + $reach || [$cell yMax] < $y0 - $reach \
          || [$cell yMin] > $y1 + $reach || [[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
      }
    }
  }
  global_route -start_incremental
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "route markers, round $round: [llength $boxes] markers, [dict size $nets] nets routed again"
  global_route -end_incremental
  file delete -force $::env(REPORTS_DIR)/eco_route_drc.rpt
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
