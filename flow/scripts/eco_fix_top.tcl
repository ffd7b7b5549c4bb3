# ==============================================================================
# eco_fix_top.tcl : the top's clock window and last repairs
# ==============================================================================
# Runs after the top's repair rounds, trunk widening and trunk guard, once
# for each pass of the fix stage, each on a fresh extraction of the
# database before it. In order:
#
# - Clock window: every clk sink of both levels is brought within the
#   core-domain skew limit at the slow and the fast corner (below); a
#   clock gate whose registers stay late has its clock input moved up its
#   branch.
# - Setup: a stage slower than 0.40 ns on a path within 0.05 ns of setup is
#   sized up where a stronger size exists, and otherwise a buffer is put
#   beside its driver and takes the net's loads. The rounds' repair may not
#   rebuffer (ECO_MOVES_vsc_top in flow/flow.mk), and the library has no
#   stronger nand3 or nand4.
# - Useful skew: a register still short of setup that launches with 1 ns
#   to spare gets its clock a delay cell later, only where it stays inside
#   the clock window at both corners.
# - Hold: repaired once the clock changes are made, to the rounds' margin.
# - Capacitance: single-strength cells (all with the Liberty limit of
#   0.3 pF) are held to 95% of it, and a driver over that is isolated.
# - Slew: every pin over 95% of the limit is mended at its net's driver.
#
# Every change is printed, timing is read again from the extraction after
# each repair, only the changed cells are legalized (eco_changes.tcl), the
# nets of changed cells are routed again, and the figures after the change
# are printed from the new estimate.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/5_4_routed_max.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_4_routed_min.spef
source /opt/signoff/sdc.tcl
# Timing read again from the extraction after each repair, and only the
# changed cells legalized at the end.
source [file join [file dirname [info script]] eco_changes.tcl]

set setup_margin   0.05
set slow_stage     0.40
set cap_default    0.3
set cap_share      0.95
set hold_margin    0.05

proc fix_slack {label} {
    set setup [sta::worst_slack_cmd max]
    set hold  [sta::worst_slack_cmd min]
    puts [format "eco_fix_top.tcl: %s, setup %.3f ns, hold %.3f ns" $label [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
    return [list [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
# Their orientations, for the cells put back (eco_changes.tcl).
eco_changes_orient_snapshot
fix_slack "extracted"

# The global router follows the changes from here, as in eco.tcl, and
# reroutes on the free tracks without the layer adjustments, as the
# rounds do (eco_route_capacity.tcl).
source [file join [file dirname [info script]] eco_route_capacity.tcl]
eco_route_capacity
remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# Core-domain clock window across the levels
# ------------------------------------------------------------------------------
# Every clk sink of both levels must lie within the core-domain skew limit
# at the slow and the fast corner: the top's registers at their own clock
# pins, and each partition's registers and SRAMs at its clk pin's arrival
# plus the partition's clock tree, whose shortest and longest paths
# partition_tree.tcl measures. Arrivals are taken midway between early and
# late, as sign-off's port budgets take them, so the derates do not widen
# the window. The partitions' trees cannot be changed here, so the latest
# partition sets the window's late end, and the partitions and top
# registers that arrive before its early end are delayed, while the top
# registers behind its late end are clocked earlier. The guard covers the
# difference between this stage's extraction and sign-off's.

set skew_limit 0.70
set skew_guard 0.05
set window_width [expr {$skew_limit - $skew_guard}]

set corners {slow fast}
set stream [open $::env(PARTITION_TREE)]
foreach line [split [string trim [read $stream]] "\n"] {
    if {![regexp {^(slow|fast) ([0-9.]+) ([0-9.]+)$} $line -> corner shortest longest]} {
        error "eco_fix_top.tcl: cannot read the partition tree line '$line'"
    }
    set tree($corner) [list $shortest $longest]
}
close $stream
foreach corner $corners {
    if {![info exists tree($corner)]} { error "eco_fix_top.tcl: no partition tree at $corner" }
    puts [format "eco_fix_top.tcl: partition clock tree at %s, %.3f to %.3f ns" $corner {*}$tree($corner)]
}

# Arrival of a rising clock at a pin, {corner ns}.
proc rise_arrival {pin} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk]} { return {} }
    return [dict map {corner seconds} [dict get $times clk] { expr {$seconds * 1e9} }]
}

# All sinks, as sink(name) = {corner ns} for top registers and
# partition(name) = {corner {earliest latest}} for the partitions.
proc window_measure {} {
    global sink sink_pin partition partition_pin register_net net_object tree corners
    array unset sink
    array unset partition
    sta::worst_slack_cmd max
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $latencies clk]} { error "eco_fix_top.tcl: no register of clk has a clock arrival" }
    dict for {pin times} [dict get $latencies clk] {
        set name [get_full_name $pin]
        set sink($name) [dict map {corner seconds} $times { expr {$seconds * 1e9} }]
        set sink_pin($name) $pin
        set net [get_nets -of_objects $pin]
        set register_net($name) [get_full_name $net]
        set net_object([get_full_name $net]) $net
    }
    foreach name [array names partition_pin] {
        partition_update $name
    }
}

