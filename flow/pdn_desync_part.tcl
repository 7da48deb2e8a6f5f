# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The TopMetal1 straps are the partition's supply pins, and the top joins them
# from above. Nothing is drawn on TopMetal2. Metal5 straps are added with the
# reserved tracks in mind, after this grid.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 10.08 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The turned SRAMs have their supply pins as Metal4 rows, reached from the
# TopMetal1 straps that cross them. The array supply covers only the part of a
# column away from the signal pins, which sets the strap pitch above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} \
  -voltage_domains CORE -halo {2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}

