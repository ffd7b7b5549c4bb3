# ==============================================================================
# views_timing.tcl : hand-off netlist, SPEF and SDC read back
# ==============================================================================

# Run from the project root as:
#   LEVEL=vsc_pipe CORNER=slow MODE=func VIEWS=build/flow/views/vsc_pipe sta -no_init -exit scripts/signoff/views_timing.tcl
# The top also needs PIPE_VIEWS, the partition's view folder, and in func
# mode FLAT_LOG, the log of flat_timing.tcl for the same corner.

proc fail {message} {
    puts "FAIL views: $message"
    exit 1
}

# Runs a read and returns its status, result and messages.
proc captured {script} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $script} result]
    set text [sta::redirect_string_end]
    return [list $code $result $text]
}

# A failed read stops the session, and each warning is listed.
proc judged_read {label script} {
    lassign [uplevel 1 [list captured $script]] code result text
    puts -nonewline $text
    if {$code} {
        fail "$::level $::corner $::mode: $label stopped: $result"
    }
    set warnings [lsearch -all -inline -regexp [split $text "\n"] {^(Warning|Error)}]
    if {[llength $warnings]} {
        puts "FAIL views: $::level $::corner $::mode: $label gave [llength $warnings] warnings"
        incr ::failures
    }
}

foreach name {LEVEL CORNER MODE VIEWS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set level  $::env(LEVEL)
set corner $::env(CORNER)
set mode   $::env(MODE)
set views  $::env(VIEWS)

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------
# Loaded drivers without parasitics: none is expected, since the extraction
# covers every routed net of the level.

set unannotated_limit 0

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set corners {
    slow {cells slow_1p08V_125C sram slow_1p08V_125C}
    typ  {cells typ_1p20V_25C   sram typ_1p20V_25C}
    fast {cells fast_1p32V_m40C sram fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
    fail "corner '$corner' is not one of slow, typ, fast"
}
if {$mode ni {func shift bist}} {
    fail "mode '$mode' is not one of func, shift, bist"
}
if {$level ni {vsc_pipe vsc_top}} {
    fail "level '$level' is neither vsc_pipe nor vsc_top"
}

# Libraries as in flat_timing.tcl: the flow platform's copy where it has
# one, the kit's otherwise, or the kit's alone with LIBRARY_SOURCE=kit.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
if {![info exists ::env(FLOW_HOME)] && ![info exists ::env(PLATFORM_LIB_DIR)]} {
    fail "neither FLOW_HOME nor PLATFORM_LIB_DIR is set"
}
set platform [expr {[info exists ::env(PLATFORM_LIB_DIR)] ? $::env(PLATFORM_LIB_DIR) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2/lib"}]
set library_source [expr {[info exists ::env(LIBRARY_SOURCE)] && $::env(LIBRARY_SOURCE) ne "" ? $::env(LIBRARY_SOURCE) : "flow"}]
if {$library_source ni {flow kit}} {
    fail "LIBRARY_SOURCE '$library_source' is not flow or kit"
}
proc library {kit_path} {
    set name [file tail $kit_path]
    if {$::library_source eq "flow" && [file readable $::platform/$name]} {
        return $::platform/$name
    }
    return $kit_path
}
set libraries [list [library $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corners $corner cells].lib]]
set partitions {u_pipe0 u_pipe1 u_pipe2 u_pipe3}
if {$level eq "vsc_pipe"} {
    foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
        lappend libraries [library $kit/sg13g2_sram/lib/${macro}_[dict get $corners $corner sram].lib]
    }
    set views_read {}
} else {
    if {![info exists ::env(PIPE_VIEWS)] || $::env(PIPE_VIEWS) eq ""} {
        fail "PIPE_VIEWS is not set"
    }
    set pipe_liberty $::env(PIPE_VIEWS)/vsc_pipe_$corner.lib
    set views_read [list $pipe_liberty]
}
set netlist $views/$level.v
set spef    $views/${level}_$corner.spef
set sdc     $views/$level.$mode.sdc

foreach file [list {*}$libraries {*}$views_read $netlist $spef $sdc] {
    if {![file readable $file] || [file size $file] == 0} {
        fail "$level $corner $mode: $file is missing or empty"
    }
}
puts "views: $level, corner $corner, mode $mode"
foreach {label file} [list {*}[concat {*}[lmap library $libraries {list library $library}]] \
                           netlist $netlist parasitics $spef constraints $sdc partition [join $views_read]] {
    if {$file ne ""} {
        puts [format "  %-12s %s" $label $file]
    }
}

set failures 0

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach library $libraries {
    read_liberty $library
}
if {$level eq "vsc_top"} {
    judged_read "read_liberty $pipe_liberty" {read_liberty $pipe_liberty}
}
judged_read "read_verilog $netlist" {read_verilog $netlist}
judged_read "link_design $level" {
    if {![link_design $level]} {
        error "link_design gave no design"
    }
}

# The top takes each partition as a leaf cell of the partition's Liberty.
if {$level eq "vsc_top"} {
    foreach partition $partitions {
        set cell [get_cells -quiet $partition]
        if {![llength $cell] || [get_property $cell ref_name] ne "vsc_pipe"} {
            fail "$level $corner $mode: $partition is not an instance of vsc_pipe"
        }
        if {[get_property $cell is_hierarchical]} {
            fail "$level $corner $mode: $partition was linked as a module, not as the Liberty cell"
        }
    }
}

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------
# The order is that of flat_timing.tcl, so that the top's figures compare.

judged_read "read_spef $spef" {read_spef $spef}

set ::clock_tree_built 1
judged_read "read_sdc $sdc" {read_sdc $sdc}
set_propagated_clock [all_clocks]
if {![llength [get_clocks -quiet clk]]} {
    fail "$level $corner $mode: $sdc defines no clock clk"
}

# A driver whose net has no load gets no parasitics from the extractor and
# is not counted. Neither is an output with no net at all (the tree's dummy
# loads), for which OpenSTA returns the net NULL.
lassign [captured {report_parasitic_annotation -report_unannotated}] code result annotation
if {$code || ![regexp {Found (\d+) unannotated drivers\.\s*\n(.*?)Found (\d+) partially} $annotation -> count listed partial]} {
    fail "$level $corner $mode: report_parasitic_annotation gave no count of unannotated drivers"
}
set unannotated {}
foreach name [split [string trim $listed] "\n"] {
    set name [string trim $name]
    if {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    if {$net eq "NULL"} {
        continue
    }
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend unannotated $name
    }
}
set line [format "%d loaded drivers without parasitics (limit %d), %d partially annotated, %d unloaded left out" \
              [llength $unannotated] $unannotated_limit $partial [expr {$count - [llength $unannotated]}]]
if {[llength $unannotated] > $unannotated_limit || $partial > $unannotated_limit} {
    puts "FAIL views: $level $corner $mode: $line, such as [lrange $unannotated 0 4]"
    incr failures
} else {
    puts "pass views: $level $corner $mode: $line"
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

set slack {}
foreach {check side} {setup max hold min} {
    set worst [expr {[sta::worst_slack_cmd $side] * 1e9}]
    set total [expr {[sta::total_negative_slack_cmd $side] * 1e9}]
    if {abs($worst) > 1e6} {
        puts "FAIL views: $level $corner $mode: no constrained $check path"
        incr failures
        continue
    }
    dict set slack $check $worst
    puts [format "figure views: %-8s %-4s %-5s %-5s WNS %8.3f ns  TNS %10.3f ns" $level $corner $mode $check $worst $total]
}

# ------------------------------------------------------------------------------
# Partition Liberty against flat timing
# ------------------------------------------------------------------------------
# flat_timing.tcl prints "func slow setup WNS -1.925 ns" for the same
# netlists, SPEF and constraints with the partition netlists in place of
# their Liberty.

if {$level eq "vsc_top" && $mode eq "func"} {
    if {![info exists ::env(FLAT_LOG)] || ![file readable $::env(FLAT_LOG)]} {
        fail "$level $corner $mode: no flat timing log (FLAT_LOG)"
    }
    set channel [open $::env(FLAT_LOG)]
    set flat_report [read $channel]
    close $channel
    foreach check {setup hold} {
        if {![regexp -line "^(?:pass|FAIL) flat_timing: func\\s+$corner\\s+$check\\s+WNS\\s+(\\S+) ns" $flat_report -> flat]} {
            puts "FAIL views: $level $corner $mode: $::env(FLAT_LOG) has no func $corner $check line"
            incr failures
            continue
        }
        if {![dict exists $slack $check]} {
            continue
        }
        set liberty [dict get $slack $check]
        set difference [expr {round(($liberty - $flat) * 1000) / 1000.0}]
        puts [format "figure views: vsc_top  %-4s func  %-5s liberty %8.3f ns  flat %8.3f ns  difference %+7.3f ns" \
                  $corner $check $liberty $flat $difference]
    }
}

if {$failures} {
    exit 1
}
puts "views: $level $corner $mode read back"