proc partition_update {name} {
    global partition partition_pin tree corners
    sta::worst_slack_cmd max
    set times [rise_arrival $partition_pin($name)]
    foreach corner $corners {
        set at [dict get $times $corner]
        dict set partition($name) $corner [list [expr {$at + [lindex $tree($corner) 0]}] \
                                                [expr {$at + [lindex $tree($corner) 1]}]]
    }
}

# Sinks whose arrival changed, measured again.
proc window_update {names} {
    global sink sink_pin
    sta::worst_slack_cmd max
    foreach name $names {
        set sink($name) [rise_arrival $sink_pin($name)]
    }
}

# {earliest name latest name} at a corner.
proc window_ends {corner} {
    global sink partition
    set early 1e9
    set late -1e9
    foreach name [array names sink] {
        set at [dict get $sink($name) $corner]
        if {$at < $early} { set early $at; set early_name $name }
        if {$at > $late} { set late $at; set late_name $name }
    }
    foreach name [array names partition] {
        lassign [dict get $partition($name) $corner] first last
        if {$first < $early} { set early $first; set early_name "$name (partition)" }
        if {$last > $late} { set late $last; set late_name "$name (partition)" }
    }
    return [list $early $early_name $late $late_name]
}

proc window_report {label} {
    global corners partition sink window_early window_late
    foreach corner $corners {
        lassign [window_ends $corner] early early_name late late_name
        puts [format "eco_fix_top.tcl: %s, %s: core-domain window %.3f ns, from %.3f ns at %s to %.3f ns at %s" \
            $label $corner [expr {$late - $early}] $early $early_name $late $late_name]
        if {[info exists window_early($corner)]} {
            set before 0
            set after 0
            foreach name [array names sink] {
                set at [dict get $sink($name) $corner]
                if {$at < $window_early($corner)} { incr before }
                if {$at > $window_late($corner)} { incr after }
            }
            puts "eco_fix_top.tcl:   $before top registers before the window and $after after it"
        }
        foreach name [lsort [array names partition]] {
            puts [format "eco_fix_top.tcl:   %s at %s, %.3f to %.3f ns" $name $corner {*}[dict get $partition($name) $corner]]
        }
    }
}

# A buffer of cell in front of loads, placed at location (um). Returns the
# buffer's instance, found as the new driver of the loads, since
# insert_buffer names a buffer before a single load its own way.
proc buffer_insert {cell net loads location name} {
    insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location $location \
        -buffer_name $name -net_name ${name}_net
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {[[$inst getMaster] getName] ne $cell} {
        error "eco_fix_top.tcl: the loads of $name are driven by [$inst getName], not by a new $cell"
    }
    return $inst
}

# The buffer taken out again, its loads back on its input net.
proc buffer_undo {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set partition_pin([$inst getName]) [get_pins [$inst getName]/clk]
}
if {[array size partition_pin] != 4} {
    error "eco_fix_top.tcl: [array size partition_pin] partitions found, 4 expected"
}
window_measure
window_report "before"

