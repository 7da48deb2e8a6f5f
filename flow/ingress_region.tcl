# The cells on the XGEM and bandwidth-map ports east of the grant map, level
# with their pins on the west edge. Placed freely, they followed the pins
# into the corridor over the grant map and the channel west of it, and 640
# nets then had to leave the corridor to the east across 521 tracks. Held
# here, the port wires cross the SRAM straight on Metal5, below the
# corridor; other cells may share the region.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grant_size {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[$cell getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
      set grant_size [list [$cell getWidth] [$cell getHeight]]
    }
  }
}
if {$grant_size eq ""} { error "no grant map macro" }
set x0 [expr {[$core xMin] + round(($sram_west_channel + $macro_halo) * $dbu) + [lindex $grant_size 0]}]
set x1 [expr {$x0 + round($ingress_box_width * $dbu)}]
set y0 [$core yMin]
set y1 [expr {$y0 + [lindex $grant_size 1]}]

set cells {}
foreach bterm [$block getBTerms] {
  if {![string match xgem_* [$bterm getName]] && ![string match bmap_* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
    if {[lsearch -exact $cells $inst] < 0} { lappend cells $inst }
  }
}
if {![llength $cells]} { error "no cells on the XGEM and bandwidth-map ports" }
set region [odb::dbRegion_create $block ingress]
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region ingress]
foreach inst $cells { $group addInst $inst }
puts [format "cells on the XGEM and bandwidth-map ports in a region east of the grant map: %d, x %.1f to %.1f, y %.1f to %.1f um" \
  [llength $cells] [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
