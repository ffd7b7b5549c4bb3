# ==============================================================================
# pins_top.tcl : top ports by interface and edge
# ==============================================================================

# AXI4 leaves at the north end of the spine and APB, JTAG, test and clock at
# its south end. Commands come in on the west edge and tiles leave on the
# east edge, each at the mouth of the channel between its column's
# partitions, through which they reach the spine.

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set master [$db findMaster vsc_pipe]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

set spine_west    [expr {[$core xMin] / double($dbu) + $width}]
set spine_east    [expr {[$core xMax] / double($dbu) - $width}]
set spine_centre  [expr {($spine_west + $spine_east) / 2}]
set channel_south [expr {[$core yMin] / double($dbu) + $height}]
set channel_north [expr {[$core yMax] / double($dbu) - $height}]

set_io_pin_constraint -pin_names {m_axi_*} \
    -region [format "top:%.2f-%.2f" $spine_west $spine_east]
set_io_pin_constraint -pin_names {cmd_*} \
    -region [format "left:%.2f-%.2f" $channel_south $channel_north]
set_io_pin_constraint -pin_names {tile_*} \
    -region [format "right:%.2f-%.2f" $channel_south $channel_north]

# clk and rst_n take the middle of the south end, under the root gates
set_io_pin_constraint -pin_names {clk rst_n} \
    -region [format "bottom:%.2f-%.2f" [expr {$spine_centre - 10}] [expr {$spine_centre + 10}]]
set_io_pin_constraint -pin_names {pclk presetn apb_* scan_in* scan_out*} \
    -region [format "bottom:%.2f-%.2f" $spine_west [expr {$spine_centre - 10}]]
set_io_pin_constraint -pin_names {tck trst_n jtag_* test_mode scan_en} \
    -region [format "bottom:%.2f-%.2f" [expr {$spine_centre + 10}] $spine_east]
