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
set die   [$block getDieArea]

set tile_height  [expr {[[$db findMaster RM_IHPSG13_2P_512x32_c2_bm_bist] getHeight] / double($dbu)}]
set table_height [expr {[[$db findMaster RM_IHPSG13_1P_256x32_c2_bm_bist] getHeight] / double($dbu)}]
set band_south   [expr {[$core yMin] / double($dbu) + $tile_height + $::env(MACRO_KEEPOUT)}]
set band_north   [expr {[$core yMax] / double($dbu) - $table_height - $::env(MACRO_KEEPOUT)}]
set band         [expr {$band_north - $band_south}]

# ------------------------------------------------------------------------------
# Clock pin
# ------------------------------------------------------------------------------
# The top's trunk arrives at double width and double spacing, so clk is drawn
# twice Metal3's minimum width on the first track above the band's south
# end. A Metal3 strip on each side stands twice the minimum spacing off the
# pin, which keeps every other net's wire at least that far away and still
# leaves the partition's double-width route room to leave along the pin's
# track. The strips run on past the pin's inner end, so the first stretch of
# that route keeps the clearance too. The other ports start 2 um further
# north.

set layer   [[ord::get_db_tech] findLayer Metal3]
set pitch   [expr {[$layer getPitchY] / double($dbu)}]
set width   [expr {2 * [$layer getWidth] / double($dbu)}]
set spacing [expr {[$layer getSpacing] / double($dbu)}]
set depth   1.0
set run_on  4.0

set clock_y [expr {ceil(($band_south + $width) / $pitch) * $pitch}]
set edge_x  [expr {[$die xMax] / double($dbu)}]
place_pin -pin_name clk -layer [$layer getName] -location [list [expr {$edge_x - $depth / 2}] $clock_y] \
    -pin_size [list $depth $width] -force_to_die_boundary

set strip_x [expr {round(($edge_x - $depth - $run_on) * $dbu)}]
foreach side {-1 1} {
    set near [expr {$clock_y + $side * ($width / 2 + 2 * $spacing)}]
    set far  [expr {$near + $side * $spacing}]
    odb::dbObstruction_create $block $layer $strip_x [expr {round(min($near, $far) * $dbu)}] \
        [$die xMax] [expr {round(max($near, $far) * $dbu)}]
}
puts [format "pins_pipe.tcl: clk on %s at y %.2f um, %.2f x %.2f um, other nets at least %.2f um away" \
    [$layer getName] $clock_y $depth $width [expr {2 * $spacing}]]

# ------------------------------------------------------------------------------
# Interfaces, south to north
# ------------------------------------------------------------------------------

set edge_south $band_south
foreach {share ports} {
    0.10 {rst_n test_mode scan_en scan_in* scan_out* bist_*}
    0.20 {drain_*}
    0.30 {fetch_* fill_valid fill_data* fill_slot* fill_beat*}
    0.40 {work_* poly_* pipe_idle demand_count* fill_count*}
} {
    set edge_north [expr {$edge_south + $share * $band}]
    set_io_pin_constraint -pin_names $ports \
        -region [format "right:%.2f-%.2f" [expr {max($edge_south, $clock_y + 2.0)}] $edge_north]
    set edge_south $edge_north
}
