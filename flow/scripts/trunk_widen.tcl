# ==============================================================================
# trunk_widen.tcl : root clock trunks widened to their rule at the ends
# ==============================================================================

# The detailed router draws a net with a non-default rule at default width
# within three track pitches of an instance pin, and no setting turns that
# off, so every trunk narrows near u_pipeN/clk and its root gate. Such a
# path is encoded again with the trunk's rule, which widens it about its
# centre line, wherever the wider metal keeps the rule's spacing to every
# other net. The rest are listed and left as routed.

set database [file join $::env(RESULTS_DIR) 5_route.odb]
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc micron {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

proc gap {first second} {
    lassign $first  ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    set dx [expr {max($ax0 - $bx1, $bx0 - $ax1, 0)}]
    set dy [expr {max($ay0 - $by1, $by0 - $ay1, 0)}]
    return [expr {hypot($dx, $dy)}]
}

proc overlaps {box area} {
    lassign $box  x0 y0 x1 y1
    lassign $area a0 b0 a1 b1
    return [expr {$x0 <= $a1 && $a0 <= $x1 && $y0 <= $b1 && $b0 <= $y1}]
}

# ------------------------------------------------------------------------------
# Trunks
# ------------------------------------------------------------------------------

set trunks {}
foreach pipe {u_pipe0 u_pipe1 u_pipe2 u_pipe3} {
    set inst [$block findInst $pipe]
    if {$inst eq "NULL" || [$inst findITerm clk] eq "NULL"} {
        error "trunk_widen.tcl: no instance $pipe with a clk pin"
    }
    set net [[$inst findITerm clk] getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "trunk_widen.tcl: $pipe/clk has no routed net"
    }
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        error "trunk_widen.tcl: [$net getName] carries no non-default rule"
    }
    lappend trunks $pipe $net $rule
}

# ------------------------------------------------------------------------------
# Wire decoding
# ------------------------------------------------------------------------------
# One list entry per path: layer, wire type, layer rule or NULL, and its
# items. A rule opcode that the encoder repeats along a long path is dropped,
# because the encoder writes it again.

proc decode_wire {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    set path {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH} {
            if {$path ne ""} {
                lappend paths $path
            }
            set path [list [$decoder getLayer] [$decoder getWireType] NULL {}]
        } elseif {$op == $odb::dbWireDecoder_RULE} {
            if {[lindex $path 2] eq "NULL" && [llength [lindex $path 3]] == 0} {
                lset path 2 [$decoder getRule]
            }
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            lset path 3 end+1 [list point {*}[$decoder getPoint]]
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            lset path 3 end+1 [list point {*}[$decoder getPoint_ext]]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            lset path 3 end+1 [list tech_via [$decoder getTechVia]]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            lset path 3 end+1 [list via [$decoder getVia]]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            # getRect takes references that the Tcl binding cannot pass, so
            # the patch offsets are read from the opcode data it points at.
            set index [$decoder getJunctionId]
            set offsets {}
            for {set k 0} {$k < 4} {incr k} {
                lappend offsets [$wire getData [expr {$index + $k}]]
            }
            lset path 3 end+1 [list rect {*}$offsets]
        } elseif {$op == $odb::dbWireDecoder_ITERM} {
            lset path 3 end+1 [list iterm [$decoder getITerm]]
        } elseif {$op == $odb::dbWireDecoder_BTERM} {
            lset path 3 end+1 [list bterm [$decoder getBTerm]]
        } else {
            error "trunk_widen.tcl: [[$wire getNet] getName] holds a branch (opcode $op) that this step does not encode"
        }
    }
    if {$path ne ""} {
        lappend paths $path
    }
    return $paths
}

# segment boxes at a given half width
proc path_boxes {path half_width} {
    set boxes {}
    set previous {}
    foreach item [lindex $path 3] {
        if {[lindex $item 0] ne "point"} continue
        lassign $item kind x y extension
        if {$extension eq ""} {
            set extension $half_width
        }
        if {$previous ne ""} {
            lassign $previous px py pe
            if {$px == $x && $py == $y} {
                set previous [list $x $y $extension]
                continue
            }
            if {$py == $y} {
                set low  [expr {$px < $x ? $px - $pe : $x - $extension}]
                set high [expr {$px < $x ? $x + $extension : $px + $pe}]
                lappend boxes [list $low [expr {$y - $half_width}] $high [expr {$y + $half_width}]]
            } else {
                set low  [expr {$py < $y ? $py - $pe : $y - $extension}]
                set high [expr {$py < $y ? $y + $extension : $py + $pe}]
                lappend boxes [list [expr {$x - $half_width}] $low [expr {$x + $half_width}] $high]
            }
        }
        set previous [list $x $y $extension]
    }
    return $boxes
}

