# ==============================================================================
# trunk_guard.tcl : partition clock trunks joined after each reroute
# ==============================================================================

# A repair round's reroute left u_pipe3's trunk open in runs T21 and T22,
# 17.6 um of Metal3 short of the partition pin, and the router counted no
# violation. Every net from a root gate to u_pipeN/clk is therefore traced
# through its drawn shapes after each round. An open net is routed again
# once, and one still open stops the stage.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_1_grt.sdc

set block [ord::get_db_block]
set step  [expr {[info exists ::env(GUARD_STEP)] ? $::env(GUARD_STEP) : "route"}]

# ------------------------------------------------------------------------------
# Shapes and joins
# ------------------------------------------------------------------------------

proc touching {first second} {
    lassign $first  ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# Each routed shape as its layers and box. A via joins its two metals.
proc net_pieces {net} {
    set pieces {}
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
            set box [$shape cget -shape]
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape cget -layer] getName]]
            }
            lappend pieces [list $layers $rect]
        }
    }
    return $pieces
}

proc find_root {index} {
    upvar owner owner
    while {$owner($index) != $index} {
        set owner($index) $owner($owner($index))
        set index $owner($index)
    }
    return $index
}

# Pins of the net that its shapes do not join to the driver.
proc loose_pins {net} {
    set pieces [net_pieces $net]
    set pins {}
    set driver ""
    foreach pin [$net getITerms] {
        set first [llength $pieces]
        foreach geometry [$pin getGeometries] {
            lassign $geometry layer box
            lappend pieces [list [list [$layer getName]] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
        if {[llength $pieces] == $first} continue
        lappend pins [list $pin $first]
        if {[$pin isOutputSignal]} {
            set driver $first
        }
    }
    set count [llength $pieces]
    for {set i 0} {$i < $count} {incr i} {
        set owner($i) $i
    }
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $pieces $i] layers_i box_i
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $pieces $j] layers_j box_j
            set shared 0
            foreach layer $layers_i {
                if {$layer in $layers_j} {
                    set shared 1
                    break
                }
            }
            if {$shared && [touching $box_i $box_j]} {
                set owner([find_root $i]) [find_root $j]
            }
        }
    }
    set loose {}
    foreach entry $pins {
        lassign $entry pin index
        if {$driver eq "" || [find_root $index] != [find_root $driver]} {
            lappend loose $pin
        }
    }
    return $loose
}

# ------------------------------------------------------------------------------
# Trunk nets
# ------------------------------------------------------------------------------
# From each partition's clk pin back through single-input repeaters to the
# root gate in u_clkrst.

proc trunk_nets {} {
    global block
    set nets {}
    foreach pipe {u_pipe0 u_pipe1 u_pipe2 u_pipe3} {
        set inst [$block findInst $pipe]
        if {$inst eq "NULL" || [$inst findITerm clk] eq "NULL"} {
            error "trunk_guard.tcl: no instance $pipe with a clk pin"
        }
        set net [[$inst findITerm clk] getNet]
        while {$net ne "NULL"} {
            lappend nets $pipe $net
            set driver ""
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} {
                    set driver [$pin getInst]
                }
            }
            if {$driver eq "" || [string match u_clkrst* [$driver getName]]} break
            set inputs {}
            foreach pin [$driver getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                    lappend inputs $pin
                }
            }
            if {[llength $inputs] != 1} {
                error "trunk_guard.tcl: $pipe/clk is driven by [$driver getName], not a repeater or root gate"
            }
            set net [[lindex $inputs 0] getNet]
        }
    }
    return $nets
}

proc open_nets {} {
    set open {}
    foreach {pipe net} [trunk_nets] {
        if {[$net getWire] eq "NULL"} {
            puts "trunk_guard.tcl: $pipe trunk net [$net getName] has no wire"
            lappend open $net
            continue
        }
        set loose [loose_pins $net]
        if {[llength $loose] > 0} {
            set names {}
            foreach pin $loose {
                lappend names "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
            }
            puts "trunk_guard.tcl: $pipe trunk net [$net getName] is open, not joined to [join $names {, }]"
            lappend open $net
        } else {
            puts "trunk_guard.tcl: $pipe trunk net [$net getName] joined"
        }
    }
    return $open
}

# ------------------------------------------------------------------------------
# Check, and one reroute of open trunks
# ------------------------------------------------------------------------------

set open [open_nets]
if {[llength $open] == 0} {
    puts "trunk_guard.tcl: after $step every trunk is joined"
    exit 0
}

# GUARD_REPAIR=0 checks alone, to show the check failing on a cut trunk.
if {[info exists ::env(GUARD_REPAIR)] && !$::env(GUARD_REPAIR)} {
    error "trunk_guard.tcl: after $step [llength $open] trunk nets are open"
}

puts "trunk_guard.tcl: after $step [llength $open] trunk nets are open and are routed again"
remove_fillers
global_route -start_incremental
foreach net $open {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/5_guard_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

set open [open_nets]
if {[llength $open] > 0} {
    error "trunk_guard.tcl: after $step and a reroute [llength $open] trunk nets are still open"
}
puts "trunk_guard.tcl: after $step and a reroute every trunk is joined"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
