====================================================
Run R8: vsc_pipe from the start with three repair rounds
====================================================

Run R8 built the partition from the committed files (RTL of ``3b997be``,
flow of ``17e97f0``) through the whole flow, with the routed-database
repair's third round (useful skew and driver isolation, first tried in
the trial R7) in the flow for the first time. Five threads, pinned to
five CPUs. Its build folder was lost when the machine was replaced during
its whole sign-off run, so it has no sign-off figures; run R9 repeats it
from the same files at the same thread count.

1 The repair stage's own readings
=================================

Each round reads sign-off's RC corners from its own extraction
(``flow/scripts/eco_extract.tcl``) and prints its setup slack at slow
before and after (``5_4_eco_N.log``)::

    round 1: routed -0.434 ns   repaired +0.054 ns
    round 2: routed -0.100 ns   repaired +0.104 ns
    round 3: routed -0.112 ns   3 clock nets given useful skew,
             2 drivers isolated, 20 nets rerouted
                                repaired +0.002 ns, hold +0.086 ns

The flow's final report (nominal RC, both corners) read setup WNS
+0.20 ns, TNS 0, 58% utilization and an IR drop of 3.32% over the flow's
own supply points. These are the flow's figures, not sign-off's.

2 What was passed before the stop
=================================

The whole ``signoff run --record`` (five threads) had passed lock,
design, size, placement, structure, grid, antenna and routing when the
machine was replaced. The rest did not run.

3 Picture
=========

``runs/r8_vsc_pipe_route.png``: the routed partition from the final
database, cache banks on the north and south edges, the transfer table
and tile SRAM at the port end (east).
