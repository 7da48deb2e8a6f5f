source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source [file dirname [info script]]/padding.tcl
source [file dirname [info script]]/route_layers.tcl
source $::env(ECO_PATCH)

# The leaf choice by arrival times the tree on extracted wires. The
# extraction refuses a layout with open or shorted nets, so it runs before
# the patch changes the netlist.
set clock_leaf $::env(ECO_CLOCK_LEAF)
if {$clock_leaf ni {nearest arrival}} { error "ECO_CLOCK_LEAF is nearest or arrival, not $clock_leaf" }
if {$clock_leaf eq "arrival"} {
  source [file dirname [info script]]/parasitics.tcl
  read_corner_spefs [extract_by_corner $::env(RCX_RULES) $::env(TECH_LEF) $::env(RESULTS_DIR)/eco_apply.spef]
  set_propagated_clock [all_clocks]
}

proc save {stage} {
  write_db $::env(RESULTS_DIR)/$stage.odb
  puts "saved $stage.odb"
}

proc signal_net {net} {
  expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# places before the ECO
foreach inst [$block getInsts] {
  set where([$inst getName]) [$inst getLocation]
}
set cells_before [llength [$block getInsts]]

remove_fillers
global_route -start_incremental

# nets of the patch: new ones by name, existing ones by the pin or port
# that drives them
proc patch_net {reference} {
  global block
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
      return $net
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "patch: no instance $name" }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { error "patch: no pin $pin on $name" }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_open_[$inst getId]_$pin]
        $iterm connect $net
      }
      return $net
    }
    port {
      # an input port is read behind its own buffer
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} { error "patch: no port $name" }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
          if {[$iterm isOutputSignal]} { return [$iterm getNet] }
        }
      }
      return $net
    }
  }
  error "patch: unknown reference $reference"
}

# New cells, unplaced for now. A new register takes the scan twin of its
# cell, as every register of the layout has, and joins a chain once placed.
set added {}
set clock_requests {}
set new_registers {}
foreach entry $eco_cells {
  lassign $entry name master_name pins
  if {[dict exists $eco_scan_twins $master_name]} {
    set master_name [dict get $eco_scan_twins $master_name]
    lappend new_registers $name
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "patch: no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} { error "patch: cannot create $name" }
  foreach {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "patch: no pin $pin on $master_name" }
    if {[lindex $reference 0] eq "clock"} {
      lappend clock_requests [list $inst $pin [lrange $reference 1 end]]
      continue
    }
    $iterm connect [patch_net $reference]
  }
  lappend added $inst
}

set handle [open $::env(RESULTS_DIR)/eco_registers.txt w]
puts $handle [join $new_registers \n]
close $handle

# changed registers and outputs take the new cones
set old_nets {}
foreach entry $eco_rewires {
  lassign $entry name pin reference
  set net [patch_net $reference]
  if {$name eq "port"} {
    set bterm [$block findBTerm $pin]
    lappend old_nets [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    continue
  }
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} { lappend old_nets $old }
  $iterm disconnect
  $iterm connect $net
}
puts "eco: [llength $added] cells added, [llength $eco_rewires] pins rewired"

# registers that the new netlist lacks, with their scan paths kept
set removed 0
set scan_paths {}
foreach name $eco_removed {
  set inst [$block findInst $name]
  set state [[$inst findITerm Q] getNet]
  set scan [[$inst findITerm SCD] getNet]
  if {$state ne "NULL" && $scan ne "NULL"} { dict set scan_paths [$state getName] [$scan getName] }
  foreach iterm [$inst getITerms] {
    if {[signal_net [$iterm getNet]] && [$iterm isInputSignal]} { lappend old_nets [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  incr removed
}

# Cells left driving nothing are removed, back through their inputs. A
# register, clock gate, macro or spare cell stays.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc removable {inst} {
  global eco_sequential_masters
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $eco_sequential_masters} { return 0 }
  if {[string match spare_* [$inst getName]] || [$inst isDoNotTouch]} { return 0 }
  return 1
}

set swept {}
set queue $old_nets
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[catch {$net getName}] || [loads $net]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![removable $driver]} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {[signal_net $other] && [$iterm isInputSignal]} { lappend inputs $other }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      lappend swept [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  lappend swept [$driver getName]
  odb::dbInst_destroy $driver
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
  lappend queue {*}$inputs
}
puts "eco: [llength $swept] cells removed that drove nothing, $removed registers removed"

