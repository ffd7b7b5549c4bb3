==========================================================
Run R12: the partition's rebuild, stopped in its repairs
==========================================================

Run R12 rebuilt the partition from commit ``dddd9f2`` with every change of
the revision together: the fill port with slot and beat index, six scan
chains, the clock pin at twice the minimum width, diodes in front of the
SRAM inputs and the utilization definition at placement. Five threads,
pinned to CPUs 0 to 4, from synthesis.

The stages up to detailed routing followed trial P3::

    tree, flow's report        WNS -0.40 ns   TNS -5.35 ns
    global route               WNS -0.59 ns   TNS -5.14 ns, no overflow
    sram_diodes.tcl            538 diodes in front of SRAM inputs
    detailed route             0 violations, 0 antenna violations

The first repair round on the routed database read::

    eco.tcl: routed, setup -0.750 ns, hold -0.076 ns
    repair_design: 7 slew, 45 fanout and 1 capacitance violations,
                   81 buffers inserted in 52 nets
    eco.tcl: 1371 nets to reroute

and its own reading after repair was +0.055 ns. The second round's
extraction read -2.120 ns: the BIST data register's net into the
``A_BIST_DIN`` pins of the four macros now ran through a chain of about
twenty fanout buffers (``fanout27716`` to ``fanout27776``, one
``sg13g2_buf_1`` of eight loads after another). A diode at every driven
SRAM input had put 45 nets over the Liberty fanout limit of 8, and the
round's ``repair_design`` mended the fanout by chaining buffers on nets
that the placement had already buffered into a tree. The second round then
inserted 552 hold buffers and stopped in the incremental global route::

    [ERROR GRT-0232] Routing congestion too high.

Fix: ``sram_diodes.tcl`` places a diode only while the net stays within
the fanout limit. On R12's tree database that gives 331 diodes and leaves
207 inputs on full nets without one; the two inputs that the stricter
antenna deck failed in R11 (``A_BIST_REN`` of the transfer table and
``B_DIN[30]`` of the tile SRAM) keep theirs. The run was started again
from the tree (run R12b, commit ``fb0fdd7``), since the script is part of
the stage's key. Whether the 207 inputs without a diode pass the stricter
deck is checked on R12b's GDS.

Nothing of R12 was signed off.