# ------------------------------------------------------------------------------
# Narrow paths
# ------------------------------------------------------------------------------
# A path without a rule on a layer where the trunk's rule is wider than the
# layer's default width. Paths that hold only a via keep their shapes.

set candidates {}
set trunk_paths [dict create]
set reach [expr {5 * $dbu}]
set area {}
foreach {pipe net rule} $trunks {
    set paths [decode_wire [$net getWire]]
    set index 0
    foreach path $paths {
        lassign $path layer type layer_rule items
        set wide [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL" && $wide ne "NULL" && [$wide getWidth] > [$layer getWidth]} {
            set boxes [path_boxes $path [expr {[$wide getWidth] / 2}]]
            if {[llength $boxes] > 0} {
                lappend candidates [list $pipe $net $index $layer $wide $boxes \
                                        [path_boxes $path [expr {[$layer getWidth] / 2}]]]
                foreach box $boxes {
                    lassign $box x0 y0 x1 y1
                    if {$area eq ""} {
                        set area $box
                    }
                    lassign $area a0 b0 a1 b1
                    set area [list [expr {min($a0, $x0)}] [expr {min($b0, $y0)}] \
                                   [expr {max($a1, $x1)}] [expr {max($b1, $y1)}]]
                }
            }
        }
        incr index
    }
    dict set trunk_paths $pipe $paths
}
puts "trunk_widen.tcl: [llength $candidates] paths of the trunks are drawn narrower than their rule"

# ------------------------------------------------------------------------------
# Other nets near the narrow paths
# ------------------------------------------------------------------------------
# Routed wires with their vias and patches, supply wires and vias, instance
# pins and block ports. A cell with an obstruction above Metal1 counts with
# its whole outline, and so does a partition on every routing layer above
# Metal1: in run T19 the widened last segment at u_pipe3/clk reached 0.24 um
# into the partition's abstract, which sign-off's routing check read as a
# short on Metal3. A segment that ends on the partition's pin therefore
# keeps the width that the router gave it.

set neighbours [dict create]
proc neighbour {layer box owner} {
    global neighbours area
    if {[overlaps $box $area]} {
        dict lappend neighbours [$layer getName] [list $box $owner]
    }
}

proc via_boxes {via x y owner} {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        neighbour $layer [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                               [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]] $owner
    }
}

