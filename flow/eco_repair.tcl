# The repair on routed wires of the ECO is release 2.0's (flow/eco_hold.tcl,
# which stays as it is, since release 2.0 is rebuilt from it), with the
# cells of release 2.0 held: they are locked and dont_touch while the
# repair runs, so that none is moved, sized or removed, but for the cells at
# the patch's edge, which may be sized and so move a little. The repair
# places its buffers itself, so a lock around the legalization alone is not
# enough.
set handle [open $::env(ECO_FROZEN_CELLS)]
set ::eco_frozen [split [string trim [read $handle]] \n]
close $handle
set handle [open $::env(ECO_BOUNDARY_CELLS)]
set ::eco_boundary [dict create {*}[concat {*}[lmap name [split [string trim [read $handle]] \n] {list $name 1}]]]
close $handle
set handle [open $::env(ECO_NEW_REGISTERS)]
set ::eco_registers [dict create {*}[concat {*}[lmap name [split [string trim [read $handle]] \n] {list $name 1}]]]
close $handle
set ::eco_held {}
set ::eco_locked {}

proc eco_frozen_insts {} {
  set block [ord::get_db_block]
  set insts {}
  foreach name $::eco_frozen {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { lappend insts $inst }
  }
  return $insts
}

rename remove_fillers eco_remove_fillers
proc remove_fillers {args} {
  eco_remove_fillers {*}$args
  foreach inst [eco_frozen_insts] {
    if {[dict exists $::eco_boundary [$inst getName]]} {
      dict set ::eco_boundary [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::eco_locked $inst
    }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend ::eco_held $inst
    }
  }
  puts "held cells of release 2.0: [llength $::eco_locked] locked, [llength $::eco_held] set dont_touch"
}

# The repair is done once fill goes in. Its buffers take the ECO's prefix,
# and the cells at the patch's edge that it moved are recorded.
rename filler_placement eco_fill
proc filler_placement {args} {
  foreach inst $::eco_locked { $inst setPlacementStatus PLACED }
  foreach inst $::eco_held { $inst setDoNotTouch 0 }
  set ::eco_locked {}
  set ::eco_held {}
  set block [ord::get_db_block]
  set frozen [dict create {*}[concat {*}[lmap name $::eco_frozen {list $name 1}]]]
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen $name] || [string match eco_* $name] || [dict exists $::eco_registers $name]} continue
    $inst rename eco_$name
    incr renamed
  }
  set handle [open $::env(RESULTS_DIR)/eco_changed_cells.txt a]
  dict for {name before} $::eco_boundary {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [llength $before] != 2} continue
    if {[$inst getLocation] ne [lindex $before 0]} { puts $handle $name }
  }
  close $handle
  puts "repair cells given the ECO's prefix: $renamed"
  eco_fill {*}$args
}

source [file dirname [info script]]/eco_hold.tcl
