# ==============================================================================
# flat_timing.tcl : flat slack and core skew across both levels
# ==============================================================================

# Run from the project root as: MODE=func CORNER=slow sta -no_init -exit scripts/signoff/flat_timing.tcl
# Inputs default to the sign-off runs of both levels and may be given in the
# environment (TOP_NETLIST, PIPE_NETLIST, TOP_SPEF, PIPE_SPEF, SDC).

proc fail {message} {
    puts "FAIL flat_timing: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

set skew_limit_ns  0.70
set slack_limit_ns 0.0

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

foreach name {MODE CORNER} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set mode   $::env(MODE)
set corner $::env(CORNER)

set corners {
    slow {cells slow_1p08V_125C sram slow_1p08V_125C parasitics slow_1p08V_125C}
    typ  {cells typ_1p20V_25C   sram typ_1p20V_25C   parasitics typ_1p20V_25C}
    fast {cells fast_1p32V_m40C sram fast_1p32V_m55C parasitics fast_1p32V_m40C}
}
if {![dict exists $corners $corner]} {
    fail "corner '$corner' is not one of slow, typ, fast"
}
if {$mode ni {func shift bist}} {
    fail "mode '$mode' is not one of func, shift, bist"
}
set views [dict get $corners $corner]

set top_out  [setting TOP_OUT  build/signoff/vsc_top]
set pipe_out [setting PIPE_OUT build/signoff/vsc_pipe]
set top_netlist  [setting TOP_NETLIST  $top_out/layout/final.v]
set pipe_netlist [setting PIPE_NETLIST $pipe_out/layout/final.v]
set top_spef     [setting TOP_SPEF     $top_out/parasitics/[dict get $views parasitics].spef]
set pipe_spef    [setting PIPE_SPEF    $pipe_out/parasitics/[dict get $views parasitics].spef]
set sdc          [setting SDC          flow/sdc/vsc_top.$mode.sdc]

# Libraries
# The flow and the sign-off take a library from the flow's platform where it
# has one, and from the kit otherwise, so this check does the same. The
# kit's standard-cell Liberty is a later revision (0.1.4 against 0.1.3) that
# gives each input pin a capacitance range, and with it this check read
# -0.374 ns at u_pipeN/u_cache/have_far on run T19 where the partition's
# sign-off read +0.038 ns. LIBRARY_SOURCE=kit reads the kit's files alone.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
if {![info exists ::env(FLOW_HOME)] && ![info exists ::env(PLATFORM_LIB_DIR)]} {
    fail "neither FLOW_HOME nor PLATFORM_LIB_DIR is set"
}
set platform [setting PLATFORM_LIB_DIR [expr {[info exists ::env(FLOW_HOME)] ? "$::env(FLOW_HOME)/platforms/ihp-sg13g2/lib" : ""}]]
set library_source [setting LIBRARY_SOURCE flow]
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
set libraries [list [library $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $views cells].lib]]
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    lappend libraries [library $kit/sg13g2_sram/lib/${macro}_[dict get $views sram].lib]
}
foreach file [list {*}$libraries $top_netlist $pipe_netlist $top_spef $pipe_spef $sdc] {
    if {![file readable $file]} {
        fail "input $file is missing"
    }
}
puts "flat_timing: mode $mode, corner $corner"
foreach library $libraries {
    puts [format "  %-16s %s" "library" $library]
}
foreach {label file} [list "top netlist" $top_netlist "pipe netlist" $pipe_netlist \
                           "top parasitics" $top_spef "pipe parasitics" $pipe_spef "constraints" $sdc] {
    puts [format "  %-16s %s" $label $file]
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach library $libraries {
    read_liberty $library
}

# The partition netlist is read last so that its module replaces any empty
# vsc_pipe declaration that the top netlist carries for the abstract.
read_verilog $top_netlist
read_verilog $pipe_netlist
link_design vsc_top

set partitions {u_pipe0 u_pipe1 u_pipe2 u_pipe3}
foreach partition $partitions {
    set cell [get_cells -quiet $partition]
    if {![llength $cell] || [get_property $cell ref_name] ne "vsc_pipe"} {
        fail "$partition is not an instance of vsc_pipe"
    }
    if {[get_property $cell is_hierarchical] != 1} {
        fail "$partition was linked as a leaf cell, not as the partition netlist"
    }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

read_spef $top_spef
foreach partition $partitions {
    read_spef -path $partition $pipe_spef
}

# A driver whose net has no load (an unused input port) gets no parasitics
# from the extractor and is not counted.
set failures 0
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\s*\n(.*?)Found \d+ partially} $annotation -> count listed]} {
    fail "report_parasitic_annotation gave no count of unannotated drivers"
}
set unannotated {}
foreach name [split [string trim $listed] "\n"] {
    set name [string trim $name]
    if {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    puts "FAIL flat_timing: [llength $unannotated] loaded drivers have no parasitics, such as [lrange $unannotated 0 4]"
    incr failures
} else {
    puts "pass flat_timing: every loaded driver has parasitics ($count unloaded left out)"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Clocks are propagated as in the built tree, and port delays count from the
# flat mean arrival.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set clock [get_clocks -quiet clk]
if {![llength $clock]} {
    fail "$sdc defines no clock clk"
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

foreach {check side} {setup max hold min} {
    set worst [expr {[sta::worst_slack_cmd $side] * 1e9}]
    set total [expr {[sta::total_negative_slack_cmd $side] * 1e9}]
    if {abs($worst) > 1e6} {
        fail "$mode $corner: no constrained $check path"
    }
    set line [format "%-6s %-5s %-5s WNS %8.3f ns  TNS %10.3f ns" $mode $corner $check $worst $total]
    if {$worst < $slack_limit_ns} {
        puts "FAIL flat_timing: $line"
        report_checks -path_delay $side -group_path_count 3 -format end
        incr failures
    } else {
        puts "pass flat_timing: $line"
    }
}

# ------------------------------------------------------------------------------
# Core clock skew
# ------------------------------------------------------------------------------
# Sinks are the clk registers and the SRAM clock pins at both levels. The
# arrival at a pin is taken midway between its early and late rise, so the
# derates do not widen the spread.

set gates {}
foreach pin [get_pins -quiet -of_objects [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_*lgcp*"]] {
    dict set gates [get_full_name $pin] 1
}
set sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {![dict exists $gates [get_full_name $pin]]} {
        lappend sinks $pin
    }
}
set memories [get_cells -hierarchical -quiet -filter "ref_name =~ RM_IHPSG13_*"]
foreach pin [get_pins -quiet -of_objects $memories] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
        lappend sinks $pin
    }
}
if {[llength $memories] != 16} {
    fail "[llength $memories] SRAM macros found in the partitions, 16 expected"
}

set counts [dict create top 0]
foreach partition $partitions {
    dict set counts $partition 0
}
set earliest {}
set latest   {}
set unclocked 0
foreach pin [lsort -unique $sinks] {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        incr unclocked
        continue
    }
    set arrival [expr {($early + $late) / 2.0}]
    set name [get_full_name $pin]
    set level [lindex [split $name /] 0]
    if {$level ni $partitions} {
        set level top
    }
    dict incr counts $level
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival $name]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival $name]
    }
}
dict for {level count} $counts {
    if {$count == 0} {
        fail "$mode $corner: no clk sink with an arrival in $level"
    }
}
puts "flat_timing: clk sinks [join [lmap {level count} $counts {string cat $level " " $count}] {, }], $unclocked without an arrival"

set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts [format "  earliest %.3f ns at %s" {*}$earliest]
puts [format "  latest   %.3f ns at %s" {*}$latest]
set line [format "%-6s %-5s skew  %.3f ns (limit %.2f)" $mode $corner $skew $skew_limit_ns]
if {$skew > $skew_limit_ns} {
    puts "FAIL flat_timing: $line"
    incr failures
} else {
    puts "pass flat_timing: $line"
}

if {$failures} {
    exit 1
}
puts "flat_timing: $mode $corner met"
