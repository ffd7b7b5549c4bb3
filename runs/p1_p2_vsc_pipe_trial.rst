=====================================
Runs P1 and P2: vsc_pipe trial layout
=====================================

Both runs took the partition from its first synthesis through detailed
placement with OpenROAD-flow-scripts, four threads, both corners loaded, scan
flops replaced before the grid and the four chains stitched after global
placement. Timing is the flow's own estimate after placement, at the slow
corner with ideal clocks and 5% derates. No clock tree, routing or sign-off
timing was run.

Synthesis gave 41,715 cells (38,720 without the ABC buffers), 7,034 flops,
98 clock gates and 657,052 um2 of cells beside 500,343 um2 of macros. The
plan counted 17,000 cells and about 3,000 flops.

Run P1
======

The floorplan was sized from the scan netlist at 53%. The flow reported::

    [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
    worst slack max -0.09 / tns max -0.09 (ideal clocks)
    Endpoint u_banksched/bank1_word[15]: A_DOUT[15] 6.79 ns, then four wire buffers, 1.13 ns of wire
    check_floorplan: FAIL utilization 57.2%

Placement added ties, port buffers and repair buffers (about 96,000 um2), so
a core sized from synthesis ended at 57%. Timing-driven placement also pulled
the SRAM read registers toward their fanout, although the read leaves only
about 1.1 ns of wire after the macro's 6.95 ns clock-to-output.

The core was resized from the placed area, and a hook (capture_flops.tcl,
after global placement) now puts every register whose D pin is an SRAM output
in front of that pin, outside the 40 um keep-out, before repair.

Run P2
======

::

    capture_flops.tcl: 223 SRAM read registers moved to their pin edges
    place_checks.tcl: 0 unmatched names, 0 unconstrained endpoints
    worst slack max 0.11 / tns max 0.00 / worst slack min -0.57 (ideal clocks, before CTS)
    check_floorplan: all rules met except FAIL longest chain has 1729 registers, at most 1200

The table compares the two runs.

======================  ===================  ===================
Figure                  P1                   P2
======================  ===================  ===================
die (um)                1886.88 x 1266.30    1958.40 x 1315.44
placed cells            51,773               51,509
cell area (um2)         826,982              824,540
utilization             57.2%                52.9%
setup WNS / TNS (ns)    -0.09 / -0.09        +0.11 / 0.00
bank 1 read slack (ns)  -0.09                +0.33
hold WNS, ideal (ns)    -0.58                -0.57
global placement        431 s, diverged      296 s
======================  ===================  ===================

.. image:: p2_vsc_pipe_place.png

Open after P2: the chains hold 1,729 registers each against the plan's
about 1,200, hold is not repaired before the clock tree, and the global
placer's congestion estimate of 1.15 on Metal2 to Metal4 is a risk for
global routing. Both runs used the RTL before the fetch queue was set to 8
entries and the polygon queue to 12.
