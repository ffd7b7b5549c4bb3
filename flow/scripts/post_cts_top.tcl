# ==============================================================================
# post_cts_top.tcl : the top's tree held to the fanout limit, then the
# common port budgets and repair of post_cts.tcl
# ==============================================================================

# The tree builder left twelve root buffers of gated clocks in u_fetch,
# u_drain and u_setup driving 10 to 32 registers (run T11's sign-off: fanout
# 32 against 8, and a clock slew of 405 ps against 150 ps at the typical
# corner at u_fetch/read_data). Each is copied and its sinks are shared out
# by position before timing repair, so that routing and repair see the
# final tree.
source [file join [file dirname [info script]] clock_split.tcl]
set ::post_cts_split [split_clock_fanout 8]
puts "post_cts_top.tcl: [llength $::post_cts_split] clock nets made or changed by the split"
detailed_placement

source [file join [file dirname [info script]] post_cts.tcl]
