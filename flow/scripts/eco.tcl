# ==============================================================================
# eco.tcl : timing repair on the routed database from extracted parasitics
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
load_design [expr {$eco_round > 1 ? "5_route.odb" : "5_3_fillcell.odb"}] 5_1_grt.sdc
set_propagated_clock [all_clocks]

proc eco_slack {label} {
    set setup [sta::worst_slack_cmd max]
    set hold  [sta::worst_slack_cmd min]
    puts [format "eco.tcl: %s, setup %.3f ns, hold %.3f ns" $label [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
    return [list $setup $hold]
}

read_spef -corner slow $::env(RESULTS_DIR)/5_4_routed_max.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_4_routed_min.spef

# Limits of the repair. Setup is repaired to a small margin over the
# sign-off corner's RC; slew and capacitance to 5% inside their limits,
# since run R4 left 9 slew and 2 capacitance pins just over them.
set ::env(SETUP_SLACK_MARGIN) 0.05
set ::env(SLEW_MARGIN) 5
set ::env(CAP_MARGIN) 5

# Rerouting the first round's nets cost up to 0.17 ns of setup and left
# 4 slew, 1 capacitance and 1 hold pin at sign-off (run R5), so later
# rounds repair to wider margins. The repair times the nets that it changes
# with no wire (EST-0027), and an estimate from placement beside the SPEF
# stops it (EST-0104, run R6), so each later round starts from a new
# extraction of the rerouted nets.
# Hold keeps round 1's margin. At 0.10 ns the second round inserted 529
# hold buffers on routed R12 and its incremental global route stopped on
# congestion (GRT-0232, twice), while the first round's reroute had cost
# only 13 ps of hold.
if {$eco_round > 1} {
    set ::env(SETUP_SLACK_MARGIN) 0.20
    set ::env(HOLD_SLACK_MARGIN) 0.05
    set ::env(SLEW_MARGIN) 10
    set ::env(CAP_MARGIN) 10
}
set clock_fanout_limit 8
source [file join [file dirname [info script]] clock_split.tcl]

lassign [eco_slack "routed"] setup hold
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------------------------
# Cells before the repair
# ------------------------------------------------------------------------------
# A net is rerouted when a cell on it is new, resized or moved.

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# The router's guides are rebuilt first so that the repair estimates new
# nets from global routes, while the others keep their extracted values.
# The final report extracts the repaired database afresh.

# repair_design gave up on some long nets of weak gates in run R5
# (RSZ-0075, makeBufferedNet failed), and after it the stage's own view no
# longer showed them (run R6). Such a driver is isolated first, while every
# net still has its extracted parasitics: a buffer is put beside it, or a
# buffer driver is made stronger.
proc isolate_drivers {} {
    set pins {}
    set listing [file join $::env(REPORTS_DIR) eco_violators.rpt]
    foreach check {-max_slew -max_capacitance} {
        report_check_types $check -violators > $listing
        set stream [open $listing]
        set report [read $stream]
        close $stream
        foreach line [split $report "\n"] {
            if {![string match *VIOLATED* $line]} continue
            if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
                error "eco.tcl: cannot read the violator line '$line'"
            }
            lappend pins $pin
        }
    }
    # with_output_to_variable captured nothing inside this procedure (run
    # R7), so the report goes through a file and its count is held to
    # OpenSTA's own.
    set expected [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    if {$expected > 0 && [llength $pins] == 0} {
        error "eco.tcl: OpenSTA counts $expected slew and capacitance violations, and none was read"
    }
    set done {}
    set count 0
    foreach name [lsort -unique $pins] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [get_full_name $net] in $done} continue
        lappend done [get_full_name $net]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set inst [get_cells -of_objects $driver]
        set master [get_property $inst ref_name]
        if {[regexp {^sg13g2_buf_(\d+)$} $master -> strength]} {
            set stronger [dict get {1 sg13g2_buf_4 2 sg13g2_buf_4 4 sg13g2_buf_8 8 sg13g2_buf_16 16 sg13g2_buf_16} $strength]
            if {$stronger eq $master} continue
            replace_cell $inst $stronger
        } else {
            set loads [get_pins -of_objects $net -filter "direction == input"]
            set db_inst [sta::sta_to_db_inst $inst]
            lassign [$db_inst getLocation] x y
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $loads \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name eco_driver_$count -net_name eco_driver_net_$count
        }
        incr count
    }
    puts "eco.tcl: $count drivers isolated or made stronger"
}
# Registers that miss setup by a little and launch with ample slack get
# their clock a delay cell later (useful skew). The far-victim search of
# u_cache missed by up to 0.134 ns at sign-off in run R7 while the same
# registers launched with 4.6 ns to spare.
proc skew_capture {launch_margin capture_margin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    # A later find_timing_paths frees the path ends of an earlier one, so
    # the endpoints are taken out first.
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -slack_max $capture_margin -group_path_count 1000 -endpoint_path_count 1] {
        lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    set groups [dict create]
    foreach name $endpoints {
        set pin [get_pins $name]
        if {[get_property $pin lib_pin_name] ne "D"} continue
        set inst [get_cells -of_objects $pin]
        if {![string match sg13g2_sdfrbpq_* [get_property $inst ref_name]]} continue
        set launch [find_timing_paths -from [get_pins -of_objects $inst -filter "direction == output"] -path_delay max]
        if {[llength $launch] == 0 || [get_property [lindex $launch 0] slack] < $launch_margin} continue
        set clock_pin [get_pins [get_full_name $inst]/CLK]
        dict lappend groups [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
    }
    set count 0
    dict for {net pins} $groups {
        set x 0
        set y 0
        foreach pin $pins {
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
        }
        set location [list [expr {$x / double([llength $pins]) / $dbu}] [expr {$y / double([llength $pins]) / $dbu}]]
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [get_nets $net] -load_pins $pins -location $location \
            -buffer_name eco_skew_$count -net_name eco_skew_net_$count
        puts "eco.tcl: clock of [llength $pins] registers on $net delayed"
        incr count
    }
    puts "eco.tcl: $count clock nets given useful skew"
}

remove_fillers
global_route -start_incremental
set split_nets [split_clock_fanout $clock_fanout_limit]
# The third round read its result as +0.002 ns where sign-off read
# -0.000343 ns on one endpoint (run R9), so the fourth also takes the
# endpoints that it reads within 0.02 ns of setup (trial R10: +0.041 ns at
# sign-off's slack check).
if {$eco_round >= 3} {
    skew_capture 1.0 [expr {$eco_round >= 4 ? 0.02 : 0.0}]
}
isolate_drivers

# From the third round on, the data paths are left alone. The nets that a
# repair changes, resized cells' nets too, are timed without wire
# (EST-0027), so later repairs read themselves as met and did not hold once
# routed (runs R5 to R7).
# The top repairs only the failing paths and the slew and capacitance
# pins found above: a whole repair_design on trial T12 changed 6,941 nets,
# whose reroute had not ended after three hours.
set data_repair [expr {[info exists ::env(ECO_DATA_REPAIR)] ? $::env(ECO_DATA_REPAIR) : "full"}]
if {$eco_round < 3} {
    if {$data_repair eq "full"} {
        # repair_design times the nets that it makes without wire
        # (EST-0027), so it splits fanout with sg13g2_buf_1 and _2. Routed,
        # two such buffers on the scan_en tree drove 0.10 and 0.19 pF with
        # 0.64 and 1.22 ns of slew, the next round read -0.651 ns on 605
        # scan-enable pins and its repair of them (3,349 nets) stopped
        # global routing on congestion (run R12b; R12 stopped the same way
        # after a chain of them on BIST data). The buffers that it adds are
        # therefore made sg13g2_buf_4.
        set present [dict create]
        foreach inst [$block getInsts] {
            dict set present [$inst getName] 1
        }
        repair_design_helper
        set buf_4 [[ord::get_db] findMaster sg13g2_buf_4]
        set upsized 0
        foreach inst [$block getInsts] {
            if {[dict exists $present [$inst getName]]} continue
            if {[[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2}} continue
            $inst swapMaster $buf_4
            incr upsized
        }
        puts "eco.tcl: $upsized new repair buffers made sg13g2_buf_4"
    }
    repair_timing_helper
}

detailed_placement
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[info exists before($name)] && $before($name) eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
foreach net $split_nets {
    dict set touched [$net getName] $net
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco.tcl: [dict size $touched] nets to reroute"

# The routed database's usage can already pass the global router's capacity
# in a few places that detailed routing has resolved. In run T20 the second
# round's reroute of 77 nets stopped there (GRT-0116), so the global route
# may end congested and detailed routing, whose violations are checked,
# decides.
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1

# New buffers bring new long nets. Run R4 left two antenna faults when this
# stage skipped the repair that the route stage makes.
set round 0
while {[check_antennas] && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
    incr round
}
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# The final report extracts the repaired database afresh; this line is a
# first look, with the extracted values on unchanged nets only.
lassign [eco_slack "repaired"] setup hold
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