# The window's place. The partitions cannot be clocked earlier, so the
# window ends no earlier than the latest partition register. A partition
# or a group of top registers is cheaply delayed by a buffer in front,
# while a late top register needs its branch driven harder, which the
# placement's density often refuses. At the slow corner, which binds, the
# window's start is therefore the one, up to 0.25 ns after that earliest
# end, that leaves the fewest top registers outside it, each late one
# counted four times. At the fast corner it starts at the earliest sink.
set late_partition(slow) -1e9
set late_partition(fast) -1e9
foreach name [array names partition] {
    foreach corner $corners {
        set late_partition($corner) [expr {max($late_partition($corner), [lindex [dict get $partition($name) $corner] 1])}]
    }
}
set arrivals [lsort -real [lmap name [array names sink] { dict get $sink($name) slow }]]
set best_cost -1
set first_start [expr {$late_partition(slow) - $window_width}]
for {set step 0} {$step <= 50} {incr step} {
    set start [expr {$first_start + 0.005 * $step}]
    set early 0
    set late 0
    foreach at $arrivals {
        if {$at < $start} { incr early }
        if {$at > $start + $window_width} { incr late }
    }
    set cost [expr {$early + 4 * $late}]
    if {$best_cost < 0 || $cost < $best_cost} {
        set best_cost $cost
        set best_early $early
        set best_late $late
        set window_early(slow) $start
    }
}
set window_late(slow) [expr {$window_early(slow) + $window_width}]
lassign [window_ends fast] window_early(fast)
set window_late(fast) [expr {max($window_early(fast) + $window_width, $late_partition(fast))}]
foreach corner $corners {
    puts [format "eco_fix_top.tcl: %s window %.3f to %.3f ns" $corner $window_early($corner) $window_late($corner)]
}
puts "eco_fix_top.tcl: $best_early top registers before the slow window and $best_late after it"

proc inside_late {times} {
    global window_late corners
    foreach corner $corners {
        if {[dict get $times $corner] > $window_late($corner)} { return 0 }
    }
    return 1
}

# Early partitions: buffers in front of the root gate's clock input, one at
# a time, while the partition's first register is before the window and
# its last stays inside it.
set clock_moves 0
set delay_cell sg13g2_buf_2
foreach name [lsort [array names partition]] {
    set gate_pin [get_pins -of_objects [get_nets -of_objects $partition_pin($name)] -filter "direction == output"]
    set gate [get_cells -of_objects $gate_pin]
    if {![string match *lgcp* [get_property $gate ref_name]]} {
        error "eco_fix_top.tcl: $name/clk is driven by [get_full_name $gate_pin], not by its root clock gate"
    }
    set gate_clock [get_pins [get_full_name $gate]/CLK]
    for {set step 0} {$step < 6} {incr step} {
        lassign [dict get $partition($name) slow] first
        if {$first >= $window_early(slow)} break
        set was $partition($name)
        lassign [[sta::sta_to_db_inst $gate] getLocation] x y
        set buffer [buffer_insert $delay_cell [get_nets -of_objects $gate_clock] [list $gate_clock] \
            [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] eco_window_$clock_moves]
        partition_update $name
        set fits 1
        foreach corner $corners {
            if {[lindex [dict get $partition($name) $corner] 1] > $window_late($corner)} { set fits 0 }
        }
        if {!$fits} {
            buffer_undo $buffer
            partition_update $name
            puts "eco_fix_top.tcl: $name not delayed further, its last register would leave the window"
            break
        }
        puts [format "eco_fix_top.tcl: %s delayed by %s before %s, first register %.3f to %.3f ns at slow" \
            $name [$buffer getName] [get_full_name $gate] [lindex [dict get $was slow] 0] [lindex [dict get $partition($name) slow] 0]]
        incr clock_moves
    }
}

