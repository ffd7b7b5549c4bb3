# ==============================================================================
# partition_tree.tcl : the partition's clock tree at sign-off's extraction
# ==============================================================================
# The partition's Liberty view gives its clock tree from the flow's nominal
# extraction, about 0.13 ns shorter at the slow corner than flat timing reads
# it with sign-off's. The top's last repair stage takes the tree from here:
# the final database extracted as eco_extract.tcl extracts it, at each
# corner's scale, with the partition's own constraints and derates. Every
# register's and SRAM's clock arrival is taken midway between early and
# late.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source /opt/signoff/sdc.tcl

set out $::env(PARTITION_TREE)

# Extraction
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $out.slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $out.fast.spef
read_spef -corner slow $out.slow.spef
read_spef -corner fast $out.fast.spef
set_propagated_clock [all_clocks]

# The top's trunk drives the clk pin, so the constraints' driving cell is
# taken off and the tree counts from the pin.
set_drive 0 [get_ports clk]

# Sinks

set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set sinks [dict size $arrivals]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"]] {
    if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} continue
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk]} { error "partition_tree.tcl: [get_full_name $pin] has no clock arrival" }
    dict set arrivals $pin [dict get $times clk]
}
set memories [expr {[dict size $arrivals] - $sinks}]

set stream [open $out w]
foreach corner {slow fast} {
    set shortest 1e9
    set longest -1e9
    dict for {pin times} $arrivals {
        set tree [expr {[dict get $times $corner] * 1e9}]
        set shortest [expr {min($shortest, $tree)}]
        set longest [expr {max($longest, $tree)}]
    }
    puts $stream [format "%s %.4f %.4f" $corner $shortest $longest]
    puts [format "partition_tree.tcl: %s, %d registers and %d SRAM clock pins, %.3f to %.3f ns behind clk" \
        $corner $sinks $memories $shortest $longest]
}
close $stream
