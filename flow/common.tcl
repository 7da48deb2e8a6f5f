set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set level_build [file dirname $build]
source [file dirname [info script]]/$level.cfg.tcl
set_thread_count $::env(THREADS)

# The SRAMs' fast view is characterized at -55 C, so macros are found by the
# corner's role rather than its full name.
proc macro_view {name kind corner} {
  global platform sram_kit
  set role [lindex [split $corner _] 0]
  foreach folder [list $platform $sram_kit] {
    if {$kind eq "lef"} {
      set views [glob -nocomplain $folder/lef/$name.lef]
    } else {
      set views [glob -nocomplain $folder/lib/${name}_${role}_*.lib]
    }
    if {[llength $views] == 1} { return [lindex $views 0] }
  }
  error "no $kind view of $name at $corner"
}

proc load_views {corner} {
  global platform macros partition_views
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach name $macros { read_lef [macro_view $name lef $corner] }
  read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
  foreach name $macros { read_liberty [macro_view $name lib $corner] }
  if {[info exists partition_views]} {
    read_lef $partition_views/desync_part.lef
    read_liberty $partition_views/desync_part_[lindex [split $corner _] 0].lib
  }
}

proc load_stage {stage corner} {
  global platform build design
  load_views $corner
  read_db $build/$stage.odb
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
}
