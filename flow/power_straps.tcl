# Metal5 straps, and via stacks moved off the reserved Metal5 tracks. Rows
# repeat every 3.78 um and reserved tracks every 2.1 um, so three rails in five
# have their stack's Metal5 landing on or next to a reserved track. Those
# landings are moved to the nearest free band with a short Metal4 jog, and the
# stacks on the SRAMs' supply rows are split into vias inside the free bands.
source [file dirname [info script]]/rail_stacks.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set reserved [expr {round(2.1 * $dbu)}]
set clearance [expr {round((0.105 + 0.21) * $dbu)}]
set metal4 [$tech findLayer Metal4]
set metal5 [$tech findLayer Metal5]

proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} { set via [$box getBlockVia] }
  return [list $via [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# Rail stacks on one strap pair in two, in the partition
#
# A stack from each rail to each TopMetal1 strap puts a landing on Metal2 to
# Metal5 every 5.04 um along each rail. With the clock trunk's double width
# and spacing, a vertical Metal4 trunk wire found about 1.9 um free in each
# 5.04 um, and the global router moved trunk runs to Metal2 and Metal3 where
# the signal nets took that. The pairs in between keep their straps, which
# are the partition's supply pins, but lose the stacks to the rails.
# Stacks on the rails between y_low and y_high (um) are kept on one strap
# pair in every keep_every.
proc thin_rail_stacks {keep_every y_low y_high {skip {}}} {
  global block dbu
  set strap_pitch [expr {round(10.08 * $dbu)}]
  set low [expr {round($y_low * $dbu)}]
  set high [expr {round($y_high * $dbu)}]
  set first_strap {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
        if {$first_strap eq "" || [$box xMin] < $first_strap} { set first_strap [$box xMin] }
      }
    }
  }
  # Metal1 rails by their y, so that a rail piece that would lose every
  # stack keeps its first
  set rails {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal1" || [$box dx] < [$box dy]} continue
        dict lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
      }
    }
  }
  set pieces {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        lassign [via_layers $box] via bottom top
        if {$bottom ne "Metal1"} continue
        lassign [$box getViaXY] x y
        if {$y < $low || $y > $high} continue
        if {[llength $skip] && $x >= [lindex $skip 0] && $x <= [lindex $skip 1]} continue
        set piece "$y ?"
        if {[dict exists $rails $y]} {
          foreach span [dict get $rails $y] {
            lassign $span x0 x1
            if {$x >= $x0 && $x <= $x1} { set piece "$y $x0"; break }
          }
        }
        dict lappend pieces $piece [list $x [expr {(($x - $first_strap) / $strap_pitch) % $keep_every != 0}]]
      }
    }
  }
  set stack_places {}
  dict for {piece stacks} $pieces {
    set y [lindex $piece 0]
    set doomed [lmap stack $stacks {expr {[lindex $stack 1] ? [lindex $stack 0] : [continue]}}]
    if {[llength $doomed] == [llength $stacks]} { set doomed [lrange [lsort -integer $doomed] 1 end] }
    foreach x $doomed { dict set stack_places "$x $y" 1 }
  }
  set thinned [remove_rail_stacks $block $stack_places]
  return [list [dict size $stack_places] $thinned]
}
if {$level eq "desync_part"} {
  lassign [thin_rail_stacks 2 -1e6 1e6] stacks shapes
  puts "rail stacks taken out between the trunk's lanes: $stacks ($shapes shapes)"
}

# At the top, the clk and aclk trunks run east and west along the band's
# top rows, under the partitions. There a double-width Metal5 trunk wire
# hopped between tracks round the stacks' Metal5 landings, one every 5.04 um
# on every rail (a 420 um aclk stage took 140 vias and 326 um of Metal4,
# 0.378 ns of slew at its end with the LEF's via resistance). The rails of
# the band's top five rows keep their stacks on one strap pair in four, as
# the corridor over the grant map does. Over the grant map the corridor's
# own thinning stands: the two patterns together had left a rail of the
# trunk rows 740 um without a stack, 12% below the supply in the own IR check.
if {$level eq "desync_top"} {
  set trunk_band [expr {5 * 3.78 + 0.5}]
  lassign [thin_rail_stacks 4 [expr {$partition_bottom - $trunk_band}] $partition_bottom \
    [list [$grant_box xMin] [$grant_box xMax]]] stacks shapes
  puts "rail stacks taken out under the clock trunks: $stacks ($shapes shapes)"
}

proc hits_reserved {low high} {
  global reserved clearance
  set first [expr {int(floor(double($low - $clearance) / $reserved))}]
  for {set k $first} {$k * $reserved <= $high + $clearance} {incr k} {
    set track [expr {$k * $reserved}]
    if {$high > $track - $clearance && $low < $track + $clearance} { return 1 }
  }
  return 0
}

proc band_centre {y} {
  global reserved
  return [expr {int(floor(double($y) / $reserved)) * $reserved + $reserved / 2}]
}

# the smallest via the grid uses from Metal4 and from Metal5, for the SRAM rows
set short_via {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      lassign [via_layers $box] via bottom top
      if {$bottom ni {Metal4 Metal5}} continue
      set height [expr {[$box yMax] - [$box yMin]}]
      if {![dict exists $short_via $bottom] || $height < [lindex [dict get $short_via $bottom] 1]} {
        dict set short_via $bottom [list $via $height]
      }
    }
  }
}

