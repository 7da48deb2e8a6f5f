source scripts/views.tcl

# One extraction, with a file a corner role beside it (flow/parasitics.tcl).
set database $::env(EXTRACT_DB)
set spef $::env(EXTRACT_SPEF)
if {![file exists $database]} { error "missing database $database" }
read_views typ_1p20V_25C [expr {$::env(LEVEL) eq "desync_top" ? $::env(PART_VIEWS) : ""}]
read_db $database
file mkdir [file dirname $spef]
source flow/parasitics.tcl
set files [extract_by_corner $platform/rcx_patterns.rules $platform/lef/sg13g2_tech.lef $spef]
puts "parasitics: $spef, by corner [join [dict values $files] {, }]"

# The netlist of the same database beside its parasitics, for the timing
# checks: the routed netlists that the flow writes leave out the antenna
# diodes, whose pins the extraction keeps.
if {[info exists ::env(EXTRACT_NETLIST)] && $::env(EXTRACT_NETLIST) ne ""} {
  write_verilog $::env(EXTRACT_NETLIST)
  puts "netlist: $::env(EXTRACT_NETLIST)"
}
