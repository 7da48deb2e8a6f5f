# Spare cells for metal-only changes after tape-out: one cluster at each
# point of a grid over the logic area (square unless the level sets its own
# pitch along x), its inputs on one tie-low and
# one tie-high cell, its outputs open. The gates and ties are dont_touch so
# that no repair sizes, removes or buffers them. The flop is left free, since
# the tree builder stops on a dont_touch sink, and joins the scan chains that
# are stitched next.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set pitch_x [expr {round(([info exists spare_pitch_x] ? $spare_pitch_x : $spare_pitch) * $dbu)}]

# keep-outs: macros and partitions with their halos, and the regions
set keepouts {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 1 }
  }
  return 0
}

# the cluster's masters, ties first
set masters {}
foreach name [concat tielo tiehi $spare_mix] {
  set master [$db findMaster sg13g2_$name]
  if {$master eq "NULL"} { error "spare master sg13g2_$name not found" }
  lappend masters $name $master
}
set cluster_width 0
foreach {name master} $masters { incr cluster_width [$master getWidth] }

# rows, to put each cluster on a row
set row [lindex [$block getRows] 0]
set site_height [[$row getSite] getHeight]
set row_y0 [lindex [$row getOrigin] 1]

# flop clock: the level's ungated clock port
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} { error "clock port clk has no net" }
set clock_net [$clock_port getNet]

# clusters
set margin [expr {10 * $dbu}]
set cluster 0
set spares 0
set map {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch_x / 2}]} {$x < [$core xMax]} {incr x $pitch_x} {
    set x0 [expr {$x - $cluster_width / 2}]
    set y0 [expr {$row_y0 + (($y - $row_y0) / $site_height) * $site_height}]
    set x1 [expr {$x0 + $cluster_width}]
    if {$x0 - $margin < [$core xMin] || $x1 + $margin > [$core xMax]} continue
    if {$y0 - $margin < [$core yMin] || $y0 + $site_height + $margin > [$core yMax]} continue
    if {[overlaps [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] \
      [expr {$y0 + $site_height + $margin}] $keepouts]} continue

    set prefix [format "spare_%02d" $cluster]
    set low [odb::dbNet_create $block ${prefix}_tie_low]
    set high [odb::dbNet_create $block ${prefix}_tie_high]
    set left $x0
    set count 0
    foreach {name master} $masters {
      set inst [odb::dbInst_create $block $master ${prefix}_${name}_[incr count]]
      $inst setLocation $left $y0
      $inst setPlacementStatus PLACED
      incr left [$master getWidth]
      foreach iterm [$inst getITerms] {
        set term [$iterm getMTerm]
        if {[$term getSigType] in {POWER GROUND}} continue
        set pin [$term getName]
        if {$name eq "tielo" && $pin eq "L_LO"} {
          $iterm connect $low
        } elseif {$name eq "tiehi" && $pin eq "L_HI"} {
          $iterm connect $high
        } elseif {[$iterm isOutputSignal]} {
          continue
        } elseif {$pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$pin eq "RESET_B"} {
          $iterm connect $high
        } elseif {$pin in {SCD SCE}} {
          # the chains are stitched next
          continue
        } else {
          $iterm connect $low
        }
      }
      if {![string match sdf* $name]} { $inst setDoNotTouch 1 }
      if {![string match tie* $name]} { incr spares }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    lappend map [format "%s %.1f %.1f" $prefix [expr {double($x) / $dbu}] [expr {double($y0) / $dbu}]]
    incr cluster
  }
}
if {$cluster == 0} { error "no spare cluster fits the logic area" }
puts "spare cells: $spares in $cluster clusters at a pitch of $spare_pitch um"

set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : $::env(BUILD_DIR)}]
set map_file [open $results/spare_cells.txt w]
puts $map_file "# cluster x y (um), cells: [join $spare_mix { }]"
foreach line $map { puts $map_file $line }
close $map_file
global_connect
