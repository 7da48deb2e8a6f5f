source [file dirname [info script]]/common.tcl

# The views are written from an SDC without port drivers, which would be
# counted into every arc, and with the tree built. The parasitics are read
# ahead of the constraints, whose port budgets take the mean clock arrival.
set ideal_port_drivers 1
set clock_tree_built 1
set out $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)
if {[info exists ::env(PARTITION_VIEWS)] && $::env(PARTITION_VIEWS) ne ""} {
  set partition_views $::env(PARTITION_VIEWS)
}
set database $build/final.odb
if {![file exists $database]} { error "missing database $database" }

# Parasitics once for every corner: the platform's rules hold one RC model,
# and the file says so. Rules with more models would need a file a corner.
set spef $out/$design.spef
if {$step eq "extract"} {
  load_views typ_1p20V_25C
  read_db $database
  set rules $platform/rcx_patterns.rules
  set handle [open $rules]
  set models [llength [regexp -all -inline -line {^DensityModel \d+} [read $handle]]]
  close $handle
  if {$models != 1} { error "$rules holds $models RC models, and the hand-off writes one file" }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef.raw
  set source [open $spef.raw]
  set target [open $spef w]
  while {[gets $source line] >= 0} {
    puts $target $line
    if {[string match {\*L_UNIT*} $line]} {
      puts $target "// One RC model serves the slow, typical and fast corners, because the platform's extraction"
      puts $target "// rules hold only one. The timing views of every corner rest on it."
    }
  }
  close $source
  close $target
  file delete $spef.raw
  puts "parasitics: $spef, one RC model"
  exit
}

# constraints by mode, as plain commands
if {$step eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  load_views typ_1p20V_25C
  read_db $database
  read_spef $spef
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out/$design.$mode.sdc
  puts "sdc: $out/$design.$mode.sdc"
  exit
}

# one corner a session: with several loaded, a fast view takes the slow
# clock-to-output
set corner $::env(VIEW_CORNER)
set role [lindex [split $corner _] 0]
load_views $corner
read_db $database
read_spef $spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# timing model
write_timing_model -library_name ${design}_$role $out/${design}_$role.lib
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "liberty: $out/${design}_$role.lib"

# abstract and netlists, once
if {$role eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_verilog $out/$design.v
  write_verilog -include_pwr_gnd $out/${design}_power.v
  puts "abstract: $out/$design.lef"
}