# Late top registers: the buffers above them one size stronger, from
# their own clock net's driver up their branch, one buffer a net at each
# attempt and each buffer once a pass. Most are late by a long wire ahead
# of a buffer beside them, which its driver, not the buffer itself, must
# drive harder. The walk passes clock gates: run T26's 67 late registers
# of u_cmd's view_words banks had their leaf buffers made sg13g2_buf_16
# and stayed late, since the delay lay above their gates (in trial T27's
# tree, such gates hang on one sg13g2_buf_8 that drives seven gates over
# up to 400 um and costs 0.24 ns). Buffers on a partition's branch stay,
# since the partitions were placed in the window above.
set partition_branch [dict create]
foreach name [array names partition_pin] {
    set db_net [sta::sta_to_db_net [get_nets -of_objects $partition_pin($name)]]
    for {set level 0} {$level < 200} {incr level} {
        set driver [$db_net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} break
        set inst [$driver getInst]
        dict set partition_branch [$inst getName] 1
        set input [$inst findITerm [expr {[string match *lgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL" || $input eq ""} break
        set db_net [$input getNet]
        if {$db_net eq "NULL" || $db_net eq ""} break
    }
}
puts "eco_fix_top.tcl: [dict size $partition_branch] cells on the partitions' clock branches"
set stronger_buffer {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set upsized {}
set clock_sized [dict create]
for {set attempt 0} {$attempt < 4} {incr attempt} {
    set late_nets [dict create]
    foreach name [array names sink] {
        if {![inside_late $sink($name)]} { dict lappend late_nets $register_net($name) $name }
    }
    puts "eco_fix_top.tcl: [dict size $late_nets] clock nets with registers after the window"
    set changed 0
    set left_late {}
    dict for {net names} $late_nets {
        set db_net [sta::sta_to_db_net $net_object($net)]
        set target ""
        for {set level 0} {$level < 8} {incr level} {
            set driver [$db_net getFirstOutput]
            if {$driver eq "NULL" || $driver eq ""} break
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[dict exists $partition_branch [$inst getName]]} break
            if {[string match *lgcp* $master]} {
                set db_net [[$inst findITerm CLK] getNet]
                if {$db_net eq "NULL"} break
                continue
            }
            if {![string match sg13g2_buf_* $master]} break
            if {[dict exists $stronger_buffer $master] && [$inst getName] ni $upsized} {
                set target $inst
                break
            }
            set db_net [[$inst findITerm A] getNet]
            if {$db_net eq "NULL"} break
        }
        if {$target eq ""} {
            lappend left_late "[llength $names] on $net"
            continue
        }
        set master [[$target getMaster] getName]
        $target swapMaster [[ord::get_db] findMaster [dict get $stronger_buffer $master]]
        lappend upsized [$target getName]
        dict set clock_sized [$target getName] [list $master {*}[$target getLocation]]
        puts "eco_fix_top.tcl: [$target getName] made [dict get $stronger_buffer $master] for [llength $names] late registers on $net"
        incr changed
        incr clock_moves
    }
    if {$changed == 0} break
    window_measure
}
foreach item $left_late {
    puts "eco_fix_top.tcl: late registers left as they are: $item"
}

# Late gated groups: run T26's last repair stage left 67 registers of
# u_cmd's view_words banks after the window in both of its passes, behind
# the clock gates u_cmd/_0954_ and _0956_, whose delay lies above the
# buffers that the step before makes stronger. As clock_balance_top.tcl
# does after the tree, such a gate's clock input is moved to a net higher
# up its own branch: the one whose arrival brings every register behind
# the gate inside the window at both corners with the smallest shift,
# within reach of the gate and under the fanout limit. A gate above a
# partition stays. The move is kept only where the window at each corner
# is no wider after it; buffers left without a load are then removed. The
# net that takes the gate is routed again.
set gate_reach_um 150
set gate_fanout_limit 8
set moved_gate_nets {}

# The clock gates above a clock net, nearest first, through buffers and
# delay cells.
proc gates_above {db_net} {
    global gates_of_net
    set key [$db_net getName]
    if {[info exists gates_of_net($key)]} { return $gates_of_net($key) }
    set gates {}
    set net $db_net
    for {set level 0} {$level < 80} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *lgcp* $master]} {
            lappend gates [$inst getName]
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
        if {$net eq "NULL" || $net eq ""} break
    }
    set gates_of_net($key) $gates
    return $gates
}

proc gate_sinks {net} {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr sinks }
    }
    return $sinks
}

# Buffers left with no load, removed up the branch.
proc gate_prune {net} {
    set removed 0
    while {$net ne "NULL" && $net ne "" && [$net get1stBTerm] eq "NULL" && [gate_sinks $net] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} break
        set above [[$inst findITerm A] getNet]
        # A buffer that this pass made stronger is no longer to be legalized.
        dict unset ::clock_sized [$inst getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $above
    }
    return $removed
}

proc window_widths {} {
    global corners
    set widths {}
    foreach corner $corners {
        lassign [window_ends $corner] early early_name late late_name
        lappend widths [expr {$late - $early}]
    }
    return $widths
}

