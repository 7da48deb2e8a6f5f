source [file dirname [info script]]/common.tcl

load_stage floorplan slow_1p08V_125C
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# The global placer pads every cell by a site, as the legal placement pads the
# dense masters. Without it the top's worst slack fell from -0.05 to -0.39 ns.
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1
estimate_parasitics -placement

# ports and electrical repair
buffer_ports -inputs -outputs
repair_design

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $build/place.odb
write_def $build/place.def

# slow-corner timing, ideal clocks
set reports $build/reports
file mkdir $reports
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
