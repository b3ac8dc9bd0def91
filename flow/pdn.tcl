# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal5 runs east to west and carries current sideways between the TopMetal1 straps, which run north to south.
# The grid needs a vertical layer between the rails and Metal5, so thin Metal4 straps join them.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 6.0
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -spacing 17.8 -pitch 40.0 -offset 9.0
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 24.0 -pitch 60.0 -offset 12.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MACRO GRID
# A 64x64's array supply spans only 18.9 um of its height, so every macro gets its own Metal5 pairs at a
# 15 um pitch, which puts a VDD strap across each supply band whatever the orientation.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 15.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
