# ==============================================================================
# pdn_pipe.tcl : partition power grid
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -power  -pin_pattern {^VDD$}
add_global_connection -net VDD         -pin_pattern {^VDD!$}
add_global_connection -net VDD         -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS         -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# The TopMetal1 straps are the partition's supply pins, where the top's
# TopMetal2 lands. Each rail covers 10 of every 60 um (16.7%, at least 15%
# asked), which carries the drop along the strap into the top's share.
# The Metal1 to TopMetal1 stacks keep two cuts a row, so that the straps
# leave most of the Metal2 and Metal4 tracks underneath to signals.

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 10.0 -spacing 5.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------
# The SRAM supply pins run upright on Metal4 over the whole macro. Metal5
# straps every 30 um cross each of them at least three times and rise to the
# core's TopMetal1.

define_pdn_grid -name sram -macro -grid_over_boundary -voltage_domains CORE \
    -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

add_pdn_stripe  -grid sram -layer Metal5 -width 4.0 -spacing 4.0 -pitch 30.0 -offset 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