array unset gates_of_net
set held_gates {}
foreach name [array names partition_pin] {
    lappend held_gates {*}[gates_above [sta::sta_to_db_net [get_nets -of_objects $partition_pin($name)]]]
}
array unset gate_members
foreach name [array names sink] {
    foreach gate [gates_above [sta::sta_to_db_net $net_object($register_net($name))]] {
        lappend gate_members($gate) $name
    }
}
set late_gates {}
foreach name [array names sink] {
    if {[inside_late $sink($name)]} continue
    set gates [gates_above [sta::sta_to_db_net $net_object($register_net($name))]]
    if {$gates ne "" && [lindex $gates 0] ni $held_gates} { lappend late_gates [lindex $gates 0] }
}
set late_gates [lsort -unique $late_gates]
puts "eco_fix_top.tcl: [llength $late_gates] clock gates with registers after the window"
set reach [expr {$gate_reach_um * $dbu}]
foreach gate $late_gates {
    set members $gate_members($gate)
    # The shift that puts every member inside the window, from low to high
    # at each corner.
    set fits 1
    foreach corner $corners {
        set first 1e9
        set last -1e9
        foreach name $members {
            set at [dict get $sink($name) $corner]
            set first [expr {min($first, $at)}]
            set last [expr {max($last, $at)}]
        }
        set low($corner) [expr {$window_early($corner) - $first}]
        set high($corner) [expr {$window_late($corner) - $last}]
        if {$low($corner) > $high($corner)} { set fits 0 }
    }
    if {!$fits} {
        puts [format "eco_fix_top.tcl: %s (%d registers) spreads wider than the window, left as it is" $gate [llength $members]]
        continue
    }
    set inst [$block findInst $gate]
    set clock_iterm [$inst findITerm CLK]
    set net [$clock_iterm getNet]
    set now [rise_arrival [get_pins $gate/CLK]]
    lassign [$inst getLocation] x y
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} continue
    # A net is within reach when its driver lies no more than the reach
    # farther from the gate than the farthest driver on the way up: the
    # gate's input often comes over a long wire from the end of the tree
    # builder's delay chain through a buffer beside the gate (trial T27
    # after the tree: u_cmd/_2133_, 385 um from the chain).
    lassign [[$driver getInst] getLocation] dx dy
    set farthest [expr {abs($dx - $x) + abs($dy - $y)}]
    # Where every net between the gate and the candidate feeds nothing
    # else, the buffers on the way are removed and the candidate loses one
    # sink as it takes the gate (clock_balance_top.tcl, same rule).
    set exclusive [expr {[gate_sinks $net] == 1}]
    set best ""
    set best_shift 1e9
    for {set depth 0} {$depth < 40} {incr depth} {
        if {$driver eq "NULL" || $driver eq ""} break
        set buffer [$driver getInst]
        set master [[$buffer getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} break
        set candidate [[$buffer findITerm A] getNet]
        if {$candidate eq "NULL" || [$candidate get1stBTerm] ne "NULL"} break
        set above [$candidate getFirstOutput]
        if {$above eq "NULL" || $above eq ""} break
        set upper [$above getInst]
        set upper_master [[$upper getMaster] getName]
        if {![string match sg13g2_buf_* $upper_master] && ![string match sg13g2_dlygate* $upper_master]} break
        lassign [$upper getLocation] ux uy
        set distance [expr {abs($ux - $x) + abs($uy - $y)}]
        set limit [expr {$farthest + $reach}]
        set farthest [expr {max($farthest, $distance)}]
        set sinks [gate_sinks $candidate]
        set room [expr {$exclusive ? $sinks <= $gate_fanout_limit : $sinks < $gate_fanout_limit}]
        set exclusive [expr {$exclusive && $sinks == 1}]
        set times [rise_arrival [get_pins [$upper getName]/X]]
        set inside 1
        foreach corner $corners {
            set shift($corner) [expr {[dict get $times $corner] - [dict get $now $corner]}]
            if {$shift($corner) < $low($corner) || $shift($corner) > $high($corner)} { set inside 0 }
        }
        if {$inside && $distance <= $limit && $room
                && abs($shift(slow)) < abs($best_shift)} {
            set best $candidate
            set best_shift $shift(slow)
        }
        set driver $above
    }
    if {$best eq ""} {
        puts [format "eco_fix_top.tcl: %s (%d registers): no net up its branch brings them inside the window" \
            $gate [llength $members]]
        continue
    }
    set widths [window_widths]
    $clock_iterm disconnect
    $clock_iterm connect $best
    window_measure
    set worse 0
    foreach was $widths width [window_widths] {
        if {$width > $was + 0.001} { set worse 1 }
    }
    if {$worse} {
        $clock_iterm disconnect
        $clock_iterm connect $net
        window_measure
        puts [format "eco_fix_top.tcl: %s (%d registers) not moved to %s, the window would widen" \
            $gate [llength $members] [$best getName]]
        continue
    }
    set removed [gate_prune $net]
    lappend moved_gate_nets $best
    incr clock_moves
    puts [format "eco_fix_top.tcl: %s (%d registers) clock input moved to %s (%+.3f ns at slow), %d buffers removed" \
        $gate [llength $members] [$best getName] $best_shift $removed]
}
if {[llength $moved_gate_nets]} {
    window_measure
}

