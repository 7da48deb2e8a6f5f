set design desync_top
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set partition_views $build/../desync_part/views

# outline: four partitions in a row along the north edge over a south band
set partition_width 790.08
set partition_height 2080.26
set partition_pitch 816.48
set partition_left 20.16
set partition_bottom 340.20
set die_width [expr {2 * $partition_left + 3 * $partition_pitch + $partition_width}]
set die_height [expr {$partition_bottom + $partition_height + 20.16}]
set core_left 4.80
set core_bottom 7.56
set min_layer Metal2
set max_layer TopMetal1

# SRAMs lie flat along the south edge at the west end, mirrored so that their
# pins face north into the logic
set macro_roles {
  grant *u_grant_tracker*u_sram* 0      MX
  flow  *u_flow_table*u_sram*    grant  MX
}
set macro_halo 4.8

# placement
set place_density 0.70
