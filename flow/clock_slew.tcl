# Cells of the tree whose edge at the slow corner passes half the clock-path
# slew limit on placement estimates are sized up, and a clock gate, which comes
# in one size, gets a buffer behind it. The routed and extracted slew of the
# worst pins came out 1.5 times their estimate, on a long wire from a small
# inverter of a gated tree, and sign-off holds register clock pins to half
# the limit at the typical corner.
set sdc [open $::env(PROJECT_SDC)]
if {![regexp {set_max_transition -clock_path ([0-9.]+)} [read $sdc] -> slew_limit]} {
  error "$::env(PROJECT_SDC) sets no set_max_transition -clock_path"
}
close $sdc
set slew_aim [expr {0.5 * $slew_limit}]
estimate_parasitics -placement

proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins { set worst [expr {max($worst, [get_property $pin slew_max])}] }
  return $worst
}

set resized 0
set buffered 0
foreach net [get_nets -hierarchical *] {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || ![sta::is_clock $driver]} continue
  set cell [get_property $driver instance]
  set master [get_property $cell ref_name]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[get_property $driver lib_pin_name] eq "GCLK"} {
    if {[worst_slew [concat $driver $loads]] > $slew_aim} {
      set_dont_touch [insert_buffer -buffer_cell sg13g2_buf_8 -net $net -buffer_name clk_gate_drive -net_name clk_gate_drive]
      incr buffered
    }
    continue
  }
  if {![regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} $master -> family size]} continue
  while {[worst_slew [concat $driver $loads]] > $slew_aim && $size < 16} {
    set size [expr {$size * 2}]
    replace_cell $cell ${family}_$size
    incr resized
  }
}
puts "clock cells sized up for slew: $resized, clock gates buffered: $buffered"
