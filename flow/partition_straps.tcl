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

# Rail stacks in the corridor over the grant map
#
# The corridor carries u_part0's pins east on Metal3 and Metal5. A stack from
# every rail to every TopMetal1 strap puts a landing on those layers each
# 5.04 um along each rail, so only one strap pair in four keeps its stacks
# there. The cells in the corridor are ties, buffers and a few registers.
set grant_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match $grant_sram [$inst getName]]} { set grant_box [$inst getBBox] }
}
set corridor_low [expr {[$grant_box yMax]}]
set corridor_high [expr {round($partition_bottom * $dbu)}]
set stack_places {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      if {[[$via getBottomLayer] getName] ne "Metal1"} continue
      lassign [$box getViaXY] x y
      if {$x < [$grant_box xMin] || $x > [$grant_box xMax] || $y < $corridor_low || $y > $corridor_high} continue
      set pair [expr {int(($x - [$grant_box xMin]) / round(10.08 * $dbu))}]
      if {$pair % 4 != 0} { dict set stack_places "$x $y" 1 }
    }
  }
}
# the stack's vias and the metal pads between them
source [file dirname [info script]]/rail_stacks.tcl
set thinned [remove_rail_stacks $block $stack_places]
puts "rail stacks taken out of the corridor: [dict size $stack_places] ($thinned shapes)"
