set block [ord::get_db_block]

# Trunk nets, found from the built tree: every clock net that drives a cell
# of the tree (buffer, inverter, delay cell, clock gate or mux), so also the
# nets into and out of the clock gates. A net that drives only register,
# macro or partition clock pins is a leaf.
proc sta_pin {iterm} {
  get_pins -quiet [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc clock_tree_cell {inst} {
  global tree_cell
  set name [$inst getName]
  if {![info exists tree_cell($name)]} {
    set tree_cell($name) 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set pin [sta_pin $iterm]
      if {$pin ne "" && [sta::is_clock $pin]} { set tree_cell($name) 1 }
    }
  }
  return $tree_cell($name)
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getSigType] ne "CLOCK"} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set pin [sta_pin $driver]
      if {$pin eq "" || ![sta::is_clock $pin]} continue
    } elseif {![llength [lmap bterm [$net getBTerms] {expr {[$bterm getName] in $clock_ports ? 1 : [continue]}}]]} {
      continue
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [clock_tree_cell [$iterm getInst]]} {
      lappend trunk_nets $net
      break
    }
  }
}
if {![llength $trunk_nets]} { error "no clock trunk nets found" }

# Double width and spacing, and Metal4 and Metal5 only. The global router's
# clock layer range left the trunk nets where they were in a trial, so each
# net gets a layer range of its own. The range is kept in the database and
# passes to buffers that later repairs put on the net.
foreach net $trunk_nets {
  $net setSigType CLOCK
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers Metal4-Metal5 [lmap net $trunk_nets {$net getName}]
puts "clock trunk nets on Metal4 and Metal5: [llength $trunk_nets]"

# Pins of the trunk under a TopMetal1 strap column cannot rise to Metal4
# inside it, where the strap's via stacks stand at every rail. Cells of the
# trunk are moved sideways, by the least number of sites, until their trunk
# pins keep clear of every column. Short jogs on Metal2 and Metal3 beside the
# columns remain all the same.
set strap_clearance [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set strap_columns {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
      if {[$wire getDY] <= [$wire getDX]} continue
      lappend strap_columns [list [expr {[$wire xMin] - $strap_clearance}] [expr {[$wire xMax] + $strap_clearance}]]
    }
  }
}
set strap_columns [lsort -unique $strap_columns]

proc under_strap {boxes shift} {
  foreach box $boxes {
    lassign $box low high
    foreach column $::strap_columns {
      if {$low + $shift < [lindex $column 1] && $high + $shift > [lindex $column 0]} { return 1 }
    }
  }
  return 0
}

proc clear_strap_columns {} {
  global block trunk_nets
  set trunk_pins [dict create]
  foreach net $trunk_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
      set box [$iterm getBBox]
      dict lappend trunk_pins [$inst getName] [list [$box xMin] [$box xMax]]
    }
  }
  set site [[lindex [$block getRows] 0] getSpacing]
  set moved 0
  dict for {name boxes} $trunk_pins {
    if {![under_strap $boxes 0]} continue
    for {set step 1} {$step <= 40} {incr step} {
      set shift [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site}]
      if {![under_strap $boxes $shift]} {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $shift}] $y
        incr moved
        break
      }
    }
  }
  return $moved
}
puts "trunk cells moved clear of the strap columns: [clear_strap_columns]"
