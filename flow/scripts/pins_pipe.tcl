# ==============================================================================
# pins_pipe.tcl : partition ports on the east edge
# ==============================================================================

# Every port lies on the east edge, which faces the top's spine, between the
# keep-outs of the tile SRAM (south-east) and the transfer table (north-east).
# The clock and test pins take the south end of that band, which lands next
# to the die centre in all four placements of the partition.

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set tile_height  [expr {[[$db findMaster RM_IHPSG13_2P_512x32_c2_bm_bist] getHeight] / double($dbu)}]
set table_height [expr {[[$db findMaster RM_IHPSG13_1P_256x32_c2_bm_bist] getHeight] / double($dbu)}]
set band_south   [expr {[$core yMin] / double($dbu) + $tile_height + $::env(MACRO_KEEPOUT)}]
set band_north   [expr {[$core yMax] / double($dbu) - $table_height - $::env(MACRO_KEEPOUT)}]
set band         [expr {$band_north - $band_south}]

# ------------------------------------------------------------------------------
# Interfaces, south to north
# ------------------------------------------------------------------------------

set edge_south $band_south
foreach {share ports} {
    0.10 {clk rst_n test_mode scan_en scan_in* scan_out* bist_*}
    0.20 {drain_*}
    0.30 {fetch_* fill_valid fill_data* fill_last}
    0.40 {work_* poly_* pipe_idle demand_count* fill_count*}
} {
    set edge_north [expr {$edge_south + $share * $band}]
    set_io_pin_constraint -pin_names $ports \
        -region [format "right:%.2f-%.2f" $edge_south $edge_north]
    set edge_south $edge_north
}
