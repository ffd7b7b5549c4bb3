# ==============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ==============================================================================

# Run as: LEVEL=vsc_pipe CONFIG=flow/vsc_pipe/config.mk DATABASE=placed.odb
#         openroad -no_init -exit flow/check_floorplan.tcl
# ROUTED_DATABASE names a routed database whose utilization is reported.
# STAGE=final judges a final database by the same rules, except that its
# utilization is only reported, since it is judged at placement.
# Every failed rule prints FAIL and the run exits 1. A missing input or a
# line of the configuration that cannot be read is a failure too.

set failures 0

# Misses listed in signoff/pending under a key of this script are printed as
# open and do not fail the run; the listing must name the figure.
set pending_keys {}
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] "\n"] {
        set key [lindex [split [string trim $line]] 0]
        if {$key ne "" && [string first : $key] < 0} {
            lappend pending_keys $key
        }
    }
    close $handle
}

proc fail {message {key ""}} {
    global failures pending_keys
    if {$key ne "" && $key in $pending_keys} {
        puts "OPEN $message (signoff/pending: $key)"
        return
    }
    puts "FAIL $message"
    incr failures
}

proc pass {message} {
    puts "pass $message"
}

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

source [file join [file dirname [info script]] scripts core_utilization.tcl]

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# The top's clk chains set the shift length (Specification 10.1). Its chain
# limit leaves room for a few more registers than the 12,016 of run T23, so
# that a small RTL change does not fail the check, and keeps a load of the
# longest chain under 56 us at 25 MHz.
set targets {
    vsc_pipe {
        utilization  {0.50 0.56}
        aspect       {1.40 1.60}
        keepout      40.0
        max_layer    Metal4
        supply_layer TopMetal1
        strap_share  0.15
        chains       {0 1 2 3 4 5}
        chain_limit  1250
    }
    vsc_top {
        utilization  {}
        aspect       {}
        keepout      0.0
        max_layer    Metal5
        supply_layer TopMetal2
        strap_share  {}
        chains       {24 25 26 27 28 29 30 31 32 33 34}
        chain_limit  1400
        channel      40.0
    }
}

foreach name {LEVEL CONFIG DATABASE} {
    if {![info exists ::env($name)]} {
        puts "FAIL $name is not set"
        exit 1
    }
}
set level $::env(LEVEL)
if {![dict exists $targets $level]} {
    puts "FAIL no targets for level $level"
    exit 1
}
set target [dict get $targets $level]

