# A net that crosses the partition's edge joins its driver only through
# upper metal, so its lower wires can break the antenna rule in the merged
# layout, where the router's check on the partition's abstract sees nothing
# (runs/antenna_strict.rst). A diode goes beside each of the partition's
# inputs and beside each gate that it drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set guarded 0

proc add_diode {net x y} {
  global block diode guarded
  set cell [odb::dbInst_create $block $diode "antenna_guard_$guarded"]
  $cell setLocation [expr {$x - [$diode getWidth] / 2}] $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  incr guarded
}

foreach part [$block getInsts] {
  if {[[$part getMaster] getName] ne "desync_part"} continue
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      # just below the pin on the partition's south edge
      set box [$iterm getBBox]
      add_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - 8000}]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} continue
        set box [[$load getInst] getBBox]
        add_diode $net [$box xMax] [$box yMin]
      }
    }
  }
}
puts "antenna diodes at partition pins: $guarded"
global_connect
detailed_placement
