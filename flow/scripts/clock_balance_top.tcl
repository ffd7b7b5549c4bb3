# ==============================================================================
# clock_balance_top.tcl : gated clock groups balanced after the tree
# ==============================================================================
# Sourced by post_cts_top.tcl. The tree builder balances each gated clock
# net on its own and then the nets against each other from its own delay
# estimate. In run T19 the registers behind one clock gate arrived within
# about 0.02 ns of each other, but the groups' means spread from 3.48 ns
# (u_fetch's read-data registers) to 4.54 ns (u_cmd and u_drain) at the slow
# corner in the sign-off's timing, against a mean of 4.06 ns over all the
# registers of clk: the port registers missed the sign-off's 0.5 ns about
# the mean (0.602 ns) and the flat core-domain skew was 1.098 ns against
# 0.70 ns. The placement estimate after the tree showed the same spread
# (3.91 to 4.87 ns of group means).
#
# Groups are the registers behind each clock gate. The first pass moves the
# gates that have further gates below them, by the mean of every register
# in their subtree; two more passes move the gates with registers alone. A
# group earlier than the target (the mean of all the clock's registers
# before the first pass) by more than the tolerance gets a chain of buffers
# in front of its gate's clock input, one for each step of delay. A later
# group has its gate's clock input moved to a net higher up its own branch
# (the tree builder's delay chains), the one whose arrival comes nearest to
# the target, within reach of the gate's present driver and under the
# fanout limit. Buffers left without a load are removed. Every pass
# measures again from the placement estimate at the slow corner.
#
# A partition joins the group of the gate above its clock pin, at the pin's
# arrival plus the partition's own latency, so that its root gate is moved
# with the top's groups; the partitions do not count in the target.
#
# Returns the number of gate moves.

proc clock_balance_is_gate {inst} {
    return [string match *lgcp* [[$inst getMaster] getName]]
}

# The gate nearest above a clock net and the port that the net comes from,
# as {gate port}; gate is "" when none lies between the net and the port.
proc clock_balance_source {net} {
    global clock_balance_source_of
    set key [$net getName]
    if {[info exists clock_balance_source_of($key)]} { return $clock_balance_source_of($key) }
    set result [list "" ""]
    set bterm [$net get1stBTerm]
    if {$bterm ne "NULL" && $bterm ne ""} {
        set result [list "" [$bterm getName]]
    } else {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && $driver ne ""} {
            set inst [$driver getInst]
            set input [$inst findITerm [expr {[clock_balance_is_gate $inst] ? "CLK" : "A"}]]
            if {$input ne "NULL" && $input ne "" && [$input getNet] ne "NULL"} {
                set above [clock_balance_source [$input getNet]]
                if {[clock_balance_is_gate $inst]} {
                    set result [list [$inst getName] [lindex $above 1]]
                } else {
                    set result $above
                }
            }
        }
    }
    set clock_balance_source_of($key) $result
    return $result
}

proc clock_balance_arrival {inst pin} {
    set sta_pin [get_pins -quiet "[$inst getName]/$pin"]
    if {$sta_pin eq ""} { error "clock_balance_top.tcl: no timing pin [$inst getName]/$pin" }
    return [get_property $sta_pin arrival_max_rise]
}

