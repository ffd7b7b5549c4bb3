# ==============================================================================
# antenna_top.tcl : diodes at the partition pins, antenna margin
# ==============================================================================

# The partition abstracts carry no antenna values, so the router cannot see
# the gate area behind a partition input, the metal behind a partition pin,
# or that a partition output reaches its driver only on Metal4. This file is
# both the top's PRE_GLOBAL_ROUTE_TCL and its POST_DETAIL_ROUTE_TCL.

set block [ord::get_db_block]

if {![grt::have_routes]} {

# ------------------------------------------------------------------------------
# Before global route: one diode at every partition signal pin
# ------------------------------------------------------------------------------
# A diode protects a net only from the layer at which it is joined. In run
# T13 the legalizer moved two fifths of the diodes 20 um or more from their
# targets, and the router joined nearly half of those on Metal4 or Metal5,
# above the partitions' Metal3 pins and the long Metal3 and Metal4 runs
# behind them. Each diode is therefore fixed in the free slot nearest to
# its pin before legalization, so that the router joins it to the pin on
# Metal2 or Metal3. A diode at an output pin also covers every top gate that
# reaches the pin below Metal4, and the partition's driver is joined at
# Metal4 in any case.

set dbu    [$block getDbUnitsPerMicron]
set halo   [expr {round($::env(MACRO_KEEPOUT) * $dbu)}]
set reach  [expr {20 * $dbu}]
set crowd  [expr {6 * $dbu}]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode eq "NULL"} {
    error "antenna_top.tcl: sg13g2_antennanp is not in the library"
}
set width  [$diode getWidth]
set height [$diode getHeight]

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vsc_pipe"} {
        lappend partitions $inst
    }
}
if {[llength $partitions] != 4} {
    error "antenna_top.tcl: expected four vsc_pipe instances, found [llength $partitions]"
}

# Rows and occupancy beside the partitions
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
}

set band [expr {$halo + $reach + 20 * $dbu}]
set fixed [dict create]
set moving [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set near 0
    foreach partition $partitions {
        set edge [$partition getBBox]
        if {[$box xMax] > [$edge xMin] - $band && [$box xMin] < [$edge xMax] + $band &&
            [$box yMax] > [$edge yMin] - $band && [$box yMin] < [$edge yMax] + $band} {
            set near 1
            break
        }
    }
    if {!$near} continue
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    } else {
        dict lappend moving [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

set obstacles {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach partition $partitions {
    set box [$partition getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc overlaps {intervals x1 x2} {
    foreach interval $intervals {
        lassign $interval a b
        if {$a < $x2 && $x1 < $b} {
            return 1
        }
    }
    return 0
}

proc blocked {obstacles x1 y1 x2 y2} {
    foreach box $obstacles {
        lassign $box a b c d
        if {$a < $x2 && $x1 < $c && $b < $y2 && $y1 < $d} {
            return 1
        }
    }
    return 0
}

# Slot search
# Rows within the reach of the pin are walked outward from the partition's
# halo. A slot over movable cells is taken only when no free slot lies
# within 6 um more, and the legalizer then moves those cells aside.
set count    0
set inputs   0
set far      0
set longest  0
set crowded  0
foreach partition $partitions {
    set edge [$partition getBBox]
    foreach pin [$partition getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {![$pin isInputSignal] && ![$pin isOutputSignal]} continue
        # The clock trunks are about 30 um long, and a diode on them sat
        # 0.28 um from a spine net, so the trunk could not be widened there
        if {[$net getSigType] eq "CLOCK"} continue
        lassign [$pin getAvgXY] found x y
        if {!$found} continue

        if {abs($x - [$edge xMax]) < abs($x - [$edge xMin])} {
            set start [expr {[$edge xMax] + $halo}]
            set step 1
        } else {
            set start [expr {[$edge xMin] - $halo - $width}]
            set step -1
        }

        set best {}
        dict for {rowy row} $rows {
            if {abs($rowy + $height / 2 - $y) > $reach} continue
            lassign $row rowx1 rowx2 spacing orient
            if {$step > 0} {
                set slot [expr {$rowx1 + (($start - $rowx1 + $spacing - 1) / $spacing) * $spacing}]
            } else {
                set slot [expr {$rowx1 + (($start - $rowx1) / $spacing) * $spacing}]
            }
            set taken_fixed {}
            set taken_moving {}
            if {[dict exists $fixed $rowy]} { set taken_fixed [dict get $fixed $rowy] }
            if {[dict exists $moving $rowy]} { set taken_moving [dict get $moving $rowy] }
            while {abs($slot - $start) <= $reach && $slot >= $rowx1 && $slot + $width <= $rowx2} {
                set x2 [expr {$slot + $width}]
                if {![overlaps $taken_fixed $slot $x2] &&
                    ![blocked $obstacles $slot $rowy $x2 [expr {$rowy + $height}]]} {
                    set cost [expr {abs($slot + $width / 2 - $x) + abs($rowy + $height / 2 - $y)}]
                    if {[overlaps $taken_moving $slot $x2]} {
                        set cost [expr {$cost + $crowd}]
                    }
                    if {$best eq {} || $cost < [lindex $best 0]} {
                        set best [list $cost $slot $rowy $orient [overlaps $taken_moving $slot $x2]]
                    }
                    if {![overlaps $taken_moving $slot $x2]} break
                }
                incr slot [expr {$step * $spacing}]
            }
        }
        if {$best eq {}} {
            error "antenna_top.tcl: no slot within reach of [$partition getName]/[[$pin getMTerm] getName]"
        }

        lassign $best cost slot rowy orient over
        set inst [odb::dbInst_create $block $diode partition_diode_$count]
        [$inst findITerm A] connect $net
        $inst setOrient $orient
        $inst setLocation $slot $rowy
        $inst setPlacementStatus FIRM
        dict lappend fixed $rowy [list $slot [expr {$slot + $width}]]

        set distance [expr {hypot($slot + $width / 2.0 - $x, $rowy + $height / 2.0 - $y) / $dbu}]
        if {$distance > $longest} { set longest $distance }
        if {$distance > 5.0} { incr far }
        if {$over} { incr crowded }
        if {[$pin isInputSignal]} { incr inputs }
        incr count
    }
}
puts [format "antenna_top.tcl: %d diodes, %d at partition inputs and %d at outputs" \
    $count $inputs [expr {$count - $inputs}]]
puts [format "antenna_top.tcl: %d more than 5 um from their pin, the farthest %.1f um; %d over cells that the legalizer moves" \
    $far $longest $crowded]

global_connect
detailed_placement
check_placement -verbose

} else {

# ------------------------------------------------------------------------------
# After detailed route: the router's repair with a margin
# ------------------------------------------------------------------------------
# The router's antenna check leaves out the Metal1 of a cell's own pin, which
# the kit's deck counts. In run T13 that put two nets at 200.4 and 201.4 on
# the stricter deck where the router read 197.0 and 197.6 against 200. One
# more repair at a 10% margin diodes every net over 180 by the router's count.

set margin 10
if {[repair_antennas -ratio_margin $margin]} {
    detailed_route {*}$::all_args
}

}
