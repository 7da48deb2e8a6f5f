# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The TopMetal1 straps share the partitions' pitch and offset, so that they
# continue the partitions' supply pins. Nothing is drawn on TopMetal2.
set strap_offset [expr {fmod($partition_left + 4.80 + 2.0 - $core_left, 10.08)}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 10.08 -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The flat SRAMs' supply pins run upright on Metal4. Metal5 straps in free
# bands between the reserved tracks cross them and reach the TopMetal1 straps.
# Every twelfth band is enough for the supply, and the others stay free for
# the wires that cross the grant map on Metal5 under u_part0's pins.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -voltage_domains CORE -halo {2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.2 -pitch 25.2 -offset 1.05
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