# Registers of the clock port by their nearest gate, with their arrivals.
# Fills the arrays group_sum and group_count, keyed by gate ("" for none),
# and returns {mean count leaves}: leaves are the gates with registers and
# no gate below them.
proc clock_balance_measure {port sums counts {subtree_sums ""} {subtree_counts ""}} {
    upvar $sums group_sum
    upvar $counts group_count
    global clock_balance_source_of
    array unset clock_balance_source_of
    array unset group_sum
    array unset group_count
    array set gate_parent {}
    set block [ord::get_db_block]
    set total 0.0
    set count 0
    set parents {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[clock_balance_is_gate $inst]} {
            set input [$inst findITerm CLK]
            if {[$input getNet] ne "NULL"} {
                set above [clock_balance_source [$input getNet]]
                if {[lindex $above 1] eq $port} {
                    set gate_parent([$inst getName]) [lindex $above 0]
                    if {[lindex $above 0] ne ""} { lappend parents [lindex $above 0] }
                }
            }
            continue
        }
        if {![$master isSequential] || [$master isBlock]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || $clock eq "" || [$clock getNet] eq "NULL"} continue
        lassign [clock_balance_source [$clock getNet]] gate source
        if {$source ne $port} continue
        set arrival [clock_balance_arrival $inst CLK]
        set total [expr {$total + $arrival}]
        incr count
        if {![info exists group_sum($gate)]} {
            set group_sum($gate) 0.0
            set group_count($gate) 0
        }
        set group_sum($gate) [expr {$group_sum($gate) + $arrival}]
        incr group_count($gate)
    }
    if {$count == 0} { error "clock_balance_top.tcl: no register of $port found" }

    # Partitions join the group of the gate above their clock pin, at the
    # pin's arrival plus their own latency, but not the target's mean.
    global clock_balance_partition_latency
    if {[info exists clock_balance_partition_latency] && $clock_balance_partition_latency ne ""} {
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set clock [$inst findITerm clk]
            if {$clock eq "NULL" || $clock eq "" || [$clock getNet] eq "NULL"} continue
            lassign [clock_balance_source [$clock getNet]] gate source
            if {$source ne $port || $gate eq ""} continue
            set arrival [expr {[clock_balance_arrival $inst clk] + $clock_balance_partition_latency}]
            if {![info exists group_sum($gate)]} {
                set group_sum($gate) 0.0
                set group_count($gate) 0
            }
            set group_sum($gate) [expr {$group_sum($gate) + $arrival}]
            incr group_count($gate)
        }
    }
    # Each gate's whole subtree, nested gates included.
    if {$subtree_sums ne ""} {
        upvar $subtree_sums tree_sum
        upvar $subtree_counts tree_count
        array unset tree_sum
        array unset tree_count
        foreach gate [array names group_count] {
            set above $gate
            while {$above ne ""} {
                if {![info exists tree_sum($above)]} {
                    set tree_sum($above) 0.0
                    set tree_count($above) 0
                }
                set tree_sum($above) [expr {$tree_sum($above) + $group_sum($gate)}]
                incr tree_count($above) $group_count($gate)
                set above [expr {[info exists gate_parent($above)] ? $gate_parent($above) : ""}]
            }
        }
    }
    set parents [lsort -unique $parents]
    set leaves {}
    foreach gate [array names group_count] {
        if {$gate ne "" && [lsearch -exact -sorted $parents $gate] < 0} { lappend leaves $gate }
    }
    return [list [expr {$total / $count}] $count $leaves]
}

proc clock_balance_sinks {net} {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr sinks }
    }
    return $sinks
}

# Buffers left with no load, removed up the branch.
proc clock_balance_prune {net} {
    set removed 0
    while {$net ne "NULL" && [$net get1stBTerm] eq "NULL" && [clock_balance_sinks $net] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} break
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
        set above [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $above
    }
    return $removed
}

