# The aclk reset synchronizer beside the AXI4-Lite ports, whose registers it
# resets. Placed freely, its two registers went to x 834 um, next to the
# clk reset synchronizer with which they share the tied input, 1,200 um west
# of the other 90 aclk registers. The aclk tree's first buffer then drove
# four branch buffers up to 870 um away, and three of them saw 0.36 to
# 0.37 ns of slew at the slow corner on the extracted wires, over the
# 0.3 ns clock-path limit. The region spans the AXI4-Lite ports along the
# south edge and the rows above them; other cells may share it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 {}
set x1 {}
foreach bterm [$block getBTerms] {
  if {![string match axil_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  set x0 [expr {$x0 eq "" ? [$box xMin] : min($x0, [$box xMin])}]
  set x1 [expr {$x1 eq "" ? [$box xMax] : max($x1, [$box xMax])}]
}
if {$x0 eq ""} { error "no AXI4-Lite ports placed" }
set cells {}
foreach inst [$block getInsts] {
  if {[string match u_reset_axi.* [$inst getName]] && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    lappend cells $inst
  }
}
if {[llength $cells] != 2} { error "the aclk reset synchronizer has [llength $cells] registers, not 2" }
set region [odb::dbRegion_create $block axi_reset]
set y0 [$core yMin]
set y1 [expr {$y0 + round($axi_reset_box_height * $dbu)}]
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region axi_reset]
foreach inst $cells { $group addInst $inst }
puts [format "aclk reset synchronizer in a region over the AXI4-Lite ports: x %.1f to %.1f, y %.1f to %.1f um" \
  [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