set stage placed
if {[info exists ::env(STAGE)] && $::env(STAGE) ne ""} {
    set stage $::env(STAGE)
}
if {$stage ni {placed final}} {
    puts "FAIL STAGE is '$stage', expected placed or final"
    exit 1
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------
# Only assignments, comments, continuation lines and includes of a file
# beside the configuration ($(LEVEL_DIR)/name) may appear. An included
# file is read in place; one that is missing is a failure.

set settings {}

proc read_config {path} {
    global settings
    if {![file readable $path]} {
        puts "FAIL $path cannot be opened"
        exit 1
    }
    set handle [open $path]
    set lines [split [read $handle] "\n"]
    close $handle
    set continued ""
    set number 0
    foreach line $lines {
        incr number
        set text [string trim $line]
        if {$continued ne ""} {
            dict append settings $continued " [string trimright $text \\]"
            if {![string match {*\\} $text]} {
                set continued ""
            }
            continue
        }
        if {$text eq "" || [string index $text 0] eq "#"} continue
        if {[regexp {^-?include\s+\$\(LEVEL_DIR\)/([A-Za-z0-9_.]+)$} $text -> name]} {
            read_config [file join [file dirname $::env(CONFIG)] $name]
            continue
        }
        if {![regexp {^(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*(?::|\?|\+)?=\s*(.*)$} $text -> key value]} {
            puts "FAIL $path:$number cannot be read: $text"
            exit 1
        }
        dict set settings $key [string trimright $value \\]
        if {[string match {*\\} $text]} {
            set continued $key
        }
    }
}
read_config $::env(CONFIG)

proc setting {key} {
    global settings
    if {![dict exists $settings $key]} {
        fail "setting $key is missing"
        return ""
    }
    return [string trim [dict get $settings $key]]
}

foreach {key expected} [list \
        MIN_ROUTING_LAYER Metal2 \
        MAX_ROUTING_LAYER [dict get $target max_layer] \
        CORNERS           "slow fast" \
        DESIGN_NAME       $level] {
    set value [setting $key]
    if {$value ne $expected} {
        fail "setting $key is '$value', expected '$expected'"
    } else {
        pass "setting $key $value"
    }
}
if {$level eq "vsc_pipe"} {
    set keepout [setting MACRO_KEEPOUT]
    if {![string is double -strict $keepout] || $keepout < [dict get $target keepout]} {
        fail "setting MACRO_KEEPOUT is '$keepout', at least [dict get $target keepout] um expected"
    } else {
        pass "setting MACRO_KEEPOUT $keepout"
    }
}

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Size and utilization
# ------------------------------------------------------------------------------

set width  [microns [$die dx]]
set height [microns [$die dy]]
set aspect [expr {max($width, $height) / min($width, $height)}]
set summary [format "die %.1f x %.1f um, aspect %.2f" $width $height $aspect]
if {[llength [dict get $target aspect]]} {
    lassign [dict get $target aspect] low high
    if {$aspect < $low || $aspect > $high} {
        fail [format "%s outside %.2f to %.2f" $summary $low $high]
    } else {
        pass $summary
    }
} else {
    puts "note: $summary, sized from the partitions"
}

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        lappend cells $inst
    }
}

# The judged figure is the placed one, before the clock tree. A routed
# database, given as ROUTED_DATABASE or found beside the placed one as
# 6_final.odb, is counted alike and only reported.
set placed [core_utilization $block]
set core_area [dict get $placed core_area]
set utilization [dict get $placed utilization]
if {$stage eq "final"} {
    puts "note: utilization of the final database [utilization_line $placed], reported only"
} else {
    if {[dict get $placed tree_buffers]} {
        fail "$::env(DATABASE) holds [dict get $placed tree_buffers] clock tree buffers, and utilization is judged at placement, before the tree"
    }
    set summary "utilization at placement [utilization_line $placed]"
    if {[llength [dict get $target utilization]]} {
        lassign [dict get $target utilization] low high
        if {$utilization < $low || $utilization > $high} {
            fail [format "%s outside %.0f%% to %.0f%%" $summary [expr {100 * $low}] [expr {100 * $high}]]
        } else {
            pass $summary
        }
    } else {
        puts "note: $summary, not judged at this level"
    }

    if {[info exists ::env(ROUTED_DATABASE)] && $::env(ROUTED_DATABASE) ne ""} {
        set routed_path $::env(ROUTED_DATABASE)
    } else {
        set routed_path [file join [file dirname $::env(DATABASE)] 6_final.odb]
        if {![file exists $routed_path]} {
            puts "note: no routed database beside $::env(DATABASE), so only the placed utilization is given"
            set routed_path ""
        }
    }
    if {$routed_path ne "" && ![file readable $routed_path]} {
        fail "routed database $routed_path cannot be read"
    } elseif {$routed_path ne ""} {
        set routed_db [odb::dbDatabase_create]
        odb::read_db $routed_db $routed_path
        set routed_block [[$routed_db getChip] getBlock]
        if {[$routed_block getName] ne [$block getName]} {
            fail "routed database $routed_path holds [$routed_block getName], not [$block getName]"
        } else {
            puts "note: utilization after routing [utilization_line [core_utilization $routed_block]], reported only"
        }
    }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

proc macros_of {master} {
    global macros
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc expect_macro {inst orient edge end} {
    global core
    set box [$inst getBBox]
    set name [$inst getName]
    set problems {}
    if {[$inst getOrient] ne $orient} {
        lappend problems "orientation [$inst getOrient], expected $orient"
    }
    if {$edge eq "north" && [$box yMax] != [$core yMax]} {
        lappend problems "not on the north edge of the core"
    }
    if {$edge eq "south" && [$box yMin] != [$core yMin]} {
        lappend problems "not on the south edge of the core"
    }
    if {$end eq "east" && [$box xMax] != [$core xMax]} {
        lappend problems "not at the east (port) end"
    }
    if {$end eq "west" && [$box xMin] != [$core xMin]} {
        lappend problems "not at the west end"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "status [$inst getPlacementStatus], expected FIRM"
    }
    if {[llength $problems]} {
        fail "macro $name: [join $problems {, }]"
    } else {
        pass "macro $name $orient on the $edge edge at the $end end"
    }
}

foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [$inst getName] lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % 5 || $y % 5} {
        fail "macro [$inst getName] is off the 0.005 um manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            fail "macros [$inst getName] and [$other getName] overlap"
        }
    }
}