proc clock_balance_pass {port target tolerance step buffer_name reach_um fanout_limit pass whole} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster $buffer_name]
    if {$buffer_master eq "NULL"} { error "clock_balance_top.tcl: no master $buffer_name" }
    set reach [expr {$reach_um * [$block getDbUnitsPerMicron]}]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    lassign [clock_balance_measure $port group_sum group_count tree_sum tree_count] mean count leaves
    set low 1e9
    set high -1e9
    foreach gate [array names group_count] {
        set m [expr {$group_sum($gate) / $group_count($gate)}]
        if {$m < $low} { set low $m }
        if {$m > $high} { set high $m }
    }
    puts [format "clock_balance_top.tcl: pass %d: %d registers of %s, mean %.3f ns, group means %.3f to %.3f ns, %d leaf gates" \
        $pass $count $port $mean $low $high [llength $leaves]]
    if {$target eq ""} { set target $mean }

    # A whole pass moves the gates above others by the mean of all the
    # registers below them; a leaf pass moves the gates with registers alone.
    set gates {}
    foreach gate [array names tree_count] {
        if {$gate eq ""} continue
        set leaf [expr {[lsearch -exact $leaves $gate] >= 0}]
        if {$whole != $leaf} { lappend gates $gate }
    }
    set changed 0
    set removed 0
    foreach gate [lsort $gates] {
        if {$whole} {
            set m [expr {$tree_sum($gate) / $tree_count($gate)}]
            set members $tree_count($gate)
        } else {
            set m [expr {$group_sum($gate) / $group_count($gate)}]
            set members $group_count($gate)
        }
        set offset [expr {$m - $target}]
        if {abs($offset) <= $tolerance} continue
        set inst [$block findInst $gate]
        set input [$inst findITerm CLK]
        set net [$input getNet]
        lassign [$inst getLocation] x y
        if {$offset < 0} {
            # Early: a chain of buffers in front of the gate.
            set stages [expr {int(round(-$offset / $step))}]
            if {$stages < 1} continue
            set above $net
            $input disconnect
            for {set k 1} {$k <= $stages} {incr k} {
                set name "clkbal_[incr ::clock_balance_serial]"
                set buffer [odb::dbInst_create $block $buffer_master $name]
                [$buffer findITerm A] connect $above
                if {$k < $stages} {
                    set above [odb::dbNet_create $block "${name}_net"]
                    $above setSigType CLOCK
                    [$buffer findITerm X] connect $above
                } else {
                    set below [odb::dbNet_create $block "${name}_net"]
                    $below setSigType CLOCK
                    [$buffer findITerm X] connect $below
                    $input connect $below
                }
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
            }
            puts [format "clock_balance_top.tcl:   %-40s %4d registers at %+.3f ns: %d buffers before the gate" \
                $gate $members $offset $stages]
            incr changed
        } else {
            # Late: the gate's clock input moved up its branch.
            # A net is within reach when its driver lies no more than the
            # reach farther from the gate than the farthest driver on the
            # way up, and has room when the gate keeps it within the fanout
            # limit. Where every net between the gate and the candidate
            # feeds nothing else, the buffers on the way are removed after
            # the move and the candidate loses one sink as it takes the
            # gate. Buffers that an earlier pass put in front of the gate
            # sit beside it: in trial T27's tree, u_cmd/_2133_ (32 registers
            # 0.207 ns late in the last pass that judged it, "no earlier net
            # within reach") hangs behind one, 385 um from the end of the
            # tree builder's delay chain, whose last net has eight sinks.
            set now [clock_balance_arrival $inst CLK]
            lassign [[[$net getFirstOutput] getInst] getLocation] nx ny
            set farthest [expr {abs($nx - $x) + abs($ny - $y)}]
            set exclusive [expr {[clock_balance_sinks $net] == 1}]
            set best ""
            set best_error [expr {abs($offset)}]
            set driver [$net getFirstOutput]
            for {set depth 0} {$depth < 40} {incr depth} {
                if {$driver eq "NULL" || $driver eq ""} break
                set buffer [$driver getInst]
                if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} break
                set candidate [[$buffer findITerm A] getNet]
                if {$candidate eq "NULL" || [$candidate get1stBTerm] ne "NULL"} break
                set above [$candidate getFirstOutput]
                if {$above eq "NULL" || $above eq ""} break
                set upper [$above getInst]
                if {![string match sg13g2_buf_* [[$upper getMaster] getName]]} break
                lassign [$upper getLocation] ux uy
                set distance [expr {abs($ux - $x) + abs($uy - $y)}]
                set limit [expr {$farthest + $reach}]
                set farthest [expr {max($farthest, $distance)}]
                set sinks [clock_balance_sinks $candidate]
                set room [expr {$exclusive ? $sinks <= $fanout_limit : $sinks < $fanout_limit}]
                set exclusive [expr {$exclusive && $sinks == 1}]
                set shift [expr {[clock_balance_arrival $upper X] - $now}]
                set error [expr {abs($offset + $shift)}]
                if {$distance <= $limit && $room && $error < $best_error - 0.01} {
                    set best $candidate
                    set best_error $error
                    set best_shift $shift
                }
                set driver $above
            }
            if {$best eq ""} {
                puts [format "clock_balance_top.tcl:   %-40s %4d registers at %+.3f ns: no earlier net within reach" \
                    $gate $members $offset]
                continue
            }
            $input disconnect
            $input connect $best
            incr removed [clock_balance_prune $net]
            puts [format "clock_balance_top.tcl:   %-40s %4d registers at %+.3f ns: clock input moved to %s (%+.3f ns)" \
                $gate $members $offset [$best getName] $best_shift]
            incr changed
        }
    }
    puts "clock_balance_top.tcl: pass $pass changed $changed gates, removed $removed buffers left without a load"
    return [list $changed $target]
}

