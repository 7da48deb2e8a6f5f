set design desync_top
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set partition_views [file dirname [info script]]/../build/desync_part/views

# Outline: four partitions in a row along the north edge over a south band.
# The band's height is set by the SRAMs and the west ports, and flow/outline.py
# derives the same value with the rest of the outline.
set core_left 4.80
set core_bottom 7.56
set partition_bottom 331.80
source [file dirname [info script]]/../build/desync_top/outline.tcl
set min_layer Metal2
set max_layer TopMetal1

# SRAMs lie flat along the south edge at the west end, mirrored so that their
# pins face north into the logic
set macro_roles {
  grant *u_grant_tracker*u_sram* 0      MX
  flow  *u_flow_table*u_sram*    grant  MX
}
set macro_halo 4.8
