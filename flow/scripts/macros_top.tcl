# ==============================================================================
# macros_top.tcl : partition placement at the top
# ==============================================================================

# Two columns of partitions stand at the core's west and east edges with the
# spine between them. Each partition has its ports on its own east edge, so
# the west column keeps R0 and MX and the east column is mirrored about y
# (MY and R180). Every port edge then faces the spine and every clock pin,
# at the south end of the port edge, lies next to the die centre.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set west  [expr {[$core xMin] / double($dbu)}]
set east  [expr {[$core xMax] / double($dbu)}]
set south [expr {[$core yMin] / double($dbu)}]
set north [expr {[$core yMax] / double($dbu)}]

set pipes [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == vsc_pipe"] {[sta::sta_to_db_inst $cell] getName}]]
if {$pipes ne {u_pipe0 u_pipe1 u_pipe2 u_pipe3}} {
    error "macros_top.tcl: expected u_pipe0 to u_pipe3, found '$pipes'"
}

set master [[$block findInst u_pipe0] getMaster]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

place_macro -exact -macro_name u_pipe0 -orientation R0   -location [list $west [expr {$north - $height}]]
place_macro -exact -macro_name u_pipe1 -orientation MX   -location [list $west $south]
place_macro -exact -macro_name u_pipe2 -orientation MY   -location [list [expr {$east - $width}] [expr {$north - $height}]]
place_macro -exact -macro_name u_pipe3 -orientation R180 -location [list [expr {$east - $width}] $south]

set spine   [expr {$east - $west - 2 * $width}]
set channel [expr {$north - $south - 2 * $height}]
puts [format "macros_top.tcl: spine %.2f um, channels %.2f um" $spine $channel]
if {$channel > 40.0} {
    error "macros_top.tcl: channels of $channel um, at most 40 um allowed"
}
