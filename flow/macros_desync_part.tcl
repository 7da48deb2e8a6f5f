# The SRAMs are turned into columns in two tiers, so that none cuts the
# partition on Metal1 to Metal4. Pins face the logic between the columns.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu)}]
set right [expr {[$core xMax] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]
set middle [expr {round(($left + $right) / 2 / 0.48) * 0.48}]
set row_height 3.78

proc column_width {inst} {
  # turned, so the master's height is the column's width
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {[[$inst getMaster] getHeight] / double($dbu)}]
}

proc column_height {inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {[[$inst getMaster] getWidth] / double($dbu)}]
}

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

set found {}
foreach {role pattern column orient} $macro_roles {
  set insts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend insts $inst }
  }
  if {[llength $insts] == 0} continue
  if {[llength $insts] > 1} { error "macro role $role matches [llength $insts] instances" }
  set inst [lindex $insts 0]
  dict set found $role $inst
  set width [column_width $inst]
  set height [column_height $inst]

  # column position
  switch $column {
    south_west     { set x $left; set y $bottom }
    south_east     { set x [expr {$right - $width}]; set y $bottom }
    north_west     { set x $left }
    north_west_2   { set x [expr {$left + [column_width [dict get $found T0]] + 2 * $macro_halo}] }
    north_east     { set x [expr {$right - $width}] }
    north_middle_0 { set x [expr {$middle - $width}] }
    north_middle_1 { set x $middle }
  }
  if {[string match north* $column]} {
    set y [expr {$bottom + [snap [expr {$top - $bottom - $height}] $row_height]}]
  }
  set x [snap $x 0.005]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "macro $role [$inst getName] at $x $y $orient"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] has no role"
  }
}
