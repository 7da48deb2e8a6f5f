# Ports on the edges of the south band, each interface in one run
set block [ord::get_db_block]
set band_top [expr {$partition_bottom - 10}]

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

# clocks and resets at the southwest corner, axi4-lite in the middle of the
# south edge
set clocks [port_names {clk aclk ref_clk rst_n aresetn ref_rst_n}]
set scan [port_names {scan_en test_mode scan_in* scan_out*}]
set axil [port_names {axil_*}]
place_run $clocks south 10 20
# Scan ports start east of the flat SRAMs, whose metal leaves no room for
# their wires along the south edge.
set scan_start $core_left
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "desync_part"} {
    set scan_start [expr {$scan_start + [$master getWidth] / 1000.0 + 2 * $macro_halo}]
  }
}
set scan_start [expr {$scan_start + 20}]
place_run $scan south $scan_start [expr {$scan_start + 0.96 * [llength $scan]}]
set middle [expr {$die_width / 2}]
set axil_span [expr {0.96 * [llength $axil]}]
place_run $axil south [expr {$middle - $axil_span / 2}] [expr {$middle + $axil_span / 2}]

# Ingress and bandwidth map on the west edge above the SRAMs, egress on the
# east edge. The pins are placed before the macros, which lie flat on the
# south edge, so the SRAMs' height is taken from their masters.
set sram_top 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "desync_part"} {
    set sram_top [expr {max($sram_top, $core_bottom + [$master getHeight] / 1000.0 + 10)}]
  }
}
set west_middle [expr {($sram_top + $band_top) / 2}]
place_run [port_names {xgem_*}] west $sram_top [expr {$west_middle - 1}]
place_run [port_names {bmap_*}] west [expr {$west_middle + 1}] $band_top
place_run [port_names {egr_*}] east 20 $band_top
