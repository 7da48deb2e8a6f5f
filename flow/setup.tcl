# Settings of the level for the flow's hooks. The hooks run inside a
# procedure, so every script is sourced at global level.
set flow_dir [file dirname [file normalize [info script]]]
set level $::env(DESIGN_NAME)
# the build folder of the levels, as the project's make names it
set level_build [expr {[info exists ::env(LEVEL_BUILD)] ? $::env(LEVEL_BUILD) : "[file dirname $flow_dir]/build"}]
set build $level_build/$level
set platform $::env(PLATFORM_DIR)
source $flow_dir/$level.cfg.tcl
