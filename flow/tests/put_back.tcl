# ==============================================================================
# put_back.tcl : a sized cell put back by eco_changes.tcl keeps its supply rails
# ==============================================================================
# Run with openroad -no_init -exit, DATABASE naming a placed database with its
# power grid (make flow-test-put-back takes the partition's 3_place.odb).
#
# eco_legalize_changed (eco_changes.tcl) puts a sized cell back at its master
# and place when legalization carries it more than 10 um away. Legalization
# gives a cell that it carries to another row that row's orientation; put
# back at its own row with that orientation, the cell's VDD pin lies on the
# VSS rail and the power-grid analysis stops (PSM-0069).
#
# The test sizes cells of a few masters and moves each an odd number of rows
# away, so that legalization carries many of them to a row of the other
# orientation and more than 10 um, then calls eco_legalize_changed. It
# fails unless:
#   - at least one cell was legalized with an orientation other than its
#     own and then put back (otherwise the case was not exercised);
#   - every cell put back has its master, place and orientation as before;
#   - check_power_grid passes on VDD and VSS.
# The test's own failures print "put_back.tcl: FAIL" and exit 1.

proc fail {message} {
    puts "put_back.tcl: FAIL $message"
    exit 1
}

foreach name {DATABASE FLOW_SCRIPTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {![file exists $::env(DATABASE)]} { fail "$::env(DATABASE) is missing" }
read_db $::env(DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source [file join $::env(FLOW_SCRIPTS) eco_changes.tcl]

# Row height and the rows' orientation by y.
set row_orient [dict create]
set row_height 0
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set row_orient [$box yMin] [$row getOrient]
    set row_height [expr {[$box yMax] - [$box yMin]}]
}
if {$row_height <= 0} { fail "no rows" }

foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Sized cells: every 50th cell of these masters, up to 40, moved five rows
# (18.9 um on this kit) up or down.
set sizes {sg13g2_inv_1 sg13g2_inv_2 sg13g2_buf_1 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nand2_2 sg13g2_nor2_1 sg13g2_nor2_2}
set targets {}
set seen 0
set ury [[$block getCoreArea] yMax]
set lly [[$block getCoreArea] yMin]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set master [[$inst getMaster] getName]
    if {![dict exists $sizes $master]} continue
    if {[incr seen] % 50} continue
    lassign [$inst getLocation] x y
    set step [expr {5 * $row_height}]
    set to [expr {$y + $step}]
    if {$to + $row_height > $ury} { set to [expr {$y - $step}] }
    if {$to < $lly} continue
    set orient([$inst getName]) [$inst getOrient]
    $inst swapMaster [$db findMaster [dict get $sizes $master]]
    $inst setLocation $x $to
    lappend targets $inst
    if {[llength $targets] >= 40} break
}
if {[llength $targets] == 0} { fail "no cell of the listed masters to size" }

# The orientation that the first legalization gives each target.
rename eco_changes_detailed_placement put_back_detailed_placement
set ::legalized_once 0
proc eco_changes_detailed_placement {args} {
    put_back_detailed_placement {*}$args
    if {!$::legalized_once} {
        foreach inst $::targets {
            set ::first_orient([$inst getName]) [$inst getOrient]
        }
        set ::legalized_once 1
    }
}

set put_back [eco_legalize_changed before]

set exercised 0
set wrong 0
foreach inst $targets {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {$now ne $before($name)} continue
    if {$first_orient($name) ne $orient($name)} { incr exercised }
    if {[$inst getOrient] ne $orient($name)} {
        puts "put_back.tcl: $name put back as [$inst getOrient], was $orient($name) (row [dict get $row_orient [lindex $now 2]])"
        incr wrong
    }
}
puts "put_back.tcl: [llength $targets] cells sized and moved, $put_back put back, $exercised of them legalized first with another orientation, $wrong with an orientation not their own"

set grid_fail {}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "put_back.tcl: check_power_grid -net $net: $message"
        lappend grid_fail $net
    }
}
if {$exercised == 0} { fail "no cell was carried to a row of the other orientation and put back; the case was not exercised" }
if {$wrong} { fail "$wrong cells put back with an orientation not their own" }
if {[llength $grid_fail]} { fail "power grid not connected on $grid_fail" }
puts "put_back.tcl: PASS"
