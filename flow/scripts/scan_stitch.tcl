# ==============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ==============================================================================

# SCAN_CHAINS lists each chain as index:clock. The registers of one clock are
# split evenly over that clock's chains in a row-by-row serpentine, so that
# each chain runs between neighbours. Chains never mix clocks, and
# falling-edge registers lead their chain so that every stage shifts by
# exactly one position a cycle.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band  [expr {round(20.0 * $dbu)}]

proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan_stitch.tcl: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# ------------------------------------------------------------------------------
# Chains by clock
# ------------------------------------------------------------------------------

set chains {}
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] index clock
    dict lappend chains $clock $index
}

set stitched 0
dict for {clock indices} $chains {
    set ordered {}
    foreach edge {-fall_clock -rise_clock} {
        set flops {}
        foreach cell [all_registers -cells $edge $clock] {
            if {![string match sg13g2_sdf* [get_property $cell ref_name]]} continue
            set inst [sta::sta_to_db_inst $cell]
            lassign [$inst getLocation] x y
            set row [expr {$y / $band}]
            set key [expr {$row % 2 ? -$x : $x}]
            lappend flops [list $row $key $inst]
        }
        foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {
            lappend ordered [lindex $flop 2]
        }
    }

    set count [llength $indices]
    set total [llength $ordered]
    for {set chain 0} {$chain < $count} {incr chain} {
        set index [lindex $indices $chain]
        set first [expr {$chain * $total / $count}]
        set last  [expr {($chain + 1) * $total / $count - 1}]

        # A chain must not end on a synchronizer's first stage (stage1 in
        # vsc_sync and vsc_reset_sync), because scan_out would then carry a
        # possibly metastable value.
        set members [lrange $ordered $first $last]
        set tail [lindex $members end]
        if {[string match *stage1* [$tail getName]]} {
            foreach candidate [lreverse $members] {
                if {![string match *stage1* [$candidate getName]]} {
                    set position [lsearch -exact $members $candidate]
                    set members [concat [lreplace $members $position $position] [list $candidate]]
                    break
                }
            }
        }

        set previous [port_net $block "scan_in\[$index\]"]
        foreach inst $members {
            set input [$inst findITerm SCD]
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
            $input connect $previous
            set previous [[$inst findITerm Q] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                [$inst findITerm Q] connect $previous
            }
        }

        # scan_out is tied low in the RTL until now
        set port [$block findBTerm "scan_out\[$index\]"]
        set tie  [$port getNet]
        $port disconnect
        $port connect $previous
        if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
            set driver [[lindex [$tie getITerms] 0] getInst]
            if {[[$driver getMaster] getName] eq "sg13g2_tielo"} {
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $tie
            }
        }
        puts "scan_stitch.tcl: chain $index on $clock, [expr {$last - $first + 1}] registers"
        incr stitched [expr {$last - $first + 1}]
    }
}
puts "scan_stitch.tcl: $stitched registers stitched"