# Early top registers: a buffer in front of them on their clock net, kept
# where they stay inside the window's late end at both corners.
set early_nets [dict create]
foreach name [array names sink] {
    if {[dict get $sink($name) slow] < $window_early(slow)} { dict lappend early_nets $register_net($name) $name }
}
puts "eco_fix_top.tcl: [dict size $early_nets] clock nets with registers before the window"
dict for {net names} $early_nets {
    set loads [lmap name $names { set sink_pin($name) }]
    set x 0
    set y 0
    foreach pin $loads {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    set count [llength $names]
    set location [list [expr {$x / double($count) / $dbu}] [expr {$y / double($count) / $dbu}]]
    set added 0
    for {set step 0} {$step < 3} {incr step} {
        set buffer [buffer_insert $delay_cell [get_nets -of_objects [lindex $loads 0]] $loads $location \
            eco_window_$clock_moves]
        window_update $names
        set fits 1
        set still_early 0
        foreach name $names {
            if {![inside_late $sink($name)]} { set fits 0 }
            if {[dict get $sink($name) slow] < $window_early(slow)} { set still_early 1 }
        }
        if {!$fits} {
            buffer_undo $buffer
            window_update $names
            break
        }
        incr added
        incr clock_moves
        if {!$still_early} break
    }
    if {$added} {
        puts "eco_fix_top.tcl: $count early registers on $net delayed by $added buffers"
    }
}
window_measure

# The clock changes are legalized on their own, every other cell locked.
# A buffer made stronger that found no room within 10 um goes back to its
# size and place, since legalization carried such buffers away from the
# registers beside them on a trial from T24's rounds, and their new wires
# added up to 1.2 ns.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $clock_sized $name] || ![info exists before($name)]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
set reach [expr {10 * $dbu}]
set reverted 0
dict for {name was} $clock_sized {
    set inst [$block findInst $name]
    lassign $was master x y
    lassign [$inst getLocation] now_x now_y
    if {abs($now_x - $x) + abs($now_y - $y) <= $reach} continue
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setOrient [eco_changes_orient_of $name]
    $inst setLocation $x $y
    puts [format "eco_fix_top.tcl: %s back to %s, legalization moved it %.1f um" $name $master \
        [expr {(abs($now_x - $x) + abs($now_y - $y)) / double($dbu)}]]
    incr reverted
}
if {$reverted} {
    foreach name [dict keys $clock_sized] {
        set inst [$block findInst $name]
        lassign [dict get $clock_sized $name] master
        if {[[$inst getMaster] getName] eq $master} { $inst setPlacementStatus LOCKED; lappend locked $inst }
    }
    detailed_placement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "eco_fix_top.tcl: [expr {[dict size $clock_sized] - $reverted}] clock buffers kept stronger, $reverted put back"

window_measure
window_report "after the clock moves"
fix_slack "after the clock moves"
report_checks -path_delay max -group_path_count 5 -format end

# The next stronger master of a cell, or "" where the library has none.
proc stronger_master {master} {
    if {![regexp {^(.*)_(\d+)$} $master -> base strength]} {
        return ""
    }
    set best ""
    set best_strength 0
    foreach cell [get_lib_cells -quiet */${base}_*] {
        set name [get_name $cell]
        if {![regexp "^[string map {. \\.} $base]_(\\d+)\$" $name -> size]} continue
        if {$size > $strength && ($best eq "" || $size < $best_strength)} {
            set best $name
            set best_strength $size
        }
    }
    return $best
}

# A buffer beside the driver of net takes all of the net's loads.
set isolated 0
proc isolate {net reason} {
    global isolated dbu
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_fix_$isolated -net_name eco_fix_net_$isolated
    puts "eco_fix_top.tcl: [get_full_name $driver] isolated by eco_fix_$isolated ($reason)"
    incr isolated
}

# ------------------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------------------

# The slow stages of every path are listed first, since a later
# find_timing_paths frees the paths of an earlier one, and changed after.
set done {}
set stages {}
set paths [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100 -endpoint_path_count 1]
puts "eco_fix_top.tcl: [llength $paths] endpoints within $setup_margin ns of setup"
foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set input_arrival ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
            set input_arrival $arrival
            continue
        }
        if {$input_arrival eq ""} continue
        set delay [expr {$arrival - $input_arrival}]
        set input_arrival $arrival
        if {$delay < $slow_stage} continue
        lappend stages [list [get_cells -of_objects $pin] [get_nets -of_objects $pin] $delay $endpoint]
    }
}
foreach stage $stages {
    lassign $stage inst net delay endpoint
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {$name in $done} continue
    # Registers, clock gates and the clock tree keep their cells.
    if {[string match sg13g2_sdf* $master] || [string match sg13g2_slgcp* $master]} continue
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    set stronger [stronger_master $master]
    if {$stronger ne ""} {
        replace_cell $inst $stronger
        puts [format "eco_fix_top.tcl: %s %s made %s (stage %.3f ns on the path to %s)" $name $master $stronger $delay $endpoint]
    } elseif {![string match sg13g2_buf_* $master]} {
        isolate $net [format "%s, stage %.3f ns on the path to %s, no stronger size" $master $delay $endpoint]
    } else {
        continue
    }
    lappend done $name
}