if {$level eq "vsc_pipe"} {
    set banks [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]
    set table [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist]
    set tile  [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist]
    if {[llength $banks] != 2 || [llength $table] != 1 || [llength $tile] != 1} {
        fail "expected 2 banks, 1 table and 1 tile SRAM, found [llength $banks], [llength $table], [llength $tile]"
    } else {
        lassign $banks bank0 bank1
        expect_macro $bank0 R0 north west
        expect_macro $bank1 MX south west
        expect_macro $table R0 north east
        expect_macro $tile  MX south east
        if {[[$bank0 getBBox] xMin] != [[$bank1 getBBox] xMin]} {
            fail "banks are not x-aligned: [microns [[$bank0 getBBox] xMin]] and [microns [[$bank1 getBBox] xMin]] um"
        } else {
            pass "banks x-aligned at [microns [[$bank0 getBBox] xMin]] um"
        }
    }
}

if {$level eq "vsc_top"} {
    set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set center_y [expr {([$die yMin] + [$die yMax]) / 2}]
    set places {u_pipe0 {R0 west north} u_pipe1 {MX west south} u_pipe2 {MY east north} u_pipe3 {R180 east south}}
    dict for {name place} $places {
        lassign $place orient side half
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "partition $name is missing"
            continue
        }
        set box [$inst getBBox]
        set problems {}
        if {[$inst getOrient] ne $orient} {
            lappend problems "orientation [$inst getOrient], expected $orient"
        }
        if {($side eq "west") != ([$box xMax] <= $center_x)} {
            lappend problems "not in the $side column"
        }
        if {($half eq "south") != ([$box yMax] <= $center_y)} {
            lappend problems "not in the $half row"
        }
        if {[llength $problems]} {
            fail "partition $name: [join $problems {, }]"
        } else {
            pass "partition $name $orient $half-$side"
        }
    }
    foreach {a b axis} {u_pipe0 u_pipe1 y u_pipe2 u_pipe3 y} {
        set upper [$block findInst $a]
        set lower [$block findInst $b]
        if {$upper eq "NULL" || $lower eq "NULL"} continue
        set gap [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
        if {$gap > [dict get $target channel] || $gap < 0} {
            fail "channel between $a and $b is $gap um, at most [dict get $target channel] allowed"
        } else {
            pass "channel between $a and $b $gap um"
        }
    }
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

set keepout [expr {round([dict get $target keepout] * $dbu)}]
if {$keepout > 0} {
    set intruders 0
    foreach inst $cells {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        foreach macro $macros {
            set halo [$macro getBBox]
            if {[$box xMax] > [$halo xMin] - $keepout && [$box xMin] < [$halo xMax] + $keepout &&
                [$box yMax] > [$halo yMin] - $keepout && [$box yMin] < [$halo yMax] + $keepout} {
                if {$intruders < 5} {
                    puts "  [$inst getName] within the keep-out of [$macro getName]"
                }
                incr intruders
                break
            }
        }
    }
    if {$intruders} {
        fail "$intruders cells inside the [dict get $target keepout] um macro keep-outs"
    } else {
        pass "no cell inside the [dict get $target keepout] um macro keep-outs"
    }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc pin_side {box} {
    global die
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return inside
}

proc expected_side {level name} {
    if {$level eq "vsc_pipe"} {
        return east
    }
    switch -glob -- $name {
        m_axi_*  { return north }
        cmd_*    { return west }
        tile_*   { return east }
        default  { return south }
    }
}

set max_layer [[[ord::get_db_tech] findLayer [dict get $target max_layer]] getRoutingLevel]
set misplaced 0
set signal_pins 0
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$port getName]
    set pins [$port getBPins]
    if {![llength $pins]} {
        fail "port $name has no pin shape"
        incr misplaced
        continue
    }
    foreach box [[lindex $pins 0] getBoxes] {
        set side [pin_side $box]
        set expected [expected_side $level $name]
        if {$side ne $expected} {
            if {$misplaced < 5} {
                puts "  port $name on the $side side, expected $expected"
            }
            incr misplaced
        }
        if {[[$box getTechLayer] getRoutingLevel] > $max_layer} {
            fail "port $name on [[$box getTechLayer] getName], above [dict get $target max_layer]"
        }
    }
}
if {$misplaced} {
    fail "$misplaced of $signal_pins signal ports off their edge"
} else {
    pass "$signal_pins signal ports on their edges"
}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set supply_layer [dict get $target supply_layer]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "supply net $net_name is missing"
        continue
    }
    set port [$block findBTerm $net_name]
    set pin_layers {}
    if {$port ne "NULL"} {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                lappend pin_layers [[$box getTechLayer] getName]
            }
        }
    }
    set pin_layers [lsort -unique $pin_layers]
    if {$level eq "vsc_top" && $port ne "NULL"} {
        set north_taps 0
        set south_taps 0
        foreach pin [$port getBPins] {
            set box [lindex [$pin getBoxes] 0]
            if {[$box yMin] > ([$die yMin] + [$die yMax]) / 2} {
                incr north_taps
            } else {
                incr south_taps
            }
        }
        if {$north_taps != 3 || $south_taps != 3} {
            fail "supply $net_name has $north_taps taps in the north and $south_taps in the south, 3 and 3 asked"
        } else {
            pass "supply $net_name has 3 taps in the north and 3 in the south"
        }
    }
    if {$supply_layer ni $pin_layers} {
        fail "supply $net_name has no pin on $supply_layer (pins on '$pin_layers')"
    } else {
        pass "supply $net_name pins on $pin_layers"
    }

    set strap_area 0.0
    set rails 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer eq "TopMetal1" && [$box getDY] > [$box getDX]} {
                set strap_area [expr {$strap_area + [microns [$box getDX]] * [microns [$box getDY]]}]
            }
            if {$layer eq "Metal1"} {
                incr rails
            }
        }
    }
    set share [expr {$strap_area / $core_area}]
    if {[llength [dict get $target strap_share]]} {
        if {$share < [dict get $target strap_share]} {
            fail [format "%s TopMetal1 straps cover %.1f%% of the core, at least %.0f%% asked" $net_name [expr {100 * $share}] [expr {100 * [dict get $target strap_share]}]]
        } else {
            pass [format "%s TopMetal1 straps cover %.1f%% of the core" $net_name [expr {100 * $share}]]
        }
    }
    if {$level eq "vsc_pipe" && $rails == 0} {
        fail "$net_name has no Metal1 rails"
    }
}

