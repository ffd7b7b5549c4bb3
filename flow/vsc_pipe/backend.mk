# ==============================================================================
# backend.mk : vsc_pipe clock tree, routing and finishing settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The Liberty fanout limit of 8 binds the tree too, so leaf clusters hold at
# most eight sinks. Timing is repaired once the port budgets follow the tree.
# Buffers 200 um apart and leaf clusters up to 150 um across gave register
# arrivals of 2.53 to 2.98 ns at slow, against 2.77 to 3.52 ns at 100 and
# 60 um (the tree alone on the placed database, before repair).
export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   = 150
export CTS_BUF_DISTANCE       = 200
export CLOCK_PORT_BUFFER      = 1
export CLOCK_PORT_BUFFER_TCL  = $(PROJECT)/flow/scripts/clock_port.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT)/flow/scripts/post_cts.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The clock pin's net takes its double-width rule before global routing, and
# the SRAM inputs get their diodes once global routing has repaired timing.
export PRE_GLOBAL_ROUTE_TCL         = $(PROJECT)/flow/scripts/clock_pin_rule.tcl
export POST_GLOBAL_ROUTE_TCL        = $(PROJECT)/flow/scripts/sram_diodes.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------
# Decap cells break rule M1.b beside the rails, so only fill cells are used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
