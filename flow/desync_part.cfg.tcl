set design desync_part
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# outline, from the synthesized area by flow/outline.py
set core_left 4.80
set core_bottom 7.56
source $level_build/desync_part/outline.tcl
set min_layer Metal2
set max_layer Metal5

# macros by role: the name pattern, then column and turn (pins face the logic)
set macro_roles {
  P0 *g_bank*0*u_sram* south_west     R90
  P1 *g_bank*1*u_sram* south_east     R270
  T0 *g_tap*0*u_sram* north_west     R90
  T1 *g_tap*1*u_sram* north_east     R270
  T2 *g_tap*2*u_sram* north_west_2   R90
  S0 *u_s0_sram*        north_middle_0 R270
  S1 *u_s1_sram*        north_middle_1 R90
}
set macro_halo 4.8

# pins, west to east along the south edge between the payload columns
set pin_groups {
  {scan_en test_mode scan_in* scan_out*}
  {in_*}
  {clk rst_n}
  {cfg_*}
  {mon_*}
  {out_*}
}
set pin_span [list 210 [expr {$die_width - 210}]]

# spare cells: a cluster at each point of a square grid over the logic area
# (the specification's spare cells)
set spare_pitch 180.0
set spare_mix {sdfrbpq_1 inv_1 inv_1 nand2_1 nand2_1 nor2_1 nor2_1 nand2b_1 nor2b_1 a21oi_1 o21ai_1 mux2_1}
