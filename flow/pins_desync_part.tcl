# All pins lie on the south edge between the two payload columns, west to
# east in the order of the groups, with clk and rst_n at the middle. Pins
# alternate between Metal2 and Metal4 so that neighbours can sit one track apart.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_middle [expr {$die_width / 2}]
lassign $pin_span span_left span_right

proc group_pins {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach term [[ord::get_db_block] getBTerms] {
      set name [$term getName]
      if {[string match $pattern $name] && [$term getSigType] ni {POWER GROUND}} { lappend bits $name }
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# split the groups at the clock group
set west {}
set east {}
set centre {}
set side west
foreach group $pin_groups {
  if {"clk" in $group} {
    set centre [group_pins $group]
    set side east
    continue
  }
  lappend $side {*}[group_pins $group]
}

proc place_run {names start end} {
  set first [expr {ceil($start / 0.48)}]
  set step [expr {($end - $start) / 0.48 / max([llength $names] - 1, 1)}]
  set index 0
  foreach name $names {
    set x [expr {($first + round($index * $step)) * 0.48}]
    set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
    place_pin -pin_name $name -layer $layer -location [list $x 0.5] -pin_size {0.3 1.0}
    incr index
  }
}

place_run $west $span_left [expr {$die_middle - 3}]
place_run $centre [expr {$die_middle - 0.48}] [expr {$die_middle + 0.48}]
place_run $east [expr {$die_middle + 3}] $span_right
puts "pins: [llength $west] west, [llength $centre] middle, [llength $east] east"
