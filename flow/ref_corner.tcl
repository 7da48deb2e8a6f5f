# The ref_clk registers at the southwest corner, beside the clock entry, as
# the floorplan has them. Placed freely, the reference counter went to the
# east end of the band (x 2,235 to 2,752 um), next to its clk-side readers,
# and ref_clk's tree ran 2.2 mm from the corner pin: its root wire was
# 827 um and its leaf buffers saw up to 0.367 ns of slew at the slow corner.
# The registers of ref_clk go into a region over the west end of the grant
# map's corridor; other cells may share it, and the clk-side synchronizer
# stays free.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set registers [all_registers -clock ref_clk -cells]
if {![llength $registers]} { error "no registers of ref_clk" }
set region [odb::dbRegion_create $block ref_corner]
set x0 [$core xMin]
set y0 [expr {round($ref_corner_box_y0 * $dbu)}]
set x1 [expr {$x0 + round($ref_corner_box_width * $dbu)}]
set y1 [expr {round($ref_corner_box_y1 * $dbu)}]
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region ref_corner]
foreach cell $registers {
  $group addInst [$block findInst [get_full_name $cell]]
}
puts "ref_clk registers in the southwest region: [llength $registers]"
