# ==============================================================================
# eco_route_capacity.tcl : global-route capacity of the top's reroutes
# ==============================================================================

# In a session that loads the routed database, the global router counts the
# tracks that the existing wires leave free and then takes the layer
# adjustments off what is left: on run T25's routed database the free
# Metal2 tracks were 306,966 of 786,296, derated by 43% to 174,734 (a
# global route of that session, routing no net). The adjustments were set
# for the first global route of all nets, as room for the detailed
# router's detours, and the existing nets have been routed since, so the
# reroutes take the free tracks without them. A repeat of T25's first
# repair round up to its global route, with the layer adjustments at 0,
# 50% and 100% of the floorplan's, gave the 981 rerouted nets 368, 427 and
# 439 mm of guides (237 mm before) and 69, 79 and 89 nets more than 0.5 mm
# longer. Detailed routing, whose violations are checked, decides.
proc eco_route_capacity {} {
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
        set_global_routing_layer_adjustment $layer 0.0
    }
    puts "eco_route_capacity.tcl: layer adjustments of Metal2 to Metal5 at 0 for the reroute"
}
