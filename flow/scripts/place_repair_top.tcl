# ==============================================================================
# place_repair_top.tcl : the top's timing repair after detailed placement
# ==============================================================================

# The top places for wirelength (GPL_TIMING_DRIVEN = 0, see its config), and
# the flow's placement stage repairs no setup. Without this step the clock
# tree stage started its repair from -10.0 ns and stopped at -3.2 ns (run
# T7). The repair here works on ideal clocks and placement parasitics, as
# the placement trials F1 to F4 did by hand, and the placement checks that
# follow report the repaired database.
#
# One repair can stop well short of what a second one reaches: on run
# T26's first placement it ended at -1.254 ns ("Unable to repair all setup
# violations", 328 endpoints). A session of its own read that placed
# database at -2.438 ns (total -661 ns; why it reads lower than the stage
# did was not found), and a second, identical repair there reached
# -1.022 ns (total -51 ns). So the repair runs again while a pass gains at
# least 0.02 ns, up to three passes.
estimate_parasitics -placement
report_worst_slack -max -digits 3
set place_repair_wns [sta::worst_slack_cmd max]
for {set pass 1} {$pass <= 3} {incr pass} {
    repair_timing_helper -setup
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
    set wns [sta::worst_slack_cmd max]
    puts [format "place_repair_top.tcl: pass %d, worst slack %.3f ns" $pass [expr {$wns * 1e9}]]
    if {$wns - $place_repair_wns < 0.02e-9} {
        break
    }
    set place_repair_wns $wns
}
report_worst_slack -max -digits 3
report_tns -digits 3

source [file join [file dirname [info script]] place_checks.tcl]