set unconnected 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    fail "$unconnected supply pins of instances are unconnected"
} else {
    pass "every instance supply pin is connected"
}

if {$level eq "vsc_pipe"} {
    set bare 0
    foreach macro $macros {
        set box [$macro getBBox]
        foreach net_name {VDD VSS} {
            set crossings 0
            foreach wire [[$block findNet $net_name] getSWires] {
                foreach shape [$wire getWires] {
                    if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal5"} continue
                    set overlap [expr {min([$shape xMax], [$box xMax]) - max([$shape xMin], [$box xMin])}]
                    if {[$shape getDX] > [$shape getDY] && [$shape yMin] >= [$box yMin] &&
                        [$shape yMax] <= [$box yMax] && $overlap > [$box getDX] / 2} {
                        incr crossings
                    }
                }
            }
            if {$crossings < 2} {
                fail "[$macro getName] has $crossings Metal5 $net_name straps across it"
                incr bare
            }
        }
    }
    if {!$bare} {
        pass "every SRAM is crossed by Metal5 straps of both rails"
    }
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set plain 0
set flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_dfrbp* $master] || [string match sg13g2_dfbbp* $master]} {
        incr plain
    }
    if {[string match sg13g2_sdf* $master]} {
        lappend flops $inst
    }
}
if {$plain} {
    fail "$plain registers are not scan-replaced"
} else {
    pass "[llength $flops] registers, all scan-replaced"
}

