# ==============================================================================
# scan_replace.tcl : scan flops and clock-gate test enables
# ==============================================================================

# scan_replace crashes on IHP once the power grid exists, so it runs here,
# right after the floorplan.
set_dft_config -max_length 1200 -clock_mixing no_mix
scan_replace

# ------------------------------------------------------------------------------
# Test enables onto scan_en
# ------------------------------------------------------------------------------
# scan_replace leaves SCE open and synthesis tied the clock gates' SCE low.
# Both go to scan_en, whose port drives nothing in the RTL. Scan data inputs
# stay open until the chains are stitched.

set block   [ord::get_db_block]
set port    [$block findBTerm scan_en]
set scan_en [$port getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    $port connect $scan_en
}

set enables 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf* || ref_name == sg13g2_slgcp_1"] {
    set pin [[sta::sta_to_db_inst $cell] findITerm SCE]
    if {[$pin getNet] ne "NULL"} {
        $pin disconnect
    }
    $pin connect $scan_en
    incr enables
}
puts "scan_replace.tcl: $enables test enables on scan_en"

# tie cells left without a load
foreach cell [get_cells -hierarchical -filter "ref_name == sg13g2_tielo"] {
    set inst [sta::sta_to_db_inst $cell]
    set net  [[$inst findITerm L_LO] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}
