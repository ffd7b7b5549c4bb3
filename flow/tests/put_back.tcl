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
# Two cases, each on cells of a few masters, sized:
#   rounds:  cells moved five rows (18.9 um) away, so that legalization
#            carries many of them to a row of the other orientation and
#            more than 10 um, then eco_legalize_changed, as a repair round
#            calls it (the orientations taken on its entry);
#   stage:   after the snapshot of cells and orientations that the last
#            repair stage takes, cells moved one row and legalized by the
#            flow's own legalization, as the stage's clock changes are
#            (many land in a row of the other orientation within 10 um),
#            then moved five rows and legalized by eco_legalize_changed.
# The test fails unless, in each case:
#   - at least one cell put back had been given an orientation other than
#     its own by the legalization named above (otherwise the case was not
#     exercised);
#   - every cell put back has its master, place and orientation as at the
#     snapshot;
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

# The flow's own legalization under another name. While hook_pending is
# set, the next legalization that eco_legalize_changed makes records the
# orientation that it gives each target.
rename eco_changes_detailed_placement put_back_detailed_placement
set ::hook_pending 0
proc eco_changes_detailed_placement {args} {
    put_back_detailed_placement {*}$args
    if {$::hook_pending} {
        foreach inst $::targets {
            set ::given([$inst getName]) [$inst getOrient]
        }
        set ::hook_pending 0
    }
}

set sizes {sg13g2_inv_1 sg13g2_inv_2 sg13g2_buf_1 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nand2_2 sg13g2_nor2_1 sg13g2_nor2_2}
set ury [[$block getCoreArea] yMax]
set lly [[$block getCoreArea] yMin]

proc snapshot_cells {} {
    global block before
    array unset before
    foreach inst [$block getInsts] {
        set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
}

# Every 50th cell of the listed masters from the offset on, up to count,
# kept six rows clear of the core's top and bottom, sized and moved rows
# rows up.
proc size_and_move {offset count rows} {
    global block db sizes row_height ury lly
    set picked {}
    set seen 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set master [[$inst getMaster] getName]
        if {![dict exists $sizes $master]} continue
        incr seen
        if {$seen <= $offset || ($seen - $offset) % 50} continue
        lassign [$inst getLocation] x y
        if {$y + 8 * $row_height > $ury || $y < $lly + 2 * $row_height} continue
        set ::own([$inst getName]) [$inst getOrient]
        $inst swapMaster [$db findMaster [dict get $sizes $master]]
        $inst setLocation $x [expr {$y + $rows * $row_height}]
        lappend picked $inst
        if {[llength $picked] >= $count} break
    }
    if {[llength $picked] == 0} { fail "no cell of the listed masters to size" }
    return $picked
}

# Moves the targets rows further up, legalizes them as a repair does and
# checks the cells put back. given() holds the orientation that the
# legalization named by the case gave each target.
proc put_back_case {label rows} {
    global block before targets row_orient own given
    foreach inst $targets {
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {$y + $rows * $::row_height}]
    }
    set put_back [eco_legalize_changed before]
    set exercised 0
    set wrong 0
    foreach inst $targets {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {$now ne $before($name)} continue
        if {$given($name) ne $own($name)} { incr exercised }
        if {[$inst getOrient] ne $own($name)} {
            puts "put_back.tcl: $label: $name put back as [$inst getOrient], was $own($name) (row [dict get $row_orient [lindex $now 2]])"
            incr wrong
        }
    }
    puts "put_back.tcl: $label: [llength $targets] cells sized and moved, $put_back put back, $exercised of them given another orientation first, $wrong with an orientation not their own"
    set grid_fail {}
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            puts "put_back.tcl: $label: check_power_grid -net $net: $message"
            lappend grid_fail $net
        }
    }
    set failures {}
    if {$exercised == 0} { lappend failures "$label: no cell given another orientation was put back; the case was not exercised" }
    if {$wrong} { lappend failures "$label: $wrong cells put back with an orientation not their own" }
    if {[llength $grid_fail]} { lappend failures "$label: power grid not connected on $grid_fail" }
    return $failures
}

set failures {}

# Case rounds: eco_legalize_changed takes the orientations on entry; the
# orientation compared is the one its first legalization gives.
snapshot_cells
set targets [size_and_move 0 40 0]
set ::hook_pending 1
lappend failures {*}[put_back_case rounds 5]

# Case stage: the snapshot of cells and orientations as the last repair
# stage takes it, then one-row moves legalized by the flow's own
# legalization, as the stage's clock changes are before its repair.
snapshot_cells
eco_changes_orient_snapshot
set targets [size_and_move 25 40 1]
put_back_detailed_placement
set near 0
foreach inst $targets {
    set given([$inst getName]) [$inst getOrient]
    lassign $before([$inst getName]) master x y
    lassign [$inst getLocation] nx ny
    if {abs($nx - $x) + abs($ny - $y) <= 10 * $dbu} { incr near }
}
puts "put_back.tcl: stage: $near of [llength $targets] cells within 10 um of their place after the first legalization"
lappend failures {*}[put_back_case stage 5]

if {[llength $failures]} { fail [join $failures "; "] }
puts "put_back.tcl: PASS"
