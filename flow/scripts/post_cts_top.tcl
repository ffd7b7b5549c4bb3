# ==============================================================================
# post_cts_top.tcl : the top's tree held to the fanout limit, then the
# common port budgets and repair of post_cts.tcl
# ==============================================================================

# The tree builder left twelve root buffers of gated clocks in u_fetch,
# u_drain and u_setup driving 10 to 32 registers (run T11's sign-off: fanout
# 32 against 8, and a clock slew of 405 ps against 150 ps at the typical
# corner at u_fetch/read_data). Each is copied and its sinks are shared out
# by position before timing repair, so that routing and repair see the
# final tree.
source [file join [file dirname [info script]] clock_split.tcl]
set ::post_cts_split [split_clock_fanout 8]
puts "post_cts_top.tcl: [llength $::post_cts_split] clock nets made or changed by the split"

# Leaf buffers next to their registers. Run T13 left clkbuf_2_0_0__0828_ at
# the branch point of its gated tree, 420 um from its six TAP-status
# registers, and their clock slew was 343 ps against 150 ps at the typical
# corner. A leaf buffer farther than 60 um from the middle of its registers
# is moved there, so that the long wire is driven before it.
set moved 0
set block [ord::get_db_block]
set reach [expr {60 * [$block getDbUnitsPerMicron]}]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            lappend sinks [$iterm getInst]
        }
    }
    if {$driver eq "" || $sinks eq ""} continue
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    set registers_only 1
    foreach sink $sinks {
        if {![[$sink getMaster] isSequential]} { set registers_only 0 }
    }
    if {!$registers_only} continue
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        lassign [$sink getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $sinks]}]
    set y [expr {$sum_y / [llength $sinks]}]
    lassign [$driver getLocation] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) <= $reach} continue
    $driver setLocation $x $y
    incr moved
}
puts "post_cts_top.tcl: $moved leaf clock buffers moved to their registers"
detailed_placement

# Registers at the far end of long clock nets get a buffer beside them, and
# the gated groups are brought to the mean arrival of the clock's registers
# (clock_balance_top.tcl, from run T19's clock slew and port-register skew).
# Far is 200 um: T19's pins over the slew limit lay 330 um and more from
# their drivers, or on a net with a branch of 1,000 um. The step, 0.13 ns,
# is what one sg13g2_buf_4 added in the trials at the slow corner. A gate's
# clock input may move to a driver up to 400 um farther away than its
# present one: at 250 um the gates of u_cmd that the tree had placed 300 um
# from its delay chains stayed 0.35 to 0.40 ns late.
source [file join [file dirname [info script]] clock_balance_top.tcl]
set ::post_cts_far [clock_far_sinks 200 80 sg13g2_buf_4]
puts "post_cts_top.tcl: [llength $::post_cts_far] clock nets made or changed for far registers"
detailed_placement

# The partitions' registers sat 1.965 ns behind their clk pins at slow in
# T19's flat timing, and the placement estimate reads the top's tree about
# 7% slower than the extraction (4.353 against 4.060 ns of mean arrival in
# T19), so the partitions' latency is given as 2.11 ns in the estimate's
# terms. Registers still 0.3 ns late after balancing are clocked from
# higher up their branch, and the groups are balanced again after each
# such move (trial I from T19's placement: the top's registers within 4.23
# to 4.75 ns, the partition pins within 0.01 ns of each other).
set ::clock_balance_partition_latency 2.11
balance_clock_groups clk 0.08 0.13 sg13g2_buf_4 400 8
for {set again 0} {$again < 2} {incr again} {
    if {[clock_late_registers clk 0.30 0.13 sg13g2_buf_8 250 150 8] == 0} break
    detailed_placement
    balance_clock_groups clk 0.08 0.13 sg13g2_buf_4 400 8
}

# Inferred clock gates with little enable slack get a copy at each leaf of
# their tree (clock_gate_push.tcl). The slack is read on the built tree with
# the SDC as the repair below reads it.
if {[info exists ::env(CLOCK_GATE_PUSH_SLACK)] && $::env(CLOCK_GATE_PUSH_SLACK) ne ""} {
    source [file join [file dirname [info script]] clock_gate_push.tcl]
    set ::clock_tree_built 1
    source $::env(LEVEL_SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    report_worst_slack -max -digits 3
    if {[push_clock_gates $::env(CLOCK_GATE_PUSH_SLACK)] > 0} {
        global_connect
        detailed_placement
    }
}

source [file join [file dirname [info script]] post_cts.tcl]

# Rebuffer chains
source [file join [file dirname [info script]] rebuffer_chains.tcl]
if {[remove_rebuffer_chains] > 0} {
    estimate_parasitics -placement
    repair_without_buffering
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
}

# Nets behind test_mode
# The SDC holds test_mode at 0 by case analysis, and repair_design leaves
# the nets that it holds constant alone. In run T19's global route the
# sg13g2_inv_1 on test_mode drove 21 reset-bypass and clock-gate pins with
# 5.4 ns of slew against 2.51 ns, and the gates behind it up to 3.5 ns; the
# sign-off's shift mode switches those nets, and its electrical check reads
# slew and capacitance on them in every mode. The case analysis is lifted
# for one repair of slew, capacitance and fanout, then the SDC is read
# again.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design_helper
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
