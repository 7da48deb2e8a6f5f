set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
# on the 2.1 um grid, so that the Metal5 straps over them lie between reserved tracks
set bottom [expr {ceil([$core yMin] / double($dbu) / 2.1) * 2.1}]

# Partitions west to east on a 2.1 um grid in y, so that their reserved
# Metal5 tracks continue the top's, and on the 10.08 um pitch of their
# TopMetal1 supply pins in x.
foreach index {0 1 2 3} {
  set x [expr {$partition_left + $index * $partition_pitch}]
  place_macro -macro_name u_part$index -location [list $x $partition_bottom] -orientation R0 -exact
  [$block findInst u_part$index] setPlacementStatus FIRM
  puts "partition u_part$index at $x $partition_bottom"
}

# The grant map lies at the west end and the flow table between the pins of
# u_part1 and u_part2, both flat on the south edge and mirrored so that their
# pins face north into the logic. Only the grant map lies under partition
# pins (those of u_part0).
proc sram_inst {pattern} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend insts $inst }
  }
  if {[llength $insts] != 1} { error "$pattern matches [llength $insts] instances" }
  return [lindex $insts 0]
}
set grant [sram_inst $grant_sram]
set flow [sram_inst $flow_sram]
set grant_x [expr {[$core xMin] / double($dbu) + $sram_west_channel}]
set pins_end [expr {$partition_left + $partition_pitch + $partition_width - [lindex $partition_pin_margin 1]}]
set pins_start [expr {$partition_left + 2 * $partition_pitch + [lindex $partition_pin_margin 0]}]
set flow_width [expr {[[$flow getMaster] getWidth] / double($dbu)}]
set flow_x [expr {round(($pins_start + $pins_end - $flow_width) / 2 / 0.48) * 0.48}]
if {$flow_x - $macro_halo < $pins_end || $flow_x + $flow_width + $macro_halo > $pins_start} {
  error "the flow table does not fit between the partitions' pins"
}
foreach {inst x} [list $grant $grant_x $flow $flow_x] {
  place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation MX -exact
  $inst setPlacementStatus FIRM
  puts "macro [$inst getName] at $x $bottom MX"
}
