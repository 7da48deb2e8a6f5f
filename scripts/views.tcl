set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $::env(THREADS)

# The SRAMs' fast view is characterized at -55 C, so it is found by the
# corner's role.
proc macro_view {name kind corner} {
  global platform sram_kit
  set role [lindex [split $corner _] 0]
  foreach folder [list $platform $sram_kit] {
    set pattern [expr {$kind eq "lef" ? "$folder/lef/$name.lef" : "$folder/lib/${name}_${role}_*.lib"}]
    set views [glob -nocomplain $pattern]
    if {[llength $views] == 1} { return [lindex $views 0] }
  }
  error "no $kind view of $name at $corner"
}

# cells and every SRAM of the design, and the partition's views where given
proc read_views {corner {partition ""}} {
  global platform
  set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach name $macros { read_lef [macro_view $name lef $corner] }
  read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
  foreach name $macros { read_liberty [macro_view $name lib $corner] }
  if {$partition ne ""} {
    read_lef $partition/desync_part.lef
    read_liberty $partition/desync_part_[lindex [split $corner _] 0].lib
  }
}
