====================================
Runs T1 and T2: vsc_top trial layout
====================================

The top was synthesized with the four partitions as hard blocks, read
through the abstract of the placed partition (run P2), whose views were
written one corner a session. It gave 70,755 cells (59,073 without the ABC
buffers), 11,183 flops and 242 clock gates, against a plan of 13,000 cells.
The walker and setup engine alone were over 60,000 cells in this version.
The die was sized from the partitions and a spine at 60%, 4769.28 x 2706.48 um
with an 812 um spine, against the plan's 3,500 x 2,220 um.

Run T1
======

Timing-driven global placement stopped making progress inside its first
non-virtual repair::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    0 | +0.0% | 0 | 0 | 0 | 71771     (no progress line for 8 minutes)

The run was stopped, and the top was placed without timing-driven global
placement, leaving repair to the resize step.

Run T2
======

::

    Took 327 seconds: global_placement ... -routability_driven
    Took 965 seconds: repair_design -verbose -match_cell_footprint
    place_checks.tcl: 0 unmatched names, 0 unconstrained endpoints
    worst slack max -19.85 / tns max -43926.12 / worst slack min 0.09
    Worst path: u_cmd/volume_dims[2] -> u_walk/sum_row[2][28], 67 stages, arrival 27.73 ns

The worst path is logic depth in the walker of that version, an RTL matter.
The next two came from ``test_mode``, which the flow's SDC left free, so the
reset synchronizers' test bypass made it the root of the whole reset tree.
The top's flow SDC now holds ``test_mode`` at 0 (shift mode still sets it to
1). The boundary capture hook assumed macro pins on a north or south edge,
while the partitions' pins are on their east and west edges, so 536 boundary
registers were placed above and below the partitions; the hook now takes the
macro edge nearest each pin. Neither fix has been rerun.

.. image:: t2_vsc_top_place.png

Open after T2: the top's size (more than five times the plan), its setup
timing, and a rerun with the reduced walker and setup engine.
