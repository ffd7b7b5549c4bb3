# ==============================================================================
# eco_top.tcl : the top's repair round
# ==============================================================================

# The top's rounds are eco.tcl's, with one difference. Their antenna repair
# may end its own global route congested where the round's reroute did,
# and detailed routing then stops on the guides (DRT-0352, run T25's first
# round after 981 nets were rerouted), so the repair allows congestion as
# the reroute does.
rename repair_antennas eco_repair_antennas
proc repair_antennas {args} {
    eco_repair_antennas {*}$args -allow_congestion
}

source [file join [file dirname [info script]] eco.tcl]
