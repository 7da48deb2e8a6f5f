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

# SRAMs in a row along the south edge, from the west end
set found {}
foreach {role pattern after orient} $macro_roles {
  set insts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend insts $inst }
  }
  if {[llength $insts] != 1} { error "macro role $role matches [llength $insts] instances" }
  set inst [lindex $insts 0]
  if {$after eq "0"} {
    set x [expr {[$core xMin] / double($dbu)}]
  } else {
    set x [expr {[[[dict get $found $after] getBBox] xMax] / double($dbu) + 2 * $macro_halo}]
  }
  set x [expr {ceil($x / 0.48) * 0.48}]
  dict set found $role $inst
  place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "macro $role [$inst getName] at $x $bottom $orient"
}
