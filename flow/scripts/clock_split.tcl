# ==============================================================================
# clock_split.tcl : clock buffers held to the Liberty fanout limit
# ==============================================================================
# Sourced by eco.tcl on the routed partition and by post_cts_top.tcl after
# the top's tree is built. Returns the nets that it changed.

# A clock buffer drives at most clock_fanout_limit sinks (the Liberty
# fanout limit). CTS left one root buffer of a gated clock with 16 sinks in
# run R4, so such a buffer is copied and its sinks shared out by position.
proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend sinks $iterm
            }
        }
        if {$driver eq "" || [llength $sinks] <= $limit} continue
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {![string match sg13g2_buf_* [$master getName]]} {
            puts "clock_split.tcl: clock net [$net getName] has [llength $sinks] sinks behind [$master getName], not split"
            continue
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input $iterm }
        }
        set source [$input getNet]
        set ordered [lsort -command {apply {{a b} {
            expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
        }}} $sinks]
        set groups [expr {([llength $ordered] + $limit - 1) / $limit}]
        set size [expr {([llength $ordered] + $groups - 1) / $groups}]
        for {set group 1} {$group < $groups} {incr group} {
            set members [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            set name "[$inst getName]_split$group"
            set copy [odb::dbInst_create $block $master $name]
            set copy_net [odb::dbNet_create $block "[$net getName]_split$group"]
            $copy_net setSigType CLOCK
            foreach iterm [$copy getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $source
                } elseif {[$iterm isOutputSignal]} {
                    $iterm connect $copy_net
                }
            }
            set sum_x 0
            set sum_y 0
            foreach iterm $members {
                lassign [[$iterm getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
                $iterm disconnect
                $iterm connect $copy_net
            }
            $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
            $copy setPlacementStatus PLACED
            lappend nets $source $copy_net
        }
        lappend nets $net
        puts "clock_split.tcl: clock net [$net getName] of [llength $sinks] sinks split into $groups"
    }
    return $nets
}