# the loads left on a removed register's output are its scan path
dict for {state scan} $scan_paths {
  while {[dict exists $scan_paths $scan]} { set scan [dict get $scan_paths $scan] }
  set from [$block findNet $state]
  set to [$block findNet $scan]
  if {$from eq "NULL"} continue
  foreach iterm [$from getITerms] {
    $iterm disconnect
    $iterm connect $to
  }
  foreach bterm [$from getBTerms] {
    $bterm disconnect
    $bterm connect $to
  }
  lappend old_nets $to
  odb::dbNet_destroy $from
  puts "scan path closed over removed register output $state"
}

# the cells of release 2.0 that stay, for the repair, and those removed
set handle [open $::env(RESULTS_DIR)/eco_frozen_cells.txt w]
foreach inst [$block getInsts] {
  if {[info exists where([$inst getName])]} { puts $handle [$inst getName] }
}
close $handle
set handle [open $::env(RESULTS_DIR)/eco_removed_cells.txt w]
puts $handle [join [lsort [concat $eco_removed $swept]] \n]
close $handle

# Target places: each new cell at the mean of the pins that it meets,
# fixed cells and ports by their place, new cells by their own estimate,
# and an existing net by its driver alone.
set core [$block getCoreArea]
set center [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set new_names {}
foreach inst $added { dict set new_names [$inst getName] 1 }

proc anchors {inst} {
  global new_names
  set fixed {}
  set linked {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![signal_net $net]} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst} continue
      set new [dict exists $new_names [$peer getName]]
      if {!$new && [$iterm isInputSignal] && ![$other isOutputSignal]} continue
      if {$new} { lappend linked [$peer getName] } else { lappend fixed [inst_center $peer] }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  list $fixed $linked
}

foreach inst $added {
  lassign [anchors $inst] fixed linked
  dict set fixed_of [$inst getName] $fixed
  dict set linked_of [$inst getName] $linked
  dict set target [$inst getName] $center
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $added {
    set name [$inst getName]
    set points [dict get $fixed_of $name]
    foreach peer [dict get $linked_of $name] { lappend points [dict get $target $peer] }
    if {![llength $points]} continue
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set target $name [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
  }
}

save 5_eco_1_edit

# Placement: every other cell is locked, the new cells start from their
# targets and are spread by the global placer over the free rows near them,
# which a legalization alone, in rows this full, did not find (cells went up
# to 250 um from their targets).
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $added {
  lassign [dict get $target [$inst getName]] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
global_placement -incremental -density $::env(ECO_PLACE_DENSITY) -pad_left 1 -pad_right 1

# Spare gates of the same master within reach take the place of new cells.
set spare_reach [expr {round($::env(ECO_SPARE_REACH) * $dbu)}]
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    lappend spares $inst
  }
}
set used_spares {}
set kept {}
foreach inst $added {
  set master [[$inst getMaster] getName]
  lassign [inst_center $inst] x y
  set best ""
  set best_distance $spare_reach
  foreach spare $spares {
    if {[[$spare getMaster] getName] ne $master || [dict exists $used_spares [$spare getName]]} continue
    if {[string match *sdf* $master]} continue
    lassign [inst_center $spare] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance <= $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    lappend kept $inst
    continue
  }
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    set net [$iterm getNet]
    if {![signal_net $net]} continue
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch 1
    } else {
      $iterm disconnect
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![signal_net $net]} continue
    [$best findITerm [[$iterm getMTerm] getName]] connect $net
  }
  dict set used_spares [$best getName] [$inst getName]
  puts [format "spare %s takes %s (%s), %.1f um from its place" [$best getName] [$inst getName] $master \
    [expr {double($best_distance) / $dbu}]]
  dict unset new_names [$inst getName]
  odb::dbInst_destroy $inst
}
set added $kept
puts "eco: [dict size $used_spares] spare cells used"

detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists where($name)] && $where($name) ne [$inst getLocation]} { incr moved }
}
puts "eco: $moved cells of release 2.0 moved"
set handle [open $::env(RESULTS_DIR)/eco_cells.txt w]
foreach inst $added {
  lassign [inst_center $inst] x y
  puts $handle [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
dict for {spare name} $used_spares {
  lassign [inst_center [$block findInst $spare]] x y
  puts $handle [format "%s %s %.2f %.2f %s" $spare [[[$block findInst $spare] getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $name]
}
close $handle

# Clocks of new registers: a leaf net of the root that the new netlist
# names (the clock port or a clock gate), among those with room under the
# fanout limit of the clock tree's leaves. The tree's own cells do not
# change. By default the leaf is the one nearest the register. With
# ECO_CLOCK_LEAF set to arrival, it is a leaf of registers alone whose
# registers arrive nearest the median of the root's registers: a leaf that
# also feeds clock gates is clocked early for them.
proc clock_root {net} {
  while {1} {
    if {[llength [$net getBTerms]]} { return "port [[lindex [$net getBTerms] 0] getName]" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return "[$inst getName] [[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
}

# clock pins of the registers on a leaf, and a count of its other loads
proc leaf_sinks {net} {
  set registers {}
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match sg13g2_antenna* [$master getName]]} continue
    if {[$master isBlock] || [$master findMTerm GCLK] ne "NULL" || [[$iterm getMTerm] getName] ne "CLK"} {
      incr others
      continue
    }
    lappend registers [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK]
  }
  list $registers $others
}

set leaves {}
foreach net [$block getNets] {
  set sinks 0
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
      lassign [inst_center [$iterm getInst]] cx cy
      incr x $cx
      incr y $cy
    }
  }
  if {!$sinks} continue
  dict lappend leaves [clock_root $net] [list $net $sinks [expr {$x / $sinks}] [expr {$y / $sinks}]]
}
set clock_fanout 8

# Only the five nearest leaves with room are weighed. Under clk, where 19 of
# release 2.0's 240 leaves of registers alone have room, they hold one within
# 10 ps of the median, and the next ones lie 340 um and more from the register.
set clock_candidates 5

foreach request $clock_requests {
  lassign $request inst pin root
  set root [join $root " "]
  if {![dict exists $leaves $root]} { error "clock of [$inst getName]: no leaf net under $root" }
  lassign [inst_center $inst] x y
  if {$clock_leaf eq "nearest"} {
    set best ""
    foreach leaf [dict get $leaves $root] {
      lassign $leaf net sinks lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y) + ($sinks >= $clock_fanout ? 1000000000 : 0)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    [$inst findITerm $pin] connect $best
    puts [format "clock: %s on %s (%s)" [$inst getName] [$best getName] $root]
    continue
  }

  # arrival_max_rise is the later of the two corners, the slow one's
  set arrivals {}
  set candidates {}
  foreach leaf [dict get $leaves $root] {
    lassign $leaf net sinks lx ly
    lassign [leaf_sinks $net] registers others
    if {![llength $registers]} continue
    set sum 0.0
    foreach register $registers {
      set arrival [get_property $register arrival_max_rise]
      lappend arrivals $arrival
      set sum [expr {$sum + $arrival}]
    }
    if {$others || [llength $registers] >= $clock_fanout} continue
    lappend candidates [list [expr {abs($lx - $x) + abs($ly - $y)}] $net [expr {$sum / [llength $registers]}]]
  }
  if {![llength $candidates]} { error "clock of [$inst getName]: no leaf of registers alone with room under $root" }
  set arrivals [lsort -real $arrivals]
  set middle [expr {[llength $arrivals] / 2}]
  if {[llength $arrivals] % 2} {
    set median [lindex $arrivals $middle]
  } else {
    set median [expr {([lindex $arrivals [expr {$middle - 1}]] + [lindex $arrivals $middle]) / 2}]
  }
  set best ""
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$clock_candidates - 1}]] {
    lassign $candidate distance net arrival
    if {$best eq "" || abs($arrival - $median) < abs($best_arrival - $median)} {
      set best $net
      set best_arrival $arrival
      set best_distance $distance
    }
  }
  [$inst findITerm $pin] connect $best
  puts [format "clock: %s on %s (%s), %.0f um away, leaf arrival %.3f ns, median %.3f ns" [$inst getName] \
    [$best getName] $root [expr {double($best_distance) / $dbu}] $best_arrival $median]
}

