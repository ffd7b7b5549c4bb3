# ==============================================================================
# macros_pipe.tcl : SRAM placement in the partition
# ==============================================================================

# The port edge is the east side. Both cache banks sit at the west end, bank 0
# on the north edge and bank 1 on the south edge mirrored, at the same x so
# that each data bit of one bank faces the same bit of the other across the
# logic band. The transfer table and the tile SRAM sit at the port end.
# Every macro has its signal pins on its bottom edge, so the north macros
# stay R0 and the south macros are MX, which turns all pin edges inward.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set west  [expr {[$core xMin] / double($dbu)}]
set east  [expr {[$core xMax] / double($dbu)}]
set south [expr {[$core yMin] / double($dbu)}]
set north [expr {[$core yMax] / double($dbu)}]

# ------------------------------------------------------------------------------
# Find the macros
# ------------------------------------------------------------------------------

proc macro_names {master} {
    lmap cell [get_cells -hierarchical -filter "ref_name == $master"] {[sta::sta_to_db_inst $cell] getName}
}

set banks [lsort [macro_names RM_IHPSG13_1P_512x64_c2_bm_bist]]
set table [macro_names RM_IHPSG13_1P_256x32_c2_bm_bist]
set tile  [macro_names RM_IHPSG13_2P_512x32_c2_bm_bist]
if {[llength $banks] != 2 || [llength $table] != 1 || [llength $tile] != 1} {
    error "macros_pipe.tcl: expected 2 banks, 1 table and 1 tile SRAM, found '$banks' '$table' '$tile'"
}
lassign $banks bank0 bank1

# ------------------------------------------------------------------------------
# Place them
# ------------------------------------------------------------------------------

set bank_height  [expr {[[[$block findInst $bank0] getMaster] getHeight] / double($dbu)}]
set table_width  [expr {[[[$block findInst $table] getMaster] getWidth] / double($dbu)}]
set table_height [expr {[[[$block findInst $table] getMaster] getHeight] / double($dbu)}]
set tile_width   [expr {[[[$block findInst $tile] getMaster] getWidth] / double($dbu)}]

place_macro -exact -macro_name $bank0 -orientation R0 -location [list $west [expr {$north - $bank_height}]]
place_macro -exact -macro_name $bank1 -orientation MX -location [list $west $south]
place_macro -exact -macro_name $table -orientation R0 -location [list [expr {$east - $table_width}] [expr {$north - $table_height}]]
place_macro -exact -macro_name $tile  -orientation MX -location [list [expr {$east - $tile_width}] $south]

foreach name [list $bank0 $bank1 $table $tile] {
    set inst [$block findInst $name]
    set box  [$inst getBBox]
    puts [format "macros_pipe.tcl: %-40s %-4s %9.3f %9.3f %9.3f %9.3f" $name [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