proc balance_clock_groups {port tolerance step buffer_name reach_um fanout_limit} {
    set changed 0
    set target ""
    set pass 0
    foreach whole {1 0 0} {
        incr pass
        lassign [clock_balance_pass $port $target $tolerance $step $buffer_name $reach_um $fanout_limit $pass $whole] n target
        incr changed $n
        if {$n} { detailed_placement }
    }
    estimate_parasitics -placement
    lassign [clock_balance_measure $port group_sum group_count] mean count leaves
    set low 1e9
    set high -1e9
    foreach gate [array names group_count] {
        set m [expr {$group_sum($gate) / $group_count($gate)}]
        if {$m < $low} { set low $m }
        if {$m > $high} { set high $m }
    }
    puts [format "clock_balance_top.tcl: after: %d registers of %s, mean %.3f ns against %.3f ns, group means %.3f to %.3f ns" \
        $count $port $mean $target $low $high]
    report_checks -path_delay max -format full_clock_expanded -digits 3
    return $changed
}

# ------------------------------------------------------------------------------
# Registers at the far end of long clock nets
# ------------------------------------------------------------------------------
# In run T19 the clock slew at typical was over 150 ps at 22 register clock
# pins, all on tree nets whose sinks lay far apart: clknet_3_5_0 of
# u_setup/_31866_ (a sg13g2_buf_8 at (2581, 952) um) reached
# u_setup/stage_b_slice[8] 1,100 um away (369 ps), and the net of
# clkbuf_4_0__f_fetch_clk_regs drove a repeater 1,000 um away, which slowed
# the edge at u_fetch/request_valid[0] 81 um from the driver (170 ps). The
# leaf-buffer move in post_cts_top.tcl reaches only nets with registers
# alone.
#
# On each clock net, the registers farther than far_um from the driver are
# gathered into clusters of cluster_um, and each cluster gets a buffer at
# its middle, so that the long wire ends at a buffer input and the register
# sees a sharp edge. Where registers stay near the driver, they are moved
# behind one more buffer at the driver, so that they no longer see the long
# wire's load; the tree's own branches keep their latency. Returns the nets
# changed.
proc clock_far_sinks {far_um cluster_um buffer_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_name]
    if {$master eq "NULL"} { error "clock_balance_top.tcl: no master $buffer_name" }
    set unit [$block getDbUnitsPerMicron]
    set far [expr {$far_um * $unit}]
    set reach [expr {$cluster_um * $unit}]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        if {[$net get1stBTerm] ne "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} continue
        lassign [[$driver getInst] getLocation] dx dy
        set far_registers {}
        set far_others {}
        set near_registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set m [$inst getMaster]
            lassign [$inst getLocation] x y
            set register [expr {[$m isSequential] && ![$m isBlock] && ![string match *lgcp* [$m getName]]}]
            set distance [expr {abs($x - $dx) + abs($y - $dy)}]
            if {$distance > $far} {
                if {$register} { lappend far_registers $iterm } else { lappend far_others $iterm }
            } elseif {$register} {
                incr near_registers
            }
        }
        if {$far_registers eq "" && !($near_registers && $far_others ne "")} continue
        set base [string map {/ _ \\ {} [ _ ] _} [$net getName]]
        # Clusters of far registers, each behind a buffer at its middle.
        set left $far_registers
        set k 0
        set new_sinks {}
        while {[llength $left]} {
            set seed [lindex $left 0]
            lassign [[$seed getInst] getLocation] sx sy
            set members {}
            set rest {}
            foreach iterm $left {
                lassign [[$iterm getInst] getLocation] x y
                if {abs($x - $sx) + abs($y - $sy) <= $reach} { lappend members $iterm } else { lappend rest $iterm }
            }
            set left $rest
            incr k
            set name "clkfar_${base}_$k"
            set buffer [odb::dbInst_create $block $master $name]
            set out [odb::dbNet_create $block "${name}_net"]
            $out setSigType CLOCK
            set sum_x 0
            set sum_y 0
            foreach iterm $members {
                lassign [[$iterm getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
                $iterm disconnect
                $iterm connect $out
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $out
            $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
            $buffer setPlacementStatus PLACED
            lappend new_sinks [$buffer findITerm A]
            lappend nets $out
        }
        # The near registers behind one buffer at the driver, so that they
        # no longer see the long wire's load.
        if {$near_registers} {
            set near [odb::dbInst_create $block $master "clkfar_${base}_near"]
            set out [odb::dbNet_create $block "clkfar_${base}_near_net"]
            $out setSigType CLOCK
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set m [[$iterm getInst] getMaster]
                if {![$m isSequential] || [$m isBlock] || [string match *lgcp* [$m getName]]} continue
                $iterm disconnect
                $iterm connect $out
            }
            [$near findITerm A] connect $net
            [$near findITerm X] connect $out
            $near setLocation $dx $dy
            $near setPlacementStatus PLACED
            lappend nets $out
        }
        lappend nets $net
        puts "clock_balance_top.tcl: clock net [$net getName]: [llength $far_registers] far registers in $k clusters,\
            [llength $far_others] other far sinks[expr {$near_registers ? ", $near_registers near registers behind a buffer at the driver" : ""}]"
    }
    return $nets
}