# Buffers and delay cells that repair adds are looked through.
proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc tree_root {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || ![is_buffer $driver]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

proc next_in_chain {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[[$pin getMTerm] getName] eq "SCD"} {
                return $inst
            }
            if {[$pin isInputSignal] && [is_buffer $inst]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return ""
}

set scan_en [[$block findBTerm scan_en] getNet]
set loose 0
foreach inst $flops {
    if {[tree_root [[$inst findITerm SCE] getNet]] ne $scan_en} {
        incr loose
    }
}
if {$loose} {
    fail "$loose scan registers without scan_en on SCE"
} else {
    pass "every scan register has scan_en on SCE"
}

# Chains are stitched after global placement, so every chain of a placed
# database must run from scan_in to scan_out.
set stitched 0
set lengths {}
set chains [dict get $target chains]
foreach chain $chains {
    set out [$block findBTerm "scan_out\[$chain\]"]
    set in  [$block findBTerm "scan_in\[$chain\]"]
    if {$out eq "NULL" || $in eq "NULL"} {
        fail "scan port $chain is missing"
        continue
    }
    set last ""
    set root [tree_root [$out getNet]]
    if {$root ne "NULL"} {
        foreach pin [$root getITerms] {
            if {[$pin isOutputSignal] && [string match sg13g2_sdf* [[[$pin getInst] getMaster] getName]]} {
                set last [$pin getInst]
            }
        }
    }
    if {$last eq ""} {
        continue
    }
    if {[string match *stage1* [$last getName]]} {
        fail "chain $chain ends on synchronizer stage [$last getName]"
    }
    incr stitched
    set length 0
    set flop [next_in_chain [$in getNet]]
    while {$flop ne "" && $flop ne $last && $length <= [llength $flops]} {
        incr length
        set flop [next_in_chain [[$flop findITerm Q] getNet]]
    }
    if {$flop ne $last} {
        fail "chain $chain from scan_in\[$chain\] does not reach scan_out\[$chain\]"
    }
    lappend lengths [expr {$length + 1}]
}
if {$stitched == 0} {
    fail "no scan chain is stitched"
} elseif {$stitched < [llength $chains]} {
    fail "only $stitched of [llength $chains] chains are stitched"
} else {
    set longest [tcl::mathfunc::max {*}$lengths]
    set total [tcl::mathop::+ {*}$lengths]
    if {$longest > [dict get $target chain_limit]} {
        fail "longest chain has $longest registers, at most [dict get $target chain_limit]" \
            "check_floorplan.$level.chain_length"
    } else {
        pass "longest chain has $longest registers, at most [dict get $target chain_limit]"
    }
    if {$total != [llength $flops]} {
        fail "chains hold $total registers of [llength $flops]"
    } else {
        pass "chains $chains hold $lengths registers"
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: every rule met or listed open in signoff/pending"
