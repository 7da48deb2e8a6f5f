# Settings of the level for the flow's hooks. The hooks run inside a
# procedure, so every script is sourced at global level.
set flow_dir [file dirname [file normalize [info script]]]
set level $::env(DESIGN_NAME)
set build [file dirname $flow_dir]/build/$level
set platform $::env(PLATFORM_DIR)
source $flow_dir/$level.cfg.tcl
