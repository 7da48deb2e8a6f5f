# Trunk wires off Metal4 and Metal5, mended on the routed database.
#
# The router gives the trunk nets their guides on Metal4 and Metal5, but its
# detailed passes still detour a trunk wire for a few microns on Metal2 or
# Metal3 where another net already holds the Metal4 or Metal5 track. Such a
# trunk net is routed again alone, with the nets whose wires lie over its
# detours set aside, then the trunk nets among those, then the others. A
# session makes one round; the stage keeps the best of its rounds.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb eco.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set access [expr {round(1.0 * $dbu)}]
set reach [expr {round($::env(TRUNK_REROUTE_REACH) * $dbu)}]
set stack_reach [expr {round(2.0 * $dbu)}]
# a rail keeps a stack within 65 um on either side of one taken out: at most
# three pairs in a row go in the partition, one in the top's trunk rows
set stack_spacing [expr {round(65.0 * $dbu)}]

proc trunk_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} { lappend nets $net }
  }
  if {![llength $nets]} { error "no net with the clock_trunk rule" }
  return $nets
}

# wire shapes of a net, as {layer x0 y0 x1 y1}
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $shapes }
  set it [odb::dbWireShapeItr]
  $it begin $wire
  set shape [odb::dbShape]
  while {[$it next $shape]} {
    if {[$shape isVia]} continue
    lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $shapes
}

# Wire off Metal4 and Metal5 that lies outside every pin's cell by more
# than 1 um, the pin access that the chip rule allows.
proc off_layer {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend cells [list [expr {[$box xMin] - $::access}] [expr {[$box yMin] - $::access}] \
      [expr {[$box xMax] + $::access}] [expr {[$box yMax] + $::access}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend cells [list [expr {[$box xMin] - $::access}] [expr {[$box yMin] - $::access}] \
      [expr {[$box xMax] + $::access}] [expr {[$box yMax] + $::access}]]
  }
  set off {}
  foreach shape [wire_shapes $net] {
    lassign $shape layer x0 y0 x1 y1
    if {$layer in {Metal4 Metal5}} continue
    set inside 0
    foreach cell $cells {
      lassign $cell a0 b0 a1 b1
      if {$x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1} { set inside 1; break }
    }
    if {!$inside} { lappend off $shape }
  }
  return $off
}

proc off_layer_um {nets} {
  set total 0.0
  foreach net $nets {
    foreach shape [off_layer $net] {
      lassign $shape layer x0 y0 x1 y1
      set total [expr {$total + max($x1 - $x0, $y1 - $y0) / double($::dbu)}]
    }
  }
  return $total
}

# The rail-to-strap via stacks of the power grid within reach of a detour.
# A stack is the rail's via at a strap crossing with every via and landing
# of the same supply that touches it, jogs included; the rails and the
# straps stay. The rail keeps its stacks at the other crossings.
proc box_of {sbox} { list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] }
proc touches {a b} {
  lassign $a a0 b0 a1 b1
  lassign $b c0 d0 c1 d1
  expr {$a0 <= $c1 && $c0 <= $a1 && $b0 <= $d1 && $d0 <= $b1}
}
proc cut_layers {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} { set via [$sbox getBlockVia] }
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}
proc stacks_near {windows} {
  set limit [expr {10 * $::dbu}]
  set removed 0
  foreach supply {VDD VSS} {
    set parts {}
    foreach swire [[$::block findNet $supply] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          lappend parts [list $sbox [box_of $sbox] [lindex [cut_layers $sbox] 0]]
        } elseif {[[$sbox getTechLayer] getName] ni {Metal1 TopMetal1} && [$sbox getDX] <= $limit && [$sbox getDY] <= $limit} {
          lappend parts [list $sbox [box_of $sbox] landing]
        }
      }
    }
    # the rail vias of each rail, by the rail's y
    set rail_vias {}
    foreach part $parts {
      lassign $part sbox box kind
      if {$kind ne "Metal1"} continue
      lassign $box x0 y0 x1 y1
      dict lappend rail_vias [expr {$y0 + $y1}] [expr {$x0 + $x1}]
    }
    set doomed {}
    set taken {}
    foreach part $parts {
      lassign $part sbox box kind
      if {$kind ne "Metal1"} continue
      set near 0
      foreach window $windows { if {[touches $box $window]} { set near 1; break } }
      if {!$near} continue
      # A stack goes only where its rail keeps another within the spacing
      # on either side. Taking out neighbouring stacks of the top's trunk
      # rows, thinned to one strap pair in four already, left a rail piece
      # there 108 mV below the supply in the own IR check.
      lassign $box x0 y0 x1 y1
      set rail [expr {$y0 + $y1}]
      set x [expr {$x0 + $x1}]
      set west 0
      set east 0
      foreach other [dict get $rail_vias $rail] {
        if {[dict exists $taken "$rail $other"]} continue
        set gap [expr {($other - $x) / 2}]
        if {$gap < 0 && -$gap <= $::stack_spacing} { set west 1 }
        if {$gap > 0 && $gap <= $::stack_spacing} { set east 1 }
      }
      if {!$west || !$east} continue
      dict set taken "$rail $x" 1
      # the stack grows from the rail's via through every touching part
      set stack [list $box]
      set grown 1
      while {$grown} {
        set grown 0
        foreach other $parts {
          lassign $other osbox obox okind
          if {[dict exists $doomed $osbox]} continue
          foreach member $stack {
            if {[touches $member $obox]} {
              dict set doomed $osbox 1
              lappend stack $obox
              set grown 1
              break
            }
          }
        }
      }
    }
    foreach sbox [dict keys $doomed] { odb::dbSBox_destroy $sbox; incr removed }
  }
  return $removed
}

