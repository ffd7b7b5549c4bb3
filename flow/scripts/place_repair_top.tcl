# ==============================================================================
# place_repair_top.tcl : the top's timing repair after detailed placement
# ==============================================================================

# The top places for wirelength (GPL_TIMING_DRIVEN = 0, see its config), and
# the flow's placement stage repairs no setup. Without this step the clock
# tree stage started its repair from -10.0 ns and stopped at -3.2 ns (run
# T7). The repair here works on ideal clocks and placement parasitics, as
# the placement trials F1 to F4 did by hand, and the placement checks that
# follow report the repaired database.
estimate_parasitics -placement
report_worst_slack -max -digits 3
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

source [file join [file dirname [info script]] place_checks.tcl]