# The rounds' sizing and pin swaps on what the clock moves and the stage
# rule left short, with the margin of the rounds' first repair. The
# resizer's other moves build trees from global routes and stopped the
# top's rounds (ECO_MOVES_vsc_top in flow/flow.mk).
repair_timing -setup -setup_margin $setup_margin -sequence sizeup,swap -verbose
fix_slack "after setup repair"

# ------------------------------------------------------------------------------
# Useful skew inside the window
# ------------------------------------------------------------------------------

set endpoints {}
foreach path [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 200 -endpoint_path_count 1] {
    lappend endpoints [get_property $path endpoint]
}
set skewed 0
foreach pin $endpoints {
    if {[get_property $pin lib_pin_name] ne "D"} continue
    set inst [get_cells -of_objects $pin]
    if {![string match sg13g2_sdfrbpq_* [get_property $inst ref_name]]} continue
    set launch [find_timing_paths -from [get_pins -of_objects $inst -filter "direction == output"] -path_delay max]
    if {[llength $launch] == 0 || [get_property [lindex $launch 0] slack] < 1.0} continue
    set clock_pin [get_pins [get_full_name $inst]/CLK]
    set name [get_full_name $clock_pin]
    if {![info exists sink($name)]} continue
    lassign [[sta::sta_to_db_inst $inst] getLocation] x y
    set buffer [buffer_insert sg13g2_dlygate4sd1_1 [get_nets -of_objects $clock_pin] [list $clock_pin] \
        [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] eco_window_skew_$skewed]
    window_update [list $name]
    if {![inside_late $sink($name)]} {
        buffer_undo $buffer
        window_update [list $name]
        puts "eco_fix_top.tcl: $name short of setup, but a later clock would leave the window"
        continue
    }
    puts [format "eco_fix_top.tcl: %s clocked later by %s, %.3f ns at slow" $name [$buffer getName] [dict get $sink($name) slow]]
    incr skewed
    incr clock_moves
}
window_measure
window_report "after useful skew"

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------

lassign [fix_slack "before hold repair"] setup hold
if {$hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -verbose
    fix_slack "after hold repair"
}

