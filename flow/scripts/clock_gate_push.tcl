# ==============================================================================
# clock_gate_push.tcl : clock gates with little enable slack copied down to
# the leaves of their tree
# ==============================================================================
# Sourced by post_cts_top.tcl once the top's tree is built.
#
# The tree builder matches the top's registers to the partition registers
# behind the root gates, and puts the delay for that below each clock gate
# that synthesis infers, as levels of its subtree. In trial runs from run
# T17's placement the inferred gates of u_cmd were clocked 1.0 to 1.9 ns
# before their registers, and their enables, which launch at register
# latency, were the worst setup endpoints of the top (-1.00 ns after the
# tree's repair, -3.54 ns at T17's global route).
#
# For every inferred gate whose enable slack is under the limit, each leaf
# buffer of its subtree gets its own copy of the gate in front of it, with
# the same enable and test pins, and the gate itself becomes a buffer. The
# gated registers and their clocking condition are unchanged; the enable is
# then checked at the leaf, a gate and a buffer ahead of the registers,
# rather than one to six levels higher. Gates behind which anything but
# buffers and registers hangs are left alone, as are the root gates.

proc clock_gate_leaves {net} {
    # Leaf buffers below net (buffers whose loads are all registers), or
    # "" when anything else hangs in the subtree.
    set leaves {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set buffers {}
    set registers 0
    foreach iterm $loads {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match sg13g2_buf_* [$master getName]]} {
            lappend buffers $inst
        } elseif {[$master isSequential] && ![string match *gcp* [$master getName]] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            incr registers
        } else {
            return ""
        }
    }
    if {$buffers eq ""} {
        return ""
    }
    if {$registers > 0} {
        # a buffer level that also drives registers directly: not a leaf level
        return ""
    }
    foreach buffer $buffers {
        set out [$buffer findITerm X]
        set below [$out getNet]
        set sub_buffers 0
        set sub_other 0
        foreach iterm [$below getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match sg13g2_buf_* [$master getName]]} {
                incr sub_buffers
            } elseif {![$master isSequential] || [string match *gcp* [$master getName]]} {
                incr sub_other
            }
        }
        if {$sub_other > 0} {
            return ""
        }
        if {$sub_buffers == 0} {
            lappend leaves $buffer
        } else {
            set deeper [clock_gate_leaves $below]
            if {$deeper eq ""} {
                return ""
            }
            lappend leaves {*}$deeper
        }
    }
    return $leaves
}

proc push_clock_gates {limit} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
    if {$buffer_master eq "NULL"} {
        error "clock_gate_push.tcl: no sg13g2_buf_8"
    }

    # Gates to push, with their enable slack before the change
    set chosen {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match sg13g2_*lgcp_* [$master getName]]} continue
        if {[string match u_clkrst.* [$inst getName]]} continue
        set pin [get_pins -quiet "[$inst getName]/GATE"]
        if {$pin eq ""} {
            error "clock_gate_push.tcl: no GATE pin on [$inst getName]"
        }
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack > $limit} continue
        lappend chosen [list $inst $slack]
    }

    set pushed 0
    set copies 0
    set skipped 0
    foreach item $chosen {
        lassign $item gate slack
        set name   [$gate getName]
        set master [$gate getMaster]
        set clk    [[$gate findITerm CLK] getNet]
        set gclk   [[$gate findITerm GCLK] getNet]
        # every pin but the clock pins (GATE, and SCE where the cell has it)
        set others {}
        foreach iterm [$gate getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin in {CLK GCLK} || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                error "clock_gate_push.tcl: $name/$pin is not connected"
            }
            lappend others $pin [$iterm getNet]
        }
        if {$clk eq "NULL" || $gclk eq "NULL" || ![dict exists $others GATE]} {
            error "clock_gate_push.tcl: $name is not fully connected"
        }
        set leaves [clock_gate_leaves $gclk]
        if {$leaves eq ""} {
            incr skipped
            continue
        }

        # one copy of the gate in front of each leaf buffer
        set k 0
        foreach leaf $leaves {
            incr k
            set input [$leaf findITerm A]
            set above [$input getNet]
            set copy [odb::dbInst_create $block $master "${name}_leaf$k"]
            set net  [odb::dbNet_create $block "${name}_leaf${k}_gclk"]
            $net setSigType CLOCK
            [$copy findITerm CLK]  connect $above
            [$copy findITerm GCLK] connect $net
            dict for {pin pin_net} $others {
                [$copy findITerm $pin] connect $pin_net
            }
            $input disconnect
            $input connect $net
            lassign [$leaf getLocation] x y
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            incr copies
        }

        # the gate itself becomes a buffer in the same place
        lassign [$gate getLocation] x y
        set buffer [odb::dbInst_create $block $buffer_master "${name}_pushed"]
        foreach iterm [$gate getITerms] { $iterm disconnect }
        [$buffer findITerm A] connect $clk
        [$buffer findITerm X] connect $gclk
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        odb::dbInst_destroy $gate
        incr pushed
        puts [format "clock_gate_push.tcl: %-28s enable slack %7.3f ns, %3d leaf copies" $name $slack $k]
    }
    puts "clock_gate_push.tcl: $pushed gates pushed to $copies leaf copies, $skipped left (subtree holds other than buffers and registers), limit $limit ns"
    return $pushed
}
