# ==============================================================================
# pdn_top.tcl : top-level power grid and supply taps
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -power  -pin_pattern {^VDD$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# TopMetal1 runs upright through the spine and the channels, where the
# partitions leave it free. TopMetal2 crosses the whole die from east to west
# and carries the current from the taps into both.

define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 10.0 -spacing 5.0  -pitch 60.0  -offset 20.0
add_pdn_stripe  -grid core -layer TopMetal2 -width 20.0 -spacing 10.0 -pitch 120.0 -offset 30.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------
# The partitions' supply pins are their own TopMetal1 straps, so TopMetal2
# only has to drop onto them.

define_pdn_grid -name pipe -macro -cells vsc_pipe -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid pipe -layers {TopMetal1 TopMetal2}