# ------------------------------------------------------------------------------
# Registers far from the rest of their group
# ------------------------------------------------------------------------------
# Balancing moves whole groups. A few registers still arrived 0.7 to 0.95 ns
# after the mean in the trials from T19's placement: u_fetch/request_valid
# and fill_valid of pipes 1 and 3 sit beside their partitions, 1,600 um from
# the branch of u_fetch's root gate that clocks them, behind two long
# wires. Each cluster of registers later than the mean by more than the
# limit is clocked instead from a net higher up its own branch, over a new
# chain of buffers laid along the way at the given spacing, choosing the
# net whose estimated arrival through the chain comes nearest to the mean.
# Returns the clusters moved.
proc clock_late_registers {port limit step buffer_name spacing_um cluster_um fanout_limit} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_name]
    set unit [$block getDbUnitsPerMicron]
    set spacing [expr {$spacing_um * $unit}]
    set cluster [expr {$cluster_um * $unit}]
    estimate_parasitics -placement
    lassign [clock_balance_measure $port group_sum group_count] mean count leaves

    # Late registers by gate
    array set late {}
    foreach inst [$block getInsts] {
        set m [$inst getMaster]
        if {[clock_balance_is_gate $inst] || ![$m isSequential] || [$m isBlock]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        lassign [clock_balance_source [$clock getNet]] gate source
        if {$source ne $port} continue
        if {[clock_balance_arrival $inst CLK] - $mean > $limit} { lappend late($gate) $clock }
    }

    set moved 0
    foreach gate [lsort [array names late]] {
        set left $late($gate)
        while {[llength $left]} {
            lassign [[[lindex $left 0] getInst] getLocation] sx sy
            set members {}
            set rest {}
            foreach iterm $left {
                lassign [[$iterm getInst] getLocation] x y
                if {abs($x - $sx) + abs($y - $sy) <= $cluster && [llength $members] < $fanout_limit} {
                    lappend members $iterm
                } else {
                    lappend rest $iterm
                }
            }
            set left $rest
            set sum_x 0
            set sum_y 0
            set now 0.0
            foreach iterm $members {
                set inst [$iterm getInst]
                lassign [$inst getLocation] x y
                incr sum_x $x
                incr sum_y $y
                set now [expr {max($now, [clock_balance_arrival $inst CLK])}]
            }
            set cx [expr {$sum_x / [llength $members]}]
            set cy [expr {$sum_y / [llength $members]}]

            # Nets up the branch, each with the arrival that a chain from it
            # would give
            set best ""
            set best_error [expr {$now - $mean}]
            set net [[lindex $members 0] getNet]
            for {set depth 0} {$depth < 40} {incr depth} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || $driver eq ""} break
                set inst [$driver getInst]
                if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
                set net [[$inst findITerm A] getNet]
                if {$net eq "NULL" || [$net get1stBTerm] ne "NULL"} break
                set upper [[$net getFirstOutput] getInst]
                if {![string match sg13g2_buf_* [[$upper getMaster] getName]]} break
                lassign [$upper getLocation] ux uy
                set length [expr {abs($ux - $cx) + abs($uy - $cy)}]
                set stages [expr {$length <= $spacing ? 1 : int(ceil(double($length) / $spacing)) + 1}]
                set arrival [expr {[clock_balance_arrival $upper X] + $stages * $step}]
                set error [expr {abs($arrival - $mean)}]
                if {[clock_balance_sinks $net] < $fanout_limit && $error < $best_error - 0.1} {
                    set best [list $net $ux $uy $stages $arrival]
                    set best_error $error
                }
            }
            if {$best eq ""} {
                puts [format "clock_balance_top.tcl:   %d registers of %s at +%.3f ns: no net up the branch does better" \
                    [llength $members] $gate [expr {$now - $mean}]]
                continue
            }
            lassign $best source ux uy stages arrival
            incr moved
            set name "clklate_[incr ::clock_balance_serial]"
            set length [expr {abs($ux - $cx) + abs($uy - $cy)}]
            for {set k 1} {$k <= $stages} {incr k} {
                # The first buffer sits at the driver, so that the shared net
                # above takes no long wire, and the last one at the cluster.
                # Along x first, then along y.
                set along [expr {$stages == 1 ? double($length) : double($length) * ($k - 1) / ($stages - 1)}]
                set run_x [expr {abs($cx - $ux)}]
                if {$along <= $run_x} {
                    set bx [expr {round($ux + ($cx > $ux ? 1 : -1) * $along)}]
                    set by $uy
                } else {
                    set bx $cx
                    set by [expr {round($uy + ($cy > $uy ? 1 : -1) * ($along - $run_x))}]
                }
                set buffer [odb::dbInst_create $block $master "${name}_$k"]
                set out [odb::dbNet_create $block "${name}_${k}_net"]
                $out setSigType CLOCK
                [$buffer findITerm A] connect $source
                [$buffer findITerm X] connect $out
                $buffer setLocation $bx $by
                $buffer setPlacementStatus PLACED
                set source $out
            }
            set emptied {}
            foreach iterm $members {
                lappend emptied [$iterm getNet]
                $iterm disconnect
                $iterm connect $source
            }
            set removed 0
            foreach net [lsort -unique $emptied] {
                if {[clock_balance_sinks $net] == 0} { incr removed [clock_balance_prune $net] }
            }
            puts [format "clock_balance_top.tcl:   %d registers of %s at +%.3f ns: %d buffers over %d um from %s, estimated %+.3f ns, %d buffers removed" \
                [llength $members] $gate [expr {$now - $mean}] $stages [expr {$length / $unit}] \
                [[[[lindex $best 0] getFirstOutput] getInst] getName] [expr {$arrival - $mean}] $removed]
        }
    }
    return $moved
}
