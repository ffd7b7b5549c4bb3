# ==============================================================================
# clock_top.tcl : pipe root gates and their clock trunks
# ==============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# ------------------------------------------------------------------------------
# Root gates
# ------------------------------------------------------------------------------
# Each u_pipeN/clk must be driven by exactly one sg13g2_slgcp_1 and nothing
# else may hang on that net, or the trunk would carry other loads.

set gates  {}
set trunks {}
foreach pipe {u_pipe0 u_pipe1 u_pipe2 u_pipe3} {
    set inst [$block findInst $pipe]
    if {$inst eq "NULL"} {
        error "clock_top.tcl: no instance $pipe"
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "clock_top.tcl: $pipe/clk is not connected"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_slgcp_1"} {
        error "clock_top.tcl: $pipe/clk is not driven by a root clock gate"
    }
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
        error "clock_top.tcl: [$net getName] has loads other than $pipe/clk"
    }
    lappend gates  [$driver getInst]
    lappend trunks $net
}

# A view written before the partition's own tree is built shows the whole
# unbuffered clock net at its clk pin (6.4 pF on a placed partition). The
# root gate cannot drive that, and the tree builder would then delay every
# top register by tens of nanoseconds to match, so such a view is refused.
set pin_limit 0.1
foreach lib_pin [get_lib_pins vsc_pipe/clk] {
    set load [get_property $lib_pin capacitance]
    if {$load > $pin_limit} {
        error "clock_top.tcl: vsc_pipe/clk presents $load pF, above $pin_limit pF; the views come from a partition without its clock tree"
    }
}

# ------------------------------------------------------------------------------
# Gate placement
# ------------------------------------------------------------------------------
# Each gate stands in the spine beside its own partition's clock pin, so the
# trunk is short enough for the gate to drive and the tree builder balances
# the run from the clock root to the gate. A trunk from the die centre was
# about 690 um long with 0.9 ns of slew at slow. The gates go on free sites
# and are set FIRM, because the tree builder may clone a gate whose load
# lies far away and leaves a fixed gate alone.

proc occupied_spans {block x_low x_high y_low y_high} {
    set spans [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] < $x_low || [$box xMin] > $x_high} continue
        if {[$box yMax] < $y_low || [$box yMin] > $y_high} continue
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return $spans
}

proc free_site {row spans x_target width step} {
    set origin [[$row getBBox] xMin]
    set y      [[$row getBBox] yMin]
    set taken  [expr {[dict exists $spans $y] ? [dict get $spans $y] : {}}]
    set first  [expr {$origin + round(double($x_target - $origin) / $step) * $step}]
    for {set k 0} {$k < 400} {incr k} {
        foreach x [list [expr {$first + $k * $step}] [expr {$first - $k * $step}]] {
            if {$x < [[$row getBBox] xMin] || $x + $width > [[$row getBBox] xMax]} continue
            set low  [expr {$x - $step}]
            set high [expr {$x + $width + $step}]
            set clear 1
            foreach span $taken {
                if {[lindex $span 0] < $high && [lindex $span 1] > $low} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                return $x
            }
        }
    }
    return ""
}

set window [expr {60 * $dbu}]
set inset  [expr {20 * $dbu}]

puts "clock_top.tcl: root gates"
puts [format "  %-8s %-44s %10s %10s %10s" pipe gate x_um y_um trunk_um]
foreach pipe {u_pipe0 u_pipe1 u_pipe2 u_pipe3} gate $gates net $trunks {
    set width [[$gate getMaster] getWidth]
    lassign [[[$block findInst $pipe] findITerm clk] getAvgXY] found pin_x pin_y

    if {$pin_x < $centre_x} {
        set x_target [expr {$pin_x + $inset}]
    } else {
        set x_target [expr {$pin_x - $inset - $width}]
    }
    set spans [occupied_spans $block [expr {$x_target - $window}] [expr {$x_target + $window}] \
                                     [expr {$pin_y - $window}] [expr {$pin_y + $window}]]

    # nearest free site in the rows around the pin
    set best ""
    foreach row [$block getRows] {
        set y [[$row getBBox] yMin]
        if {abs($y - $pin_y) > $window} continue
        set step [[$row getSite] getWidth]
        set x    [free_site $row $spans $x_target $width $step]
        if {$x eq ""} continue
        set cost [expr {abs($x - $x_target) + abs($y - $pin_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $row $x $y]
        }
    }
    if {$best eq ""} {
        error "clock_top.tcl: no free site beside $pipe/clk"
    }
    lassign $best cost best_row x y

    $gate setOrient     [$best_row getOrient]
    $gate setLocation   $x $y
    $gate setPlacementStatus FIRM

    lassign [[$gate findITerm GCLK] getAvgXY] found out_x out_y
    set length [expr {(abs($out_x - $pin_x) + abs($out_y - $pin_y)) / double($dbu)}]
    puts [format "  %-8s %-44s %10.2f %10.2f %10.1f" $pipe [$gate getName] \
              [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $length]
}

# ------------------------------------------------------------------------------
# Trunk rule
# ------------------------------------------------------------------------------
# Double width and double spacing on every layer that a clock may use,
# assigned to the four gate outputs only. The clock layer range was set at
# the floorplan and is read back from the block. Layers outside it keep
# their default width and spacing, given explicitly because create_ndr
# leaves their spacing at zero.
set lowest  [$block getMinLayerForClock]
set highest [$block getMaxLayerForClock]
set factors {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set level [$layer getRoutingLevel]
    lappend factors [$layer getName] [expr {$level >= $lowest && $level <= $highest ? "*2" : "*1"}]
}
create_ndr -name clock_trunk -width $factors -spacing $factors

foreach net $trunks {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

set rule [$block findNonDefaultRule clock_trunk]
foreach layer [$tech getLayers] {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL" || [$layer getType] ne "ROUTING"} continue
    puts [format "clock_top.tcl: clock_trunk %-9s width %.2f spacing %.2f" [$layer getName] \
              [expr {[$layer_rule getWidth] / double($dbu)}] [expr {[$layer_rule getSpacing] / double($dbu)}]]
}

# ------------------------------------------------------------------------------
# The tree builder's own rule
# ------------------------------------------------------------------------------
# The tree builder gives its root nets a non-default rule of its own
# (CTS_NDR_0, double spacing). In run T17 those nets ran through the middle
# of the spine, where the root gates and their delay buffers stand: after
# the tenth detailed-routing iteration the clock root from the port (78
# markers), the delay chains (delaynet_*) and the roots of u_cmd's gated
# trees held most of the 364 Metal2 spacing and short markers, and the
# count stopped falling near 255. Only the four trunks above keep a rule.
set_cts_config -apply_ndr none
