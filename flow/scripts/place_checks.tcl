# ==============================================================================
# place_checks.tcl : supply, constraint and timing checks after placement
# ==============================================================================

set report [file join $::env(REPORTS_DIR) 3_5_place_checks.rpt]

# Port and timing buffers from placement have no supply pins connected yet.
global_connect

# ------------------------------------------------------------------------------
# Constraints against the placed netlist
# ------------------------------------------------------------------------------
# The written SDC of the flow drops whatever matched nothing, so the source
# file is read again here and every name it gives must still be found.

sta::redirect_string_begin
read_sdc $::env(LEVEL_SDC)
set reading [sta::redirect_string_end]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $reading]

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
set count 0
regexp {There (?:are|is) (\d+) unconstrained endpoints?} $unconstrained -> count

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

sta::redirect_file_begin $report
puts "unmatched constraint names $unmatched"
puts $reading
puts "unconstrained endpoints $count"
puts $unconstrained
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -format full_clock -fields {slew fanout}
report_design_area
sta::redirect_file_end

# The picture needs a display or Qt's offscreen platform, else OpenROAD aborts.
set display [expr {[info exists ::env(DISPLAY)] || [info exists ::env(QT_QPA_PLATFORM)]}]
if {[ord::openroad_gui_compiled] && $display} {
    set picture [file join $::env(REPORTS_DIR) 3_5_place_dp.png]
    gui::show "gui::set_display_controls {Nets/*} visible false; gui::set_display_controls {Shape Types/Routing/*} visible false; gui::fit; save_image -resolution 2 $picture" false
}

puts "place_checks.tcl: $unmatched unmatched names, $count unconstrained endpoints, see $report"
if {$unmatched > 0 || $count > 0} {
    error "place_checks.tcl: $unmatched constraint names match nothing, $count endpoints are unconstrained"
}
