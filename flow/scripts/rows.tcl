# ==============================================================================
# rows.tcl : rows cut around the macros with keep-outs
# ==============================================================================

# The halo keeps cells 40 um away from every macro, which leaves the SRAM pin
# escapes and the channels between macros to the router.
cut_rows -halo_width_x $::env(MACRO_KEEPOUT) -halo_width_y $::env(MACRO_KEEPOUT)
