# ==========================================================================
# pdn.tcl : block power grid on Metal1, Metal5 and TopMetal1
# ==========================================================================

# ==========================================================================
# Supply nets
# ==========================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==========================================================================
# Standard-cell grid
# ==========================================================================

# The TopMetal1 straps are the block's supply pins. The chip joins them
# from TopMetal2, which the block leaves free.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
#add_pdn_stripe -grid core_grid -layer Metal5    -width 2.2  -pitch 75.6 -offset 37.8
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2  -pitch 75.6 -offset 13.6

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
#add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# ==========================================================================
# SRAM grid
# ==========================================================================

# The SRAM supplies (VDD!, VDDARRAY!, VSS!) come up on Metal4 columns.
# Metal5 straps cross every column, including the short VDD! columns of
# the periphery, and join the TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -grid_over_boundary -halo {2.0 2.0} \
    -cells {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.2 -pitch 25.2 -offset 4.0

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
