=====================================================================
Trial T18: the top's scan chains stitched by gated branch
=====================================================================

Run T17's tree repair inserted 1,249 hold buffers into a spine that then
did not route. Of the 34 endpoints that its log names, 31 are scan inputs,
because the chains are stitched by position and step between registers
behind different root gates. T18 repeats T17 from its floorplan with one
change: ``scan_stitch.tcl`` groups the registers of each clock by the root
gate that clocks them (``SCAN_BY_BRANCH = 1``, ``SCAN_BRANCH_ROOTS =
u_clkrst.*``) before the row serpentine. The change is on branch
``wt-tflow2`` (commit ``d8531ad``), not in the main line, because the
partition's placement key also holds ``scan_stitch.tcl``; the partition's
own ordering does not change, since it has no root gate.

It ran in a scratch folder from T17's floorplan database, ten threads
pinned to CPUs 5 to 14, to global route, with the partition's tree views
of R12 as T17.

The stitching step reported the core-clock registers by branch::

    free running 1,714    u_setup 3,880    u_drain 2,121    u_walk 1,684
    u_fetch 1,674         link registers 235 for each pipe

and nine chains of 1,334 or 1,335 registers (T17: 1,334 or 1,335).

==============================================  ==========  ==========
reading                                         T17         T18
==============================================  ==========  ==========
placement, after repair (flow's estimate)       -0.059 ns   -0.055 ns
tree, hold endpoints before repair              1,266       972
tree, hold buffers                              1,249       975
tree, worst hold before repair                  -0.406 ns   -0.401 ns
named hold endpoints that are scan inputs       31 of 34    7 of 17
tree, setup after repair                        -1.265 ns   -1.956 ns
global route, repair start                      -2.083 ns   -1.697 ns
global route, repair end                        -1.090 ns   -1.117 ns (crash)
==============================================  ==========  ==========

Stitching by branch takes the scan steps out of the hold repair, but most
of the hold endpoints remain: functional paths between branches, such as
``u_fetch/read_data`` and ``u_setup/operand_slice``, whose clocks differ
after the tree. The spine therefore stays crowded, and the next run needs
the branches' latencies brought together as well.

At global route the repair started from -1.697 ns on 927 endpoints
(worst ``u_cmd/_2106_/GATE``, a clock-gate enable of ``u_cmd`` as in
T17) and reached -1.117 ns after 2,520 moves, when OpenROAD stopped with
``Signal 11`` inside ``repair_timing`` (32 minutes into the step). No
global-route database was written. Nothing of T18 was routed in detail
or signed off, and its figures are the flow's estimates.