proc route {} {
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 0
}

set trunks [trunk_nets]
puts [format "trunk off Metal4 and Metal5 before: %.2f um" [off_layer_um $trunks]]
set round $::env(TRUNK_REROUTE_ROUND)
# The windows widen with the rounds, so that later rounds set more aside.
set reach [expr {$reach * (1 + $round / 8)}]
while 1 {
  # the trunk nets with detours, and the windows round their detours
  set bad {}
  set windows {}
  foreach net $trunks {
    set off [off_layer $net]
    if {![llength $off]} continue
    lappend bad $net
    foreach shape $off {
      lassign $shape layer x0 y0 x1 y1
      lappend windows [list [expr {$x0 - $::reach}] [expr {$y0 - $::reach}] [expr {$x1 + $::reach}] [expr {$y1 + $::reach}]]
    }
  }
  if {![llength $bad]} break

  # other nets with Metal4 or Metal5 wire in a window: trunk nets and
  # signal nets apart
  set near_trunks {}
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || $net in $bad} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [wire_shapes $net] {
      lassign $shape layer x0 y0 x1 y1
      if {$layer ni {Metal4 Metal5}} continue
      set hit 0
      foreach window $windows {
        lassign $window a0 b0 a1 b1
        if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} { set hit 1; break }
      }
      if {$hit} {
        if {$net in $trunks} { lappend near_trunks $net } else { lappend held $net }
        break
      }
    }
  }
  puts "round $round: [llength $bad] trunk nets with detours, [llength $near_trunks] trunk nets and\
    [llength $held] other nets over them set aside"

  # Rail stacks beside a detour, which the earlier rounds could not route
  # round, are taken out from the second round on.
  if {$round > 1} {
    set stack_windows [lmap shape $windows {
      lassign $shape x0 y0 x1 y1
      list [expr {$x0 + $::reach - $::stack_reach}] [expr {$y0 + $::reach - $::stack_reach}] \
        [expr {$x1 - $::reach + $::stack_reach}] [expr {$y1 - $::reach + $::stack_reach}]
    }]
    puts "round $round: rail stack shapes taken out beside the detours: [stacks_near $stack_windows]"
  }

  # The trunk nets with detours first, alone; then the trunk nets beside
  # them; then the other nets.
  set aside [concat $near_trunks $held]
  foreach net [concat $bad $aside] { odb::dbWire_destroy [$net getWire] }
  foreach net $aside { $net setSpecial }
  route
  foreach net $near_trunks { $net clearSpecial }
  route
  foreach net $held { $net clearSpecial }
  route
  set now [off_layer_um $trunks]
  puts [format "trunk off Metal4 and Metal5 after round %d: %.2f um" $round $now]
  break
}
puts [format "FIGURE trunk_off_layer_um %.2f" [off_layer_um $trunks]]
set vias 0
foreach net $trunks {
  if {[$net getWire] eq "NULL"} continue
  set it [odb::dbWireShapeItr]
  $it begin [$net getWire]
  set shape [odb::dbShape]
  while {[$it next $shape]} { if {[$shape isVia]} { incr vias } }
}
puts "FIGURE trunk_vias $vias"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
