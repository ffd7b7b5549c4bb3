# ==============================================================================
# eco_top.tcl : the top's repair round
# ==============================================================================

# The top's rounds are eco.tcl's, with four differences. Their antenna repair
# may end its own global route congested where the round's reroute did,
# and detailed routing then stops on the guides (DRT-0352, run T25's first
# round after 981 nets were rerouted), so the repair allows congestion as
# the reroute does.
rename repair_antennas eco_repair_antennas
proc repair_antennas {args} {
    eco_repair_antennas {*}$args -allow_congestion
}

# Their reroute takes the free tracks without the layer adjustments
# (eco_route_capacity.tcl), set before the incremental global route starts.
source [file join [file dirname [info script]] eco_route_capacity.tcl]
rename global_route eco_global_route
proc global_route {args} {
    if {"-start_incremental" in $args} {
        eco_route_capacity
    }
    eco_global_route {*}$args
}

# Their setup repair runs again from the extraction read again while it
# gains, and only the cells that the round changes are legalized, every
# other one locked (eco_changes.tcl). eco.tcl keeps its snapshot of the
# cells before the repair in "before".
source [file join [file dirname [info script]] eco_changes.tcl]
set ::eco_changes_snapshot before

source [file join [file dirname [info script]] eco.tcl]

# The final report's power-grid analysis stops on a cell whose supply pins
# touch no shape of their net (PSM-0069). The round checks both nets on
# the database that it wrote, so that such a cell stops the round that
# made it.
foreach net {VDD VSS} {
    check_power_grid -net $net
}
