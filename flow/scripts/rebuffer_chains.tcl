# ==============================================================================
# rebuffer_chains.tcl : removal of rebuffer chains left by timing repair
# ==============================================================================

# With the top's wire values of rc_top.tcl, repair_timing strung up to 45
# rebuffer cells in series on single paths (trial T14: 1,507 rebuffer cells
# at global route, 759 of them fed by another), and those paths then missed
# by up to 2.2 ns. Every rebuffer cell that drives or is driven by another
# one alone is removed, and the paths are repaired again without buffering.
proc remove_rebuffer_chains {} {
    set block [ord::get_db_block]
    set chained {}
    foreach inst [$block getInsts] {
        if {![string match *rebuffer* [$inst getName]]} continue
        set input ""
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
            if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
        }
        if {$input eq "" || $output eq "" || $input eq "NULL" || $output eq "NULL"} continue
        set driver [$input getFirstOutput]
        set fed [expr {$driver ne "NULL" && [string match *rebuffer* [[$driver getInst] getName]]
                       && [llength [$input getITerms]] == 2}]
        set feeds 0
        if {[llength [$output getITerms]] == 2} {
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal] && [string match *rebuffer* [[$iterm getInst] getName]]} { set feeds 1 }
            }
        }
        if {$fed || $feeds} {
            lappend chained [$inst getName]
        }
    }
    if {[llength $chained] > 0} {
        remove_buffers {*}$chained
    }
    puts "rebuffer_chains.tcl: [llength $chained] chained rebuffer cells removed"
    return [llength $chained]
}

# Repair again by resizing, pin swaps, cloning and load splits only
proc repair_without_buffering {} {
    set sequence [expr {[info exists ::env(SETUP_MOVE_SEQUENCE)] ? $::env(SETUP_MOVE_SEQUENCE) : ""}]
    set ::env(SETUP_MOVE_SEQUENCE) unbuffer,sizeup,swap,clone,split
    repair_timing_helper -setup
    if {$sequence eq ""} {
        unset ::env(SETUP_MOVE_SEQUENCE)
    } else {
        set ::env(SETUP_MOVE_SEQUENCE) $sequence
    }
}
