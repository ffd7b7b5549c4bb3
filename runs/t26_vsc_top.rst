=====================================================================
Run T26: the top on the walker's slice-test mend (in progress)
=====================================================================

Run T26 builds the top from synthesis on the RTL of commit ``7081e13``,
which adds to T25's (the core reset state's synchronizers without reset,
commit ``a040f7e``) the walker's slice test widened below slice 0
(``floor(kmax) >= -1``). Its flow is T25's with three changes: the
placement's setup repair runs again while a pass gains (commit
``947db4f``), and the repair rounds and the last repair stage reroute on
the tracks that the existing wires leave free, without the floorplan's
layer adjustments (commit ``639cbd1``). The partition is run R14,
unchanged. The top runs at twelve threads on CPUs 0 to 11 as
``flow/flow.mk`` pins it.

1 Timeline
==========

UTC, 27 December 2026, from the stage logs.

=============================================  ==========  ==========  ===========
Step                                           Start       End         Time
=============================================  ==========  ==========  ===========
Synthesis and floorplan                        07:43       07:46       3 min
Placement, first (one repair pass)             07:46       08:13       27 min
Tree, first (stopped)                          08:13       08:28       15 min
Placement, repair in passes                    08:29       09:28       59 min
Tree                                           09:28       09:53       25 min
Global route                                   09:53       10:26       33 min
Detailed route                                 10:26
=============================================  ==========  ==========  ===========

2 Placement
===========

The first placement's setup repair (``place_repair_top.tcl``) ended at
-1.254 ns with 328 endpoints failing and the resizer's warning that it
could not repair them all (RSZ-0062); T25's ended at -0.031 ns. The
worst paths ran through chains of ``sg13g2_buf_1`` fanout buffers and
across the spine: from ``u_drain``'s receive-queue read pointers to
``tile_tdata``, and from ``u_cmd/view_update`` through ``u_setup`` into
``u_walk/coefficient_selected``. A session of its own read the placed
database at -2.438 ns (total -661 ns) with the top's wire values; why it
reads lower than the stage did was not found. Two trials on that
database, one CPU each:

=============================================  ==========  ==========
Trial                                          WNS         TNS
=============================================  ==========  ==========
Placed database, as read                       -2.438 ns   -661 ns
The same repair once more                      -1.022 ns   -51 ns
Fanout buffers made ``sg13g2_buf_4`` first     -1.921 ns   -196 ns
(6,075 of them), then the same repair          -1.055 ns   -52 ns
=============================================  ==========  ==========

So the repair now runs again while a pass gains at least 0.02 ns, up to
three passes, and the run was stopped in its tree stage and restarted
from placement. The stage's own readings of the three passes:

=====  ==================
Pass   Worst slack
=====  ==================
1      -1.267 ns
2      -0.370 ns
3      -0.301 ns
=====  ==================

3 Tree and global route
=======================

The tree's estimated mean latency is 5.078 ns against a target of
5.070 ns, with group means from 4.991 to 5.303 ns (T25: 5.492 ns, group
means 5.402 to 5.825 ns). After the tree's repair the stage read setup
-1.088 ns and hold +0.050 ns (T25 -0.254 ns), with 1,363 hold buffers.

Global routing needed four extra iterations (T25 eleven) and ended with
no overflow at 38.3% usage. Its repair ended at setup -0.795 ns and hold
-0.132 ns in its estimate (T25 -1.135 ns and -0.281 ns). The worst
endpoint from placement on is ``u_walk/test_minimum[1][22]``: the path
from the test unit's sign bits through the pass decision into the next
operand select, whose cells lie along the whole spine (in the global
route's database it runs from y = 570 um to y = 2,302 um and back
several times). The walker's cells spread over the spine's height with a
standard deviation of about 600 um in both T25 and T26.
