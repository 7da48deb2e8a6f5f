# Ports on the edges of the south band, each interface in one run
set block [ord::get_db_block]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach term [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$term getName]] && [$term getSigType] ni {POWER GROUND}} {
        lappend bits [$term getName]
      }
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# a run of pins along one edge: Metal3 on the west and east edges, Metal2 and
# Metal4 in turn on the south edge, evenly spread on the track grid
proc place_run {names edge start end} {
  global die_width
  set pitch [expr {$edge eq "south" ? 0.48 : 0.42}]
  set first [expr {ceil($start / $pitch)}]
  set step [expr {($end - $start) / $pitch / max([llength $names] - 1, 1)}]
  set index 0
  foreach name $names {
    set along [expr {($first + round($index * $step)) * $pitch}]
    switch $edge {
      south { place_pin -pin_name $name -layer [expr {$index % 2 ? "Metal4" : "Metal2"}] -location [list $along 0.5] -pin_size {0.3 1.0} }
      west  { place_pin -pin_name $name -layer Metal3 -location [list 0.5 $along] -pin_size {1.0 0.3} }
      east  { place_pin -pin_name $name -layer Metal3 -location [list [expr {$die_width - 0.5}] $along] -pin_size {1.0 0.3} }
    }
    incr index
  }
}

# Pins on the west edge beside the grant map are on Metal5, the only layer
# whose tracks cross the SRAM, on the free tracks between the reserved ones
# (every fifth from the die origin). They are as wide as a Metal5 wire, so
# that those next to a reserved track keep their spacing to its blockage.
proc place_west_metal5 {names start end} {
  set tracks {}
  for {set track [expr {int(ceil($start / 0.42))}]} {$track * 0.42 <= $end} {incr track} {
    if {$track % 5 != 0} { lappend tracks $track }
  }
  set step [expr {double([llength $tracks] - 1) / max([llength $names] - 1, 1)}]
  if {$step < 1} { error "[llength $names] pins for [llength $tracks] Metal5 tracks" }
  set index 0
  foreach name $names {
    set along [expr {[lindex $tracks [expr {round($index * $step)}]] * 0.42}]
    place_pin -pin_name $name -layer Metal5 -location [list 0.5 $along] -pin_size {1.0 0.2}
    incr index
  }
}

# Clocks and resets enter at the southwest corner, west of the grant map,
# and rise in the channel between it and the west edge.
place_run [port_names {clk aclk ref_clk rst_n aresetn ref_rst_n}] south 8 18

# The south edge east of the grant map holds, west to east: the scan ports
# of u_part1, the flow table, the scan ports of u_part2, the AXI4-Lite ports,
# the top's own scan ports and those of u_part3. A partition's scan ports lie under its own scan pins where no SRAM
# is. Those of u_part0, whose pins lie over the grant map, are on the west
# edge above it, so that their wires need not cross the corridor.
proc master_size {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $pattern [$inst getName]]} { return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]] }
  }
  error "no instance $pattern"
}
proc scan_ports {index} {
  set names {}
  foreach direction {in out} {
    for {set bit [expr {24 * $index}]} {$bit < 24 * ($index + 1)} {incr bit} { lappend names scan_${direction}\[$bit\] }
  }
  return $names
}
proc place_after {names start} {
  set end [expr {$start + 0.96 * [llength $names]}]
  place_run $names south $start $end
  return [expr {$end + 10}]
}
place_after [scan_ports 1] [expr {$partition_left + $partition_pitch + [lindex $partition_pin_margin 0]}]
set x [expr {$partition_left + 2 * $partition_pitch + [lindex $partition_pin_margin 0]}]
set x [place_after [scan_ports 2] $x]
set x [place_after [port_names {axil_*}] $x]
set top_scan [list scan_en test_mode]
foreach direction {in out} {
  for {set bit 96} {$bit < 115} {incr bit} { lappend top_scan scan_${direction}\[$bit\] }
}
set x [place_after $top_scan $x]
place_after [scan_ports 3] [expr {max($x, $partition_left + 3 * $partition_pitch + [lindex $partition_pin_margin 0])}]

# Ingress and the bandwidth map on the west edge beside the grant map, u_part0's
# scan ports above it, egress on the band's east edge
set band_top [expr {$partition_bottom - 10}]
set grant_top [expr {$core_bottom + [lindex [master_size $grant_sram] 1] + 10}]
place_west_metal5 [port_names {xgem_* bmap_*}] [expr {$core_bottom + 20}] [expr {$grant_top - 15}]
place_run [scan_ports 0] west $grant_top $band_top
place_run [port_names {egr_*}] east [expr {$core_bottom + 10}] $band_top
