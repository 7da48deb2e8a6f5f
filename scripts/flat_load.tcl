source scripts/views.tcl

# Both levels flat: the top's netlist with every partition's netlist, and each
# level's parasitics read by path. Without parasitics the figures are estimates.
proc load_flat {corner mode} {
  read_views $corner

  foreach netlist [list $::env(PART_NETLIST) $::env(TOP_NETLIST)] {
    if {![file exists $netlist]} { error "missing netlist $netlist" }
    read_verilog $netlist
  }
  link_design desync_top
  read_sdc constraints/desync_top.$mode.sdc

  set role [lindex [split $corner _] 0]
  set spef_top [string map [list CORNER $role] $::env(TOP_SPEF)]
  set spef_part [string map [list CORNER $role] $::env(PART_SPEF)]
  if {[file exists $spef_top] && [file exists $spef_part]} {
    read_spef $spef_top
    foreach part {u_part0 u_part1 u_part2 u_part3} { read_spef -path $part $spef_part }
    puts "parasitics: $spef_top, $spef_part"
    return 1
  }
  if {[info exists ::env(REQUIRE_SPEF)]} { error "missing parasitics $spef_top or $spef_part" }
  puts "parasitics: none, wires are ideal, figures are ESTIMATES"
  return 0
}
