# ==============================================================================
# eco_changes.tcl : the top's repairs on the routed database
# ==============================================================================
# Sourced by eco_top.tcl (the repair rounds) and eco_fix_top.tcl (the last
# repair stage), after the session has read the extracted SPEF of both
# corners. Two rules for every repair made there:
#
# - Timing is read again from the extraction after each repair. A repair
#   leaves the nets that it touches partly without parasitics, and times
#   those loads with no wire, so it reads itself better than it is. On the
#   flow's gcd design routed on this kit, with the clock at 1.55 ns, a
#   setup repair (sizing and pin swaps) read -0.709 ns before and -0.617 ns
#   after, with 36 drivers partly without parasitics; the SPEF read again
#   gave -0.696 ns, and the repaired layout, rerouted and extracted afresh,
#   gained 0.012 ns over the unrepaired one (0.013 ns by the reading
#   again). Run T26's repair rounds read -0.297 and -0.330 ns after their
#   repairs and -0.629 and -0.700 ns at the next extraction, and its last
#   repair stage +0.057 ns against -0.501 ns. On two trials of a first
#   repair round on a copy of the partition's routed database (run R15,
#   -0.478 ns routed), the repair read +0.058 and -0.021 ns, the reading
#   again -0.187 and -0.130 ns after the last repair, and the layout,
#   rerouted and extracted afresh, -0.207 and -0.156 ns. So the setup
#   repair is run again from the new reading while it gains, and every
#   later decision (windows, limits) takes that reading. Nets that a
#   repair makes (new buffers, clones) have no extracted wire before they
#   are routed and stay timed without it.
# - Only the changed cells are legalized. The flow's legalization moves
#   neighbours of every sized or new cell, and every net of a moved cell is
#   routed again: T26's last repair stage rerouted 1,085 and 845 nets, and
#   both global routes ended congested (GRT-0115). Every cell that the
#   repair left as it was is locked while the changed ones are legalized,
#   and a sized cell that found no room within 10 um goes back to its
#   size and place, as the last repair stage does for its clock buffers.
#   On the two partition trials the repair changed 195 and 191 cells (171
#   of them new), and 392 and 399 nets were rerouted; the partition's own
#   first round, which legalizes all cells, reroutes 1,219.

# The SPEF of both corners, as the session first read it.
proc eco_spef_read {label} {
    foreach {corner file} {slow 5_4_routed_max.spef fast 5_4_routed_min.spef} {
        set path [file join $::env(RESULTS_DIR) $file]
        if {![file exists $path]} { error "eco_changes.tcl: $path is missing" }
        read_spef -corner $corner $path
    }
    set setup [sta::worst_slack_cmd max]
    set hold  [sta::worst_slack_cmd min]
    puts [format "eco_changes.tcl: %s, read again from the extraction: setup %.3f ns, hold %.3f ns" \
        $label [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
    return [list $setup $hold]
}

# repair_timing, followed by the reading again. A setup repair runs again
# from that reading while it gains at least 0.005 ns, up to four times in
# all; where the first call repaired hold too, hold is repaired once more
# after the later setup repairs if they used up its margin.
rename repair_timing eco_changes_repair_timing
proc repair_timing {args} {
    set setup_margin 0.0
    set hold_margin 0.0
    for {set k 0} {$k < [llength $args]} {incr k} {
        switch -- [lindex $args $k] {
            -setup_margin { set setup_margin [lindex $args [incr k]] }
            -hold_margin  { set hold_margin  [lindex $args [incr k]] }
        }
    }
    eco_changes_repair_timing {*}$args
    lassign [eco_spef_read "repair 1"] setup hold
    if {"-hold" in $args} return
    for {set pass 2} {$pass <= 4} {incr pass} {
        if {$setup >= $setup_margin * 1e-9} break
        eco_changes_repair_timing -setup {*}[lsearch -all -inline -not -exact $args -setup]
        set was $setup
        lassign [eco_spef_read "repair $pass"] setup hold
        if {$setup - $was < 0.005e-9} break
    }
    if {"-setup" ni $args && $hold < $hold_margin * 1e-9} {
        eco_changes_repair_timing -hold -hold_margin $hold_margin -verbose
        eco_spef_read "hold repaired again"
    }
}

# The orientation of every cell at the snapshot of the cells before the
# repair. A cell put back takes the orientation that it had at its place
# then. Legalization gives a cell that it carries to another row that
# row's orientation; a cell put back at its own row with another row's
# orientation has its supply pins on the other rails, so its VDD pin
# touches no VDD shape and the final report's power-grid analysis stops
# (PSM-0069, check connectivity failed on VDD). The wires of a cell put
# back are not routed again, since its master and place are as before, so
# its orientation must be as before too. The last repair stage takes this
# snapshot with its own (eco_fix_top.tcl), since it legalizes its clock
# changes before the repair. In the repair rounds eco.tcl takes the cell
# snapshot, and no cell moves between it and the round's one legalization,
# so eco_legalize_changed takes the orientations on entry there.
proc eco_changes_orient_snapshot {} {
    set ::eco_changes_orient [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::eco_changes_orient [$inst getName] [$inst getOrient]
    }
}

# The orientation that a cell had at the snapshot.
proc eco_changes_orient_of {name} {
    if {![dict exists $::eco_changes_orient $name]} {
        error "eco_changes.tcl: $name has no orientation in the snapshot"
    }
    return [dict get $::eco_changes_orient $name]
}

# Legalizes the cells that differ from the snapshot in the array named by
# before_name (instance name -> {master x y}), every other placed cell
# locked. A cell that is sized and moved more than reach_um goes back to
# its master, place and orientation at the snapshot. Returns the number
# put back.
proc eco_legalize_changed {before_name {reach_um 10}} {
    upvar #0 $before_name before
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set locked {}
    set changed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[info exists before($name)] && $before($name) eq $now} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } else {
            lappend changed $inst
        }
    }
    if {![info exists ::eco_changes_orient]} {
        eco_changes_orient_snapshot
    }
    eco_changes_detailed_placement
    set reach [expr {$reach_um * $dbu}]
    set reverted 0
    set moved 0
    set farthest 0.0
    foreach inst $changed {
        set name [$inst getName]
        if {![info exists before($name)]} {
            incr moved
            continue
        }
        lassign $before($name) master x y
        lassign [$inst getLocation] now_x now_y
        set distance [expr {abs($now_x - $x) + abs($now_y - $y)}]
        if {$distance > $farthest} { set farthest $distance }
        if {$distance <= $reach || [[$inst getMaster] getName] eq $master} continue
        $inst swapMaster [[ord::get_db] findMaster $master]
        $inst setOrient [eco_changes_orient_of $name]
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        incr reverted
    }
    if {$reverted} {
        eco_changes_detailed_placement
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts [format "eco_changes.tcl: %d changed cells legalized with the others locked (%d new), farthest sized cell moved %.1f um, %d put back" \
        [llength $changed] $moved [expr {$farthest / double($dbu)}] $reverted]
    return $reverted
}

# Where ::eco_changes_snapshot names a snapshot array (eco_top.tcl sets
# it for eco.tcl's "before"), a plain detailed_placement legalizes only the
# changed cells; otherwise it is the flow's own.
rename detailed_placement eco_changes_detailed_placement
proc detailed_placement {args} {
    if {$args eq "" && [info exists ::eco_changes_snapshot] && [array exists ::$::eco_changes_snapshot]} {
        return [eco_legalize_changed $::eco_changes_snapshot]
    }
    return [eco_changes_detailed_placement {*}$args]
}
