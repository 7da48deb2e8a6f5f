# The placed layout goes to other programs as DEF
write_def $::env(RESULTS_DIR)/3_place.def

# slow-corner timing, ideal clocks
set reports $::env(REPORTS_DIR)
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 40 -format end > $reports/place_setup_ends.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/place_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/place_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# every SRAM read, from its clock to the capture register
set macro_report [open $reports/place_macro_reads.rpt w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "desync_part"} continue
  set name [$inst getName]
  set path [lindex [find_timing_paths -from [get_cells $name] -path_delay max -group_path_count 1] 0]
  if {$path eq ""} continue
  puts $macro_report [format "%-8.3f %-34s %s -> %s" [get_property $path slack] [$master getName] \
    $name [get_full_name [get_property $path endpoint]]]
}
close $macro_report
