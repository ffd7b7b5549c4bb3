# ==============================================================================
# place_settings.tcl : macro keep-outs and channel blockages
# ==============================================================================

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set keepout [expr {round($::env(MACRO_KEEPOUT) * $dbu)}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
# The rows are already cut around each macro, but global placement ignores
# rows and would pull the capture registers into the halo. A hard blockage
# over the halo keeps them at its edge.

foreach macro $macros {
    set box [$macro getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $keepout, [$core xMin])}] [expr {max([$box yMin] - $keepout, [$core yMin])}] \
        [expr {min([$box xMax] + $keepout, [$core xMax])}] [expr {min([$box yMax] + $keepout, [$core yMax])}]
}

# ------------------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------------------
# Two macros closer than MACRO_CHANNEL leave a channel between their
# keep-outs. Logic placed there blocks the SRAM pin escapes and the top's
# crossings, so the channel gets a soft blockage that only legalization and
# repair buffers may enter.
set limit [expr {round($::env(MACRO_CHANNEL) * $dbu)}]

foreach first $macros {
    foreach second $macros {
        set a [$first getBBox]
        set b [$second getBBox]
        set across [expr {[$b xMin] - [$a xMax]}]
        set upward [expr {[$b yMin] - [$a yMax]}]
        if {$across > 0 && $across <= $limit} {
            set x1 [$a xMax]
            set x2 [$b xMin]
            set y1 [expr {max([$a yMin], [$b yMin])}]
            set y2 [expr {min([$a yMax], [$b yMax])}]
        } elseif {$upward > 0 && $upward <= $limit} {
            set x1 [expr {max([$a xMin], [$b xMin])}]
            set x2 [expr {min([$a xMax], [$b xMax])}]
            set y1 [$a yMax]
            set y2 [$b yMin]
        } else {
            continue
        }
        if {$x2 <= $x1 || $y2 <= $y1} continue
        set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
        $blockage setSoft
        puts [format "place_settings.tcl: soft blockage between %s and %s, %.1f x %.1f um" \
            [$first getName] [$second getName] [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}]]
    }
}
