source scripts/views.tcl

# Both levels flat: the top's netlist with the partition's netlist, and the
# partition's parasitics read once for every instance of it. The constraints
# are read last because their port budgets take the mean clock arrival of the
# extracted tree. Without parasitics the figures are estimates.
proc load_flat {corner mode} {
  set top [expr {[info exists ::env(CHECK_TOP)] ? $::env(CHECK_TOP) : "desync_top"}]
  set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$top.$mode.sdc"}]
  read_views $corner

  set netlists [list $::env(TOP_NETLIST)]
  if {[info exists ::env(PART_NETLIST)] && $::env(PART_NETLIST) ne ""} {
    set netlists [linsert $netlists 0 $::env(PART_NETLIST)]
  }
  foreach netlist $netlists {
    if {![file exists $netlist]} { error "missing netlist $netlist" }
    read_verilog $netlist
  }
  link_design -hier $top

  # The timer links the levels flat, so the partitions' instance names are
  # taken from the top's netlist.
  set partitions {}
  set handle [open $::env(TOP_NETLIST)]
  foreach {line name} [regexp -all -inline -line {^\s*desync_part\s+\\?(\S+)\s*\(} [read $handle]] {
    lappend partitions $name
  }
  close $handle

  set role [lindex [split $corner _] 0]
  set missing {}
  set read {}
  foreach {name scope} [list TOP_SPEF "" PART_SPEF $partitions] {
    if {$name eq "PART_SPEF" && ![llength $partitions]} continue
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      lappend missing "($name not given)"
      continue
    }
    set spef [string map [list CORNER $role] $::env($name)]
    if {![file exists $spef]} {
      lappend missing $spef
      continue
    }
    if {$scope eq ""} {
      read_spef $spef
    } else {
      foreach path $scope { read_spef -path $path $spef }
    }
    lappend read $spef
  }
  if {[llength $missing] && [info exists ::env(REQUIRE_SPEF)] && $::env(REQUIRE_SPEF)} {
    error "missing parasitics: $missing"
  }

  set ::clock_tree_built 1
  set ::flat_sdc $sdc
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  puts "design: $top from $netlists, [llength $partitions] partitions, constraints $sdc"
  if {[llength $missing] || ![llength $read]} {
    set found [expr {[llength $read] ? [join $read {, }] : "none"}]
    puts "parasitics: $found, missing [join $missing {, }], whose wires are ideal, figures are ESTIMATES"
    return 0
  }
  puts "parasitics: [join $read {, }]"
  return 1
}

# Macros and clock gates are no sinks of the tree, and a clock gate is
# clocked early on purpose.
proc is_sink {pin} {
  set cell [get_property $pin instance]
  if {[string match RM_* [get_property $cell ref_name]]} { return 0 }
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} { return 0 }
  }
  return 1
}