# Scan: a new register goes into the chain of the nearest register of the
# layout, just ahead of it.
foreach name $new_registers {
  set inst [$block findInst $name]
  lassign [inst_center $inst] x y
  set best ""
  foreach other [$block getInsts] {
    if {[[$other getMaster] getName] ne [[$inst getMaster] getName] || $other eq $inst} continue
    if {[dict exists $new_names [$other getName]] || [[$other findITerm SCD] getNet] eq "NULL"} continue
    lassign [inst_center $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  set scan_in [[$best findITerm SCD] getNet]
  [$inst findITerm SCD] connect $scan_in
  [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
  [$best findITerm SCD] disconnect
  [$best findITerm SCD] connect [[$inst findITerm Q] getNet]
  lappend old_nets $scan_in
  puts "scan: $name ahead of [$best getName]"
}
save 5_eco_2_place

# every net of a new, moved or reconnected cell is routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists where($name)] && $where($name) eq [$inst getLocation] && ![dict exists $used_spares $name]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[signal_net $net]} { dict set touched [$net getName] $net }
  }
}
foreach net $old_nets {
  if {![catch {$net getName}] && [signal_net $net]} { dict set touched [$net getName] $net }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco nets routed again: [dict size $touched]"
set handle [open $::env(RESULTS_DIR)/eco_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
global_route -end_incremental
file delete -force $::env(REPORTS_DIR)/eco_apply_drc.rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/eco_apply_drc.rpt -verbose 1

# A marker that the route leaves fails the stage: the repair that follows
# routes only its own nets again.
set markers 0
if {[file exists $::env(REPORTS_DIR)/eco_apply_drc.rpt]} {
  set handle [open $::env(REPORTS_DIR)/eco_apply_drc.rpt]
  set markers [regexp -all {bbox = } [read $handle]]
  close $handle
}
if {$markers} { error "eco: $markers router markers left, see eco_apply_drc.rpt" }

# Cells of release 2.0 that drive the new cells or took new inputs may be
# sized by the repair: a register of release 2.0 at its smallest size left
# 0.95 ns of slew on the wire to a new reader. Spare cells keep their size
# and place.
set boundary {}
foreach entry $eco_rewires {
  set name [lindex $entry 0]
  if {$name ne "port" && [$block findInst $name] ne "NULL"} { dict set boundary $name 1 }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || ![signal_net $net]} continue
    foreach other [$net getITerms] {
      set driver [$other getInst]
      if {[$other isOutputSignal] && [info exists where([$driver getName])] && ![[$driver getMaster] isBlock]
          && ![string match spare_* [$driver getName]]} {
        dict set boundary [$driver getName] 1
      }
    }
  }
}
set handle [open $::env(RESULTS_DIR)/eco_boundary_cells.txt w]
puts $handle [join [lsort [dict keys $boundary]] \n]
close $handle
puts "eco: [dict size $boundary] cells of release 2.0 at the patch's edge"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
puts "eco: cells [llength [$block getInsts]] against $cells_before before"
save 5_eco_3_route
