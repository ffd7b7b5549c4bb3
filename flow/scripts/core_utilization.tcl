# ==============================================================================
# core_utilization.tcl : cells and macros over the core
# ==============================================================================

# The specification's utilization is the area of every cell and macro over
# the core, read from the placed database before the clock tree. Fillers,
# taps and end caps are not cells. A routed database is counted the same way
# for the figure reported beside it. The tree builder names its buffers
# clkbuf_*, which tells a database with a tree from one without.
proc core_utilization {block} {
    set dbu  [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set cells 0
    set tree  0
    set cell_area  0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            if {[string match clkbuf_* [$inst getName]]} {
                incr tree
            }
        }
    }
    set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
    set utilization [expr {$core_area > 0 ? ($cell_area + $macro_area) / $core_area : 0.0}]
    return [dict create utilization $utilization cells $cells cell_area $cell_area \
        macro_area $macro_area core_area $core_area tree_buffers $tree]
}

proc utilization_line {figures} {
    dict with figures {
        return [format "%.1f%% (%d cells %.0f um2, macros %.0f um2, core %.0f um2)" \
            [expr {100 * $utilization}] $cells $cell_area $macro_area $core_area]
    }
}
