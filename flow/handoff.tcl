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

# Parasitics a corner: one extraction with the technology LEF's cut
# resistances, and the capacitance scaled for the slow and fast corners
# (flow/parasitics.tcl). The platform's rules hold one RC model, so the
# corners differ only by that scale, and each file says so.
source [file dirname [info script]]/parasitics.tcl
proc corner_spef {role} { return $::out/${::design}_$role.spef }
if {$step eq "extract"} {
  load_views typ_1p20V_25C
  read_db $database
  set rules $platform/rcx_patterns.rules
  set handle [open $rules]
  set models [llength [regexp -all -inline -line {^DensityModel \d+} [read $handle]]]
  close $handle
  if {$models != 1} { error "$rules holds $models RC models, and the hand-off scales one" }
  set files [extract_by_corner $rules $platform/lef/sg13g2_tech.lef $out/${design}_nominal.spef]
  dict for {role file} $files {
    set source [open $file]
    set target [open [corner_spef $role] w]
    while {[gets $source line] >= 0} {
      puts $target $line
      if {[string match {\*L_UNIT*} $line]} {
        puts $target "// Corner $role: the platform's one RC model with the capacitance scaled by\
          [dict get $cap_scale $role]; via resistance from the technology LEF."
      }
    }
    close $source
    close $target
    file delete $file
  }
  file delete $out/${design}_nominal.spef
  puts "parasitics: [join [lmap role [dict keys $files] {corner_spef $role}] {, }]"
  exit
}

# constraints by mode, as plain commands
if {$step eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  load_views typ_1p20V_25C
  read_db $database
  read_spef [corner_spef typ]
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out/$design.$mode.sdc
  puts "sdc: $out/$design.$mode.sdc"
  exit
}

# one corner a session: with several loaded, a fast view takes the slow
# clock-to-output
set corner $::env(VIEW_CORNER)
set role [corner_role $corner]
load_views $corner
read_db $database
read_spef [corner_spef $role]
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
