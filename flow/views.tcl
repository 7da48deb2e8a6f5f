source [file dirname [info script]]/common.tcl

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top. The views leave out the
# port drivers, which would be counted into every arc.
set corner $::env(VIEW_CORNER)
set ideal_port_drivers 1
load_views $corner
read_db $build/final.odb
source $platform/setRC.tcl

# The extracted wires go back into the timer, which does not take them from
# the extraction itself. They are read ahead of the constraints, whose port
# budgets take the mean clock arrival of the extracted tree.
set views $build/views
file mkdir $views
source [file dirname [info script]]/parasitics.tcl
set role [corner_role $corner]
set files [extract_by_corner $platform/rcx_patterns.rules $platform/lef/sg13g2_tech.lef $views/${design}_nominal.spef]
file rename -force [dict get $files $role] $views/${design}_$role.spef
file delete {*}[dict values [dict remove $files $role]] $views/${design}_nominal.spef
read_spef $views/${design}_$role.spef

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name ${design}_$role $views/${design}_$role.lib
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
