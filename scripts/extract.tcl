source scripts/views.tcl

# The platform's rules hold one model, so one file serves every corner.
set database $::env(EXTRACT_DB)
set spef $::env(EXTRACT_SPEF)
if {![file exists $database]} { error "missing database $database" }
read_views typ_1p20V_25C [expr {$::env(LEVEL) eq "desync_top" ? $::env(PART_VIEWS) : ""}]
read_db $database
file mkdir [file dirname $spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
puts "parasitics: $spef"
