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

UTC, 27 December 2026, from the stage logs; the first placement's end and
the first tree's start, whose logs the restart overwrote, are estimates.

=============================================  ==========  ==========  ===========
Step                                           Start       End         Time
=============================================  ==========  ==========  ===========
Synthesis and floorplan                        07:43       07:46       3 min
Placement, first (one repair pass)             07:46       08:13       27 min
Tree, first (stopped)                          08:13       08:28       15 min
Placement, repair in passes                    08:29       09:28       59 min
Tree                                           09:28       09:53       25 min
Global route                                   09:53       10:25       32 min
Detailed route, two antenna repairs            10:25       11:23       58 min
Repair round 1                                 11:23       11:47       24 min
Repair round 2                                 11:47       12:06       19 min
Trunk widening and guard                       12:06       12:07       1 min
Last repair stage, two passes, guard           12:07       13:01       54 min
Final stage (fill, report, GDS)                13:01       13:08       7 min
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

4 Detailed routing and repair rounds
====================================

Detailed routing ended with no violation after two antenna repairs (162
and 15 violations found, 243 and 35 diodes; then none). The extraction
before the rounds read setup -0.704 ns and hold -0.157 ns (T25 -1.579 ns
and -0.041 ns), with 14 slew and capacitance drivers (T25 23).

========================================  ==================  ==================
Reading                                   Round 1             Round 2
========================================  ==================  ==================
Extracted setup / hold before the round   -0.704 / -0.157 ns  -0.629 / -0.227 ns
Drivers isolated or made stronger         14                  7
Sized, pin swaps, hold buffers            33, 55, 34          51, 86, 66
Own estimate after the repair             -0.297 / +0.050 ns  -0.330 / +0.050 ns
Nets rerouted                             1,627               692
Incremental global route                  congested           clean
                                          (GRT-0115)
Detailed route, antenna repair            clean; 12 found,    clean; 4 found,
                                          20 diodes, clean    11 diodes, clean
========================================  ==================  ==================

Both rounds rerouted with the layer adjustments at 0 (commit
``639cbd1``). The first round's global route still ended congested, but
the next extraction read setup 0.075 ns better than before the round
(T25's first round, with the adjustments, had led to -4.905 ns). Hold
got worse through each reroute. Every partition clock trunk was joined
after each round and after the trunk widening.

5 Last repair stage
===================

The partition's tree, measured again from R14's final database, reads
1.776 to 2.280 ns at slow and 0.787 to 0.994 ns at fast. Readings of
``eco_fix_top.tcl`` (window: the core-domain clock window across both
levels, from the stage's own extraction at sign-off's RC scaling; the
stage's estimate agreed with the own flat timing within 0.031 ns on
T24, and the flat timing was not run on T26):

====================================  ====================  ====================
Reading                               Pass 1                Pass 2
====================================  ====================  ====================
Extracted setup / hold before         -0.700 / +0.041 ns    -0.785 / -0.020 ns
Window before, slow / fast            0.962 / 0.479 ns      0.855 / 0.481 ns
Partitions at slow, before            4.355 to 4.911 ns     4.555 to 5.181 ns
Window chosen at slow                 4.501 to 5.151 ns     4.531 to 5.181 ns
Top registers before / after it       709 / 68              72 / 67
Window after the clock moves, slow    0.834 ns              0.825 ns
(own estimate)
Setup after sizing, useful skew       -0.505, -0.320 ns     +0.057, +0.057 ns
(own estimate)
Nets rerouted, global route           1,085, congested      845, congested
                                      (GRT-0115)
====================================  ====================  ====================

In pass 1 the partitions were delayed by two buffers each, 149 groups of
early top registers by one to three buffers, and 40 registers short of
setup got a delay cell inside the window. The 68 late registers are
``u_cmd``'s ``view_words`` banks behind the clock gates ``u_cmd/_0954_``
and ``_0956_``: their leaf buffers were made ``sg13g2_buf_16`` and the
registers stayed late, since the delay lies at the gates, above the
buffers that the stage strengthens. Pass 1's reroute ended congested,
and its estimate of -0.320 ns read -0.785 ns at the next extraction. The
worst paths are the walker's operand selects, from ``u_cmd/view_update``
through ``u_setup`` into ``u_walk/coefficient_selected``, whose cells
lie along the spine (section 3).

In pass 2 the partitions and 72 early top registers were brought into
the window, the same 67 ``u_cmd`` registers stayed late, and the sizing
reached +0.057 ns in the stage's own estimate; its reroute of 845 nets
again ended congested. Every trunk was joined after the stage.

6 Result
========

The final stage's report (the flow's own extraction at nominal RC) reads
setup -0.052 ns on one endpoint, hold +0.006 ns, 36 slew and 6
capacitance pins over their limits. The last repair stage's extraction
of the final routed database (``5_route.odb``, sign-off's RC scaling of
1.12 and 0.88, read with a scratch copy of that stage stopped after its
first readings) gives:

==================================  ==================
Reading                             T26, final
==================================  ==================
Setup at slow                       -0.501 ns
Hold at fast                        +0.046 ns
Core-domain window at slow          0.827 ns (4.536 to 5.363 ns)
Core-domain window at fast          0.478 ns
Latest register                     ``u_cmd/view_words[508]``
Partitions at slow                  4.556 to 5.185 ns
==================================  ==================

So T26 is a layout of the current RTL that misses setup by about 0.5 ns
at sign-off's corner and the core-domain skew limit (0.827 ns against
0.7; the best figure stays T22's 0.740 ns). The own flat timing was not
run on it.

7 Pictures
==========

``t26_vsc_top_place.png`` is the placement check's image of the placed
database, ``t26_vsc_top_route.png`` and ``t26_vsc_top_clocks.png`` the
final stage's ``final_routing`` and ``final_clocks`` images, reduced with
ImageMagick (``convert IMAGE -resize 900x -colors 256 PNG8:OUT``).

8 Not run
=========

Sign-off, the own scripts (flat timing among them), the netlist
simulations and the views were not run on T26, since it misses setup.
Its databases stay in the build folder with the stage keys of commit
``955e743``'s flow.
