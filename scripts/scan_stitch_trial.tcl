source scripts/views.tcl

set level $::env(LEVEL)
read_views slow_1p08V_125C [expr {$level eq "desync_top" ? "$::env(BUILD_DIR)/../desync_part/views" : ""}]
read_db $::env(BUILD_DIR)/place.odb
set build build/checks/$level
set ::env(BUILD_DIR) $build
file mkdir $build

# STITCH_CUT_CLOCK takes one scan flop off its clock in this copy, to see the stitch refuse it
if {[info exists ::env(STITCH_CUT_CLOCK)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
      [$inst findITerm CLK] disconnect
      puts "clock cut at [$inst getName]"
      break
    }
  }
}

# the flow sources the stitch inside a hook procedure
proc stitch {} { source flow/scan_stitch.tcl }
stitch

write_def $build/stitched.def
write_verilog $build/stitched.v