# TopMetal1 straps of each supply
foreach net_name {VDD VSS} {
  set top_straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      lappend top_straps($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Metal5 vias and patches of the stacks that touch a reserved track, by place
set moved 0
set split 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set stacks {}
    foreach box [$swire getWires] {
      if {![hits_reserved [$box yMin] [$box yMax]]} continue
      if {[$box isVia]} {
        lassign [via_layers $box] via bottom top
        if {$bottom ne "Metal5" && $top ne "Metal5"} continue
        lassign [$box getViaXY] x y
        dict lappend stacks "$x $y" [list via $via $bottom [$box yMin] [$box yMax]]
      } else {
        if {[[$box getTechLayer] getName] ne "Metal5" || [$box dx] > 10 * $dbu} continue
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend stacks "$x $y" [list patch [$box dx] [$box dy]]
      }
      odb::dbSBox_destroy $box
    }
    dict for {place items} $stacks {
      lassign $place x y
      set vias [lsearch -all -inline -index 0 $items via]
      set patches [lsearch -all -inline -index 0 $items patch]
      set lower [lsearch -inline -index 2 $vias Metal4]
      set height [expr {$lower eq "" ? 0 : [lindex $lower 4] - [lindex $lower 3]}]
      if {$height < $dbu} {
        # rail stack: jog on Metal4 to the nearest free band
        set target [band_centre $y]
        if {abs($target - $y) > $reserved / 2} { incr target $reserved }
        set half [$metal4 getWidth]
        odb::dbSBox_create $swire $metal4 [expr {$x - $half}] [expr {min($y, $target) - $half}] \
          [expr {$x + $half}] [expr {max($y, $target) + $half}] STRIPE
        foreach item $vias { odb::dbSBox_create $swire [lindex $item 1] $x $target STRIPE }
        foreach item $patches {
          lassign $item kind width tall
          odb::dbSBox_create $swire $metal5 [expr {$x - $width / 2}] [expr {$target - $tall / 2}] \
            [expr {$x + $width / 2}] [expr {$target + $tall / 2}] STRIPE
        }
        incr moved
      } else {
        # SRAM supply row: small vias at each free band inside it
        set low [lindex $lower 3]
        set high [lindex $lower 4]
        set pad [expr {round(0.35 * $dbu)}]
        # The upper via sits on the TopMetal1 strap's centre line, since the
        # grid centres the stack on the pin and can leave a sliver of
        # TopMetal1 beside the strap.
        set strap_x $x
        foreach strap $top_straps($net_name) {
          lassign $strap x1 y1 x2 y2
          if {$x1 <= $x && $x2 >= $x && $y1 <= $low && $y2 >= $high} {
            set strap_x [expr {($x1 + $x2) / 2}]
            break
          }
        }
        for {set centre [band_centre $low]} {$centre + $pad <= $high} {incr centre $reserved} {
          if {$centre - $pad < $low} continue
          odb::dbSBox_create $swire [lindex [dict get $short_via Metal4] 0] $x $centre STRIPE
          odb::dbSBox_create $swire [lindex [dict get $short_via Metal5] 0] $strap_x $centre STRIPE
        }
        incr split
      }
    }
  }
}
puts "power stacks moved off reserved tracks: $moved, split on SRAM rows: $split"

# Metal5 straps in the two bands of each 18.9 um that no stack uses, VDD and
# VSS in turn, cut at the SRAM columns whose supply vias use every band
set core [$block getCoreArea]
set strap_half [expr {round(0.6 * $dbu)}]
set period [expr {9 * $reserved}]
set first [expr {2 * $reserved + $reserved / 2}]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - 2 * $dbu}] [$box yMin] [expr {[$box xMax] + 2 * $dbu}] [$box yMax]]
  }
}
set top_via {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      lassign [via_layers $box] via bottom top
      if {$bottom eq "Metal5" && $top eq "TopMetal1"} { set top_via $via; break }
    }
    if {$top_via ne ""} break
  }
}
set straps 0
set index 0
for {set y [expr {int(ceil(double([$core yMin] - $first) / $period)) * $period + $first}]} {$y + $strap_half <= [$core yMax]} {incr y $period} {
  set net [$block findNet [expr {$index % 2 ? "VSS" : "VDD"}]]
  incr index
  set swire [lindex [$net getSWires] 0]
  set crossings {}
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box yMin] <= $y && [$box yMax] >= $y} {
      lappend crossings [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  # segments between SRAM columns
  set cuts {}
  foreach area $blocked {
    lassign $area x1 y1 x2 y2
    if {$y + $strap_half > $y1 && $y - $strap_half < $y2} { lappend cuts [list $x1 $x2] }
  }
  set start [$core xMin]
  foreach cut [lsort -integer -index 0 $cuts] {
    lappend segments [list $start [lindex $cut 0]]
    set start [expr {max($start, [lindex $cut 1])}]
  }
  lappend segments [list $start [$core xMax]]
  foreach segment $segments {
    lassign $segment x1 x2
    if {$x2 - $x1 < 10 * $dbu} continue
    odb::dbSBox_create $swire $metal5 $x1 [expr {$y - $strap_half}] $x2 [expr {$y + $strap_half}] STRIPE
    foreach x $crossings {
      if {$x > $x1 + $dbu && $x < $x2 - $dbu} { odb::dbSBox_create $swire $top_via $x $y STRIPE }
    }
    incr straps
  }
  set segments {}
}
puts "Metal5 straps: $straps"
