# ==============================================================================
# taps_top.tcl : supply taps on the top's TopMetal2 straps
# ==============================================================================

# Each rail is fed at six points on TopMetal2, three evenly spaced on the
# strap nearest the north edge and three on the strap nearest the south
# edge. They are the rail's only pins.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set half  [expr {round(10.0 * $dbu)}]

foreach {net_name type} {VDD POWER VSS GROUND} {
    set net  [$block findNet $net_name]
    set port [$block findBTerm $net_name]
    if {$port eq "NULL"} {
        set port [odb::dbBTerm_create $net $net_name]
    }
    $port setSigType $type
    $port setIoType INOUT

    set straps {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDX] > [$box getDY]} {
                lappend straps [list [$box yMin] [$box yMax]]
            }
        }
    }
    set straps [lsort -integer -index 0 $straps]
    foreach strap [list [lindex $straps 0] [lindex $straps end]] {
        lassign $strap bottom top
        foreach sixth {1 3 5} {
            set x [expr {[$die xMin] + $sixth * [$die dx] / 6}]
            set pin [odb::dbBPin_create $port]
            odb::dbBox_create $pin $layer [expr {$x - $half}] $bottom [expr {$x + $half}] $top
            $pin setPlacementStatus FIRM
        }
    }
    puts "taps_top.tcl: $net_name taps on TopMetal2 at [llength [$port getBPins]] points"
}
