# Taking rail stacks out of the power grid: the vias of each stack named in
# places (a dict keyed "x y" in database units, the vias' own points) and the
# small metal pads between them, on both supplies. Rails on Metal1 and the
# TopMetal1 straps stay. Returns the count of shapes taken out.
proc remove_rail_stacks {block places} {
  set dbu [$block getDbUnitsPerMicron]
  set removed 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set place [$box getViaXY]
        } else {
          if {[[$box getTechLayer] getName] in {Metal1 TopMetal1} || [$box dx] > 10 * $dbu || [$box dy] > 10 * $dbu} continue
          set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        if {[dict exists $places $place]} {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
  return $removed
}
