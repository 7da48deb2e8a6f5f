# Every SRAM read is captured in a register at the macro with no logic ahead
# of it. The global placer pulls these registers towards their loads, so each
# goes back beside its data pin, just outside the keep-out, and the legal
# placement then settles it.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {round(($macro_halo + 2.0) * $dbu)}]
set moved 0

# the register that a data pin feeds, with any buffers that timing-driven
# placement put ahead of it
proc read_path {net} {
  set cells {}
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set cell [$load getInst]
    set master [$cell getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential]} {
      lappend cells $cell
    } elseif {[regexp {^sg13g2_buf_} [$master getName]]} {
      lappend cells $cell {*}[read_path [[$cell findITerm X] getNet]]
    }
  }
  return $cells
}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set macro [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]

    # out through the nearest edge of the macro
    set edges [list \
      [list [expr {$x - [$macro xMin]}] [expr {[$macro xMin] - $reach}] $y] \
      [list [expr {[$macro xMax] - $x}] [expr {[$macro xMax] + $reach}] $y] \
      [list [expr {$y - [$macro yMin]}] $x [expr {[$macro yMin] - $reach}]] \
      [list [expr {[$macro yMax] - $y}] $x [expr {[$macro yMax] + $reach}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance target_x target_y

    foreach cell [read_path [$iterm getNet]] {
      set box [$cell getBBox]
      $cell setLocation [expr {$target_x - [$box getDX] / 2}] [expr {$target_y - [$box getDY] / 2}]
      incr moved
    }
  }
}
puts "SRAM capture registers moved to their pins: $moved"
