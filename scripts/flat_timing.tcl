source scripts/flat_load.tcl

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
load_flat $corner $mode
set tag ${mode}_[lindex [split $corner _] 0]

report_checks -path_delay max -group_path_count 5 -digits 3 -format end
report_checks -path_delay min -group_path_count 5 -digits 3 -format end
report_checks -path_delay max -digits 3 -fields {slew cap fanout}
report_checks -path_delay min -digits 3
check_setup -verbose

# library units are ns, the timer's own are seconds
puts [format "FIGURE setup_slack_%s_ns %.3f" $tag [expr {1e9 * [sta::worst_slack_cmd max]}]]
puts [format "FIGURE hold_slack_%s_ns %.3f" $tag [expr {1e9 * [sta::worst_slack_cmd min]}]]
puts [format "FIGURE setup_tns_%s_ns %.3f" $tag [expr {1e9 * [sta::total_negative_slack_cmd max]}]]

# each interface's ports against their budgets
foreach interface {xgem bmap egr axil scan} {
  foreach {side direction key} {from input in to output out} {
    set ports [get_ports -quiet -filter "direction == $direction" ${interface}_*]
    if {![llength $ports]} continue
    foreach {delay label} {max setup min hold} {
      set paths [find_timing_paths -$side $ports -path_delay $delay -group_path_count 1]
      if {![llength $paths]} {
        puts "FIGURE port_${label}_${interface}_${key}_${tag}_paths 0"
        continue
      }
      puts [format "FIGURE port_%s_slack_%s_%s_%s_ns %.3f" $label $interface $key $tag \
        [get_property [lindex $paths 0] slack]]
    }
  }
}