if {$area ne ""} {
    lassign $area a0 b0 a1 b1
    set area [list [expr {$a0 - $reach}] [expr {$b0 - $reach}] [expr {$a1 + $reach}] [expr {$b1 + $reach}]]
    set detour [expr {100 * $dbu}]

    foreach net [$block getNets] {
        set name [$net getName]
        foreach special [$net getSWires] {
            foreach box [$special getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$box getTechVia]
                    }
                    lassign [$box getViaXY] x y
                    if {![overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $area]} continue
                    via_boxes $via $x $y $name
                } else {
                    neighbour [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $name
                }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set bounds [$net getTermBBox]
        if {![overlaps [list [expr {[$bounds xMin] - $detour}] [expr {[$bounds yMin] - $detour}] \
                             [expr {[$bounds xMax] + $detour}] [expr {[$bounds yMax] + $detour}]] $area]} continue

        set iterator [odb::dbWirePathItr]
        $iterator begin $wire
        set path  [odb::dbWirePath]
        set shape [odb::dbWirePathShape]
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $shape]} {
                set box [$shape cget -shape]
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getVia]
                    }
                    set bounds [$via getBBox]
                    via_boxes $via [expr {[$box xMin] - [$bounds xMin]}] [expr {[$box yMin] - [$bounds yMin]}] $name
                } else {
                    neighbour [$shape cget -layer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $name
                }
            }
        }

        # patches
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint] x y
            } elseif {$op == $odb::dbWireDecoder_RECT} {
                set index [$decoder getJunctionId]
                set offsets {}
                for {set k 0} {$k < 4} {incr k} {
                    lappend offsets [$wire getData [expr {$index + $k}]]
                }
                lassign $offsets dx0 dy0 dx1 dy1
                neighbour [$decoder getLayer] [list [expr {$x + $dx0}] [expr {$y + $dy0}] \
                                                    [expr {$x + $dx1}] [expr {$y + $dy1}]] $name
            }
        }
    }

    foreach inst [$block getInsts] {
        set bounds [$inst getBBox]
        if {![overlaps [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]] $area]} continue
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            set owner [expr {$net eq "NULL" ? "[$inst getName]/[[$pin getMTerm] getName]" : [$net getName]}]
            foreach geometry [$pin getGeometries] {
                lassign $geometry layer box
                neighbour $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $owner
            }
        }
        if {[[$inst getMaster] isBlock]} {
            foreach layer [[[ord::get_db] getTech] getLayers] {
                if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} continue
                neighbour $layer [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]] "[$inst getName] outline"
            }
            continue
        }
        foreach obstruction [[$inst getMaster] getObstructions] {
            set layer [$obstruction getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} continue
            neighbour $layer [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]] "[$inst getName] obstruction"
        }
    }

    foreach port [$block getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                neighbour [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [[$port getNet] getName]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Spacing of each widened path
# ------------------------------------------------------------------------------

set widen [dict create]
puts [format "  %-8s %-7s %-20s %-20s %6s %8s %8s  %s" trunk layer from_um to_um width required measured result]
foreach candidate $candidates {
    lassign $candidate pipe net index layer wide boxes narrow
    set spacing [$wide getSpacing]
    set nearest ""
    set least ""
    foreach box $boxes {
        if {![dict exists $neighbours [$layer getName]]} break
        foreach entry [dict get $neighbours [$layer getName]] {
            lassign $entry other owner
            if {$owner eq [$net getName]} continue
            set distance [gap $box $other]
            if {$least eq "" || $distance < $least} {
                set least   $distance
                set nearest $owner
            }
        }
    }
    set fits [expr {$least eq "" || $least >= $spacing}]
    if {$fits} {
        dict set widen $pipe $index 1
    }
    set measured -
    if {$least ne ""} {
        set measured [micron $least]
    }
    foreach box $boxes old $narrow {
        lassign $box x0 y0 x1 y1
        lassign $old  n0 m0 n1 m1
        if {$fits} {
            set result widened
        } else {
            set result "kept at [micron [expr {min($n1 - $n0, $m1 - $m0)}]], $measured to $nearest"
        }
        puts [format "  %-8s %-7s %-20s %-20s %6s %8s %8s  %s" $pipe [$layer getName] \
                  "[micron $x0] [micron $y0]" "[micron $x1] [micron $y1]" \
                  [micron [$wide getWidth]] [micron $spacing] $measured $result]
    }
}

# ------------------------------------------------------------------------------
# Encoding
# ------------------------------------------------------------------------------

set widened 0
foreach {pipe net rule} $trunks {
    set encoder [odb::dbWireEncoder]
    $encoder begin [$net getWire]
    set index 0
    foreach path [dict get $trunk_paths $pipe] {
        lassign $path layer type layer_rule items
        if {[dict exists $widen $pipe $index]} {
            set layer_rule [$rule getLayerRule $layer]
            incr widened
        }
        if {$layer_rule eq "NULL"} {
            $encoder newPath $layer $type
        } else {
            $encoder newPath $layer $type $layer_rule
        }
        foreach item $items {
            set arguments [lrange $item 1 end]
            switch [lindex $item 0] {
                point    { $encoder addPoint {*}$arguments }
                tech_via { $encoder addTechVia {*}$arguments }
                via      { $encoder addVia {*}$arguments }
                rect     { $encoder addRect {*}$arguments }
                iterm    { $encoder addITerm {*}$arguments }
                bterm    { $encoder addBTerm {*}$arguments }
            }
        }
        incr index
    }
    $encoder end
}
set kept [expr {[llength $candidates] - $widened}]
puts "trunk_widen.tcl: $widened paths widened to the trunk rule, $kept kept as routed"

write_db $database
