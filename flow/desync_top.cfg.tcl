set design desync_top
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set partition_views $level_build/desync_part/views

# Outline: four partitions in a row along the north edge over a south band,
# whose height flow/outline.py derives from the SRAMs and the partition's pins
set core_left 4.80
set core_bottom 7.56
source $level_build/desync_top/outline.tcl
set min_layer Metal2
set max_layer TopMetal1

# SRAMs, and the span of the partition's pins from its west and east edges
set grant_sram *u_grant_tracker*u_sram*
set flow_sram *u_flow_table*u_sram*
set partition_pin_margin {210 210}
# a channel west of the grant map for the clocks from the southwest corner
set sram_west_channel 30.24
set macro_halo 4.8
# region of the ref_clk registers at the southwest corner, over the west end
# of the grant map's corridor and below the clock trunks' rows (um)
set ref_corner_box_y0 210.0
set ref_corner_box_y1 280.0
set ref_corner_box_width 200.0
# width of the region east of the grant map for the cells on the XGEM and
# bandwidth-map ports (um)
set ingress_box_width 120.0
# height of the aclk reset synchronizer's region over the AXI4-Lite ports (um)
set axi_reset_box_height 60.0

# spare cells: a cluster at each point of a square grid over the logic area
# (the specification's spare cells)
set spare_pitch 190.0
set spare_pitch_x 240.0
set spare_mix {sdfrbpq_1 inv_1 nand2_1 nor2_1 nand2b_1 a21oi_1 mux2_1}
