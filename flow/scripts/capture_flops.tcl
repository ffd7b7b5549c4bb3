# ==============================================================================
# capture_flops.tcl : macro read registers at the macro pin edges
# ==============================================================================

# An SRAM read leaves about 1.1 ns of the period for wire and skew, and a
# partition port arrives with its spine budget already spent, yet
# timing-driven placement still pulls such a register towards its fanout.
# Each register whose D is a macro output is moved in front of that pin,
# just outside the keep-out on the macro edge that holds the pin, and
# detailed placement legalizes it there.

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set keepout [expr {round($::env(MACRO_KEEPOUT) * $dbu)}]
set moved   0

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]

    foreach pin [$macro getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
        lassign [$pin getAvgXY] found x y
        if {!$found} continue

        set edges [list \
            [list [expr {$y - [$box yMin]}] south] \
            [list [expr {[$box yMax] - $y}] north] \
            [list [expr {$x - [$box xMin]}] west] \
            [list [expr {[$box xMax] - $x}] east]]
        set edge [lindex [lsort -integer -index 0 $edges] 0 1]

        foreach load [[$pin getNet] getITerms] {
            if {[[$load getMTerm] getName] ne "D"} continue
            set register [$load getInst]
            set width    [[$register getMaster] getWidth]
            set height   [[$register getMaster] getHeight]
            switch $edge {
                south { $register setLocation [expr {$x - $width / 2}] [expr {[$box yMin] - $keepout - $height}] }
                north { $register setLocation [expr {$x - $width / 2}] [expr {[$box yMax] + $keepout}] }
                west  { $register setLocation [expr {[$box xMin] - $keepout - $width}] [expr {$y - $height / 2}] }
                east  { $register setLocation [expr {[$box xMax] + $keepout}] [expr {$y - $height / 2}] }
            }
            incr moved
        }
    }
}
puts "capture_flops.tcl: $moved macro read registers moved to their pin edges"
