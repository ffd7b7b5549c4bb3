# ==============================================================================
# sram_diodes.tcl : antenna diodes in front of the SRAM inputs
# ==============================================================================

# Each SRAM input carries metal inside the macro (ANTENNAPARTIALMETALAREA in
# its LEF, up to 85 times the pin's gate area), which the router's antenna
# check leaves out. Run R11 left two such nets at 189 and 191 by that check,
# and the stricter antenna deck read 211 and 207 against 200 on the GDS. A
# diode right in front of each driven SRAM input joins diffusion to the net
# below the layers that carry the long runs. It goes in after the timing
# repair of global routing, so that no buffer from that repair parts the
# diode from its pin. Inputs tied off by a tie cell are left alone.

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set keepout [expr {round($::env(MACRO_KEEPOUT) * $dbu)}]
set diode   [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode eq "NULL"} {
    error "sram_diodes.tcl: sg13g2_antennanp is not in the library"
}
set width  [$diode getWidth]
set height [$diode getHeight]

global_route -start_incremental

set count        0
set skipped      0
set fanout_limit 8
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]

    foreach pin [$macro getITerms] {
        if {![$pin isInputSignal]} continue
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set tied 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {$tied} continue

        # Diodes only while the net stays within the fanout limit. In run
        # R12 a diode at every input pushed 45 nets over the limit of 8, and
        # the routed repair then chained fanout buffers on the BIST data net.
        set loads 0
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { incr loads }
        }
        if {$loads >= $fanout_limit} {
            incr skipped
            puts "sram_diodes.tcl: [$net getName] has $loads loads, no diode at [[$pin getInst] getName]/[[$pin getMTerm] getName]"
            continue
        }
        lassign [$pin getAvgXY] found x y
        if {!$found} continue

        # pins lie on the macro's south or north edge
        if {$y - [$box yMin] < [$box yMax] - $y} {
            set location [list [expr {$x - $width / 2}] [expr {[$box yMin] - $keepout - $height}]]
        } else {
            set location [list [expr {$x - $width / 2}] [expr {[$box yMax] + $keepout}]]
        }
        set inst [odb::dbInst_create $block $diode sram_diode_$count]
        [$inst findITerm A] connect $net
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        incr count
    }
}

global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental
puts "sram_diodes.tcl: $count diodes in front of SRAM inputs, $skipped inputs on nets at the fanout limit left without"
