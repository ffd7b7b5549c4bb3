# ==============================================================================
# utilization.tcl : partition utilization and channels between partitions
# ==============================================================================

# Run from the project root as: openroad -no_init -exit scripts/signoff/utilization.tcl
# PIPE_ODB and TOP_ODB name other routed databases than the final ones, and
# PIPE_PLACED_ODB another placed partition than 3_place.odb beside PIPE_ODB.

source flow/scripts/core_utilization.tcl

proc fail {message} {
    puts "FAIL utilization: $message"
    exit 1
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc read_block {path name} {
    if {![file readable $path]} {
        fail "database $path is missing"
    }
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    set block [[$database getChip] getBlock]
    if {[$block getName] ne $name} {
        fail "$path holds [$block getName], not $name"
    }
    return $block
}

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

# The specification gives 53% with no tolerance, so the floorplan check's band
# of three points either side is kept.
set utilization_target 0.53
set utilization_band   0.03
set channel_limit_um   40.0

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set results build/flow/%s/results/ihp-sg13g2/%s/base/6_final.odb
set pipe_odb [format $results vsc_pipe vsc_pipe]
set top_odb  [format $results vsc_top vsc_top]
if {[info exists ::env(PIPE_ODB)] && $::env(PIPE_ODB) ne ""} {
    set pipe_odb $::env(PIPE_ODB)
}
if {[info exists ::env(TOP_ODB)] && $::env(TOP_ODB) ne ""} {
    set top_odb $::env(TOP_ODB)
}
set placed_odb [file join [file dirname $pipe_odb] 3_place.odb]
if {[info exists ::env(PIPE_PLACED_ODB)] && $::env(PIPE_PLACED_ODB) ne ""} {
    set placed_odb $::env(PIPE_PLACED_ODB)
}

set failures 0

# ------------------------------------------------------------------------------
# Partition utilization
# ------------------------------------------------------------------------------
# Judged at placement, before the clock tree, as the floorplan check counts
# it. The routed figure, with the tree, repair buffers and diodes, is given
# beside it.

puts "utilization: partition placed $placed_odb, routed $pipe_odb"
set placed [core_utilization [read_block $placed_odb vsc_pipe]]
set routed [core_utilization [read_block $pipe_odb vsc_pipe]]
if {[dict get $placed cells] == 0 || [dict get $placed core_area] <= 0} {
    fail "$placed_odb has no placed cells or no core"
}
if {[dict get $placed tree_buffers]} {
    fail "$placed_odb holds [dict get $placed tree_buffers] clock tree buffers, and utilization is judged at placement, before the tree"
}

set utilization [dict get $placed utilization]
set low  [expr {$utilization_target - $utilization_band}]
set high [expr {$utilization_target + $utilization_band}]
set line [format "partition %s at placement, %.0f%% to %.0f%% asked; %s after routing, reported only" \
    [utilization_line $placed] [expr {100 * $low}] [expr {100 * $high}] [utilization_line $routed]]
if {$utilization < $low || $utilization > $high} {
    puts "FAIL utilization: $line"
    incr failures
} else {
    puts "pass utilization: $line"
}

# ------------------------------------------------------------------------------
# Channels at the top
# ------------------------------------------------------------------------------
# The plain channels run east to west between the north and south partition
# of each column. The spine between the columns holds the top's own logic and
# is only reported.

puts "utilization: top $top_odb"
set block [read_block $top_odb vsc_top]
set dbu [$block getDbUnitsPerMicron]

foreach name {u_pipe0 u_pipe1 u_pipe2 u_pipe3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "partition $name is missing from $top_odb"
    }
    if {![$inst isPlaced]} {
        fail "partition $name is not placed"
    }
    set box($name) [$inst getBBox]
}

foreach {north south} {u_pipe0 u_pipe1 u_pipe2 u_pipe3} {
    set gap [microns [expr {[$box($north) yMin] - [$box($south) yMax]}]]
    set overlap [microns [expr {min([$box($north) xMax], [$box($south) xMax]) - max([$box($north) xMin], [$box($south) xMin])}]]
    set line [format "channel %s to %s %.2f um wide, %.0f um long, at most %.0f um" $north $south $gap $overlap $channel_limit_um]
    if {$overlap <= 0} {
        puts "FAIL utilization: $north and $south do not face each other"
        incr failures
    } elseif {$gap < 0 || $gap > $channel_limit_um} {
        puts "FAIL utilization: $line"
        incr failures
    } else {
        puts "pass utilization: $line"
    }
}

foreach {west east} {u_pipe0 u_pipe2 u_pipe1 u_pipe3} {
    set spine [microns [expr {[$box($east) xMin] - [$box($west) xMax]}]]
    puts [format "note: spine between %s and %s %.1f um wide, not a plain channel" $west $east $spine]
}

if {$failures} {
    exit 1
}
puts "utilization: every limit met"
