# The straps over the partitions would only repeat their supply pins, so they
# are taken out, and the straps of the band run up to each partition's edge,
# where its pins start. A strap inside the partition would lie in its
# abstract's TopMetal1 obstruction.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set partitions [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "desync_part"} continue
  $inst getBBox
}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      foreach area $partitions {
        set inside [expr {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax]}]
        if {!$inside} continue
        if {[$box yMin] >= [$area yMin]} {
          odb::dbSBox_destroy $box
        } elseif {[$box yMax] >= [$area yMin] - 10 * $dbu} {
          # A strap beside the partition's core meets no supply pin there, so
          # it stops one spacing short of the partition's edge.
          set layer [$box getTechLayer]
          lassign [list [$box xMin] [$box yMin] [$box xMax]] x1 y1 x2
          set margin [expr {round($core_left * $dbu)}]
          set end [$area yMin]
          if {$x1 < [$area xMin] + $margin || $x2 > [$area xMax] - $margin} {
            set end [expr {$end - [$layer getSpacing]}]
          }
          odb::dbSBox_destroy $box
          odb::dbSBox_create $swire $layer $x1 $y1 $x2 $end STRIPE
        }
        break
      }
    }
  }
}