# ------------------------------------------------------------------------------
# Capacitance
# ------------------------------------------------------------------------------
# The design limit of this session only holds every pin to 95% of the
# default; the violators among single-strength cells are isolated. Clock
# nets are the tree's and stay as they are.

set_max_capacitance [expr {$cap_default * $cap_share}] [current_design]
set listing [file join $::env(REPORTS_DIR) eco_fix_capacitance.rpt]
report_check_types -max_capacitance -violators > $listing
set stream [open $listing]
set report [read $stream]
close $stream
set near 0
foreach line [split $report "\n"] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> name cap]} {
        error "eco_fix_top.tcl: cannot read the capacitance line '$line'"
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set inst [get_cells -of_objects $pin]
    if {![string match *_1 [get_property $inst ref_name]]} continue
    set net [get_nets -of_objects $pin]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    if {[get_full_name $inst] in $done} continue
    lappend done [get_full_name $inst]
    isolate $net "$cap pF, over [expr {$cap_default * $cap_share}] pF"
    incr near
}
puts "eco_fix_top.tcl: $near single-strength drivers over [expr {$cap_default * $cap_share}] pF"

# ------------------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------------------
# Run T26's final report found 36 pins over their slew limit after the last
# pass's reroute, and this stage had repaired capacitance only. Every pin
# over 95% of the slow Liberty's limit (2.5074 ns) is mended at its
# net's driver, as the rounds do: a buffer driver is made one size
# stronger, any other driver is isolated. Clock nets stay as they are.
set slew_default 2.5074
set slew_share   0.95
set_max_transition [expr {$slew_default * $slew_share}] [current_design]
set listing [file join $::env(REPORTS_DIR) eco_fix_slew.rpt]
report_check_types -max_slew -violators > $listing
set stream [open $listing]
set report [read $stream]
close $stream
set slow_nets 0
set expected [sta::max_slew_violation_count]
set read_lines 0
foreach line [split $report "\n"] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> name slew]} {
        error "eco_fix_top.tcl: cannot read the slew line '$line'"
    }
    incr read_lines
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [$driver is_top_level_port]} continue
    set inst [get_cells -of_objects $driver]
    if {[get_full_name $inst] in $done} continue
    lappend done [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {[string match sg13g2_buf_* $master] && [stronger_master $master] ne ""} {
        replace_cell $inst [stronger_master $master]
        puts "eco_fix_top.tcl: [get_full_name $inst] $master made [stronger_master $master] ($slew ns at $name)"
    } else {
        isolate $net "$slew ns at $name, over [expr {$slew_default * $slew_share}] ns"
    }
    incr slow_nets
}
if {$expected > 0 && $read_lines == 0} {
    error "eco_fix_top.tcl: OpenSTA counts $expected slew violations, and none was read"
}
puts "eco_fix_top.tcl: $slow_nets drivers mended for slew over [expr {$slew_default * $slew_share}] ns"

# ------------------------------------------------------------------------------
# Placement and routing of the changed cells
# ------------------------------------------------------------------------------

puts "eco_fix_top.tcl: $clock_moves clock changes, [llength $done] data drivers changed, $isolated buffers inserted"
# Only the changed cells are legalized, every other one locked
# (eco_changes.tcl).
eco_legalize_changed before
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
# The nets that took a clock gate's input.
foreach net $moved_gate_nets {
    dict set touched [$net getName] $net
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco_fix_top.tcl: [dict size $touched] nets to reroute"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/5_fix_drc.rpt -verbose 1
set round 0
# The repair's own global route of the diode nets may end congested where
# the reroute above did, and detailed routing then stops on the guides
# (DRT-0352) unless the repair allows it as the reroute does.
while {[check_antennas] && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas -allow_congestion
    detailed_route -output_drc $::env(REPORTS_DIR)/5_fix_drc.rpt -verbose 1
    incr round
}
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/eco_fix_antennas.log

# The final stage extracts the database afresh; this reading keeps the
# extracted values of unchanged nets and times the rerouted ones without
# wire.
fix_slack "repaired (rerouted nets without wire)"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# Both supply nets checked as the final report's analysis does (eco_top.tcl).
foreach net {VDD VSS} {
    check_power_grid -net $net
}
