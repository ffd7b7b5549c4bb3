=====================================================================
Run T25: the top on the core-state synchronizer mend (stopped)
=====================================================================

Run T25 built the top from synthesis on the RTL of commit ``a040f7e``, in
which the pclk and tck copies of the core reset state pass through
synchronizers without reset, with the flow of commits ``57fd9b7`` to
``d997176``: two repair rounds for the top and a last repair stage that
holds every clock change to the core-domain skew limit across the levels.
The partition is run R14, unchanged. The top ran at twelve threads on CPUs
0 to 11. The run was stopped in its second repair round, because the
reroute of the first round had made long nets several millimetres longer.
No sign-off was run on it, and run T24 (on the RTL of commit ``c0f0a6e``)
stays the last laid-out and signed-off top.

1 Timeline
==========

UTC, 27 December 2026, from the stage logs.

=============================================  ==========  ==========  ===========
Step                                           Start       End         Time
=============================================  ==========  ==========  ===========
Synthesis and floorplan                        02:08       02:10       3 min
Placement                                      02:10       02:39       29 min
Tree                                           02:39       02:57       18 min
Global route                                   02:57       03:43       46 min
Detailed route, three antenna repairs          03:43       05:16       93 min
Repair round 1, first try (DRT-0352)           05:16       05:43       27 min
Repair round 1                                 05:44       06:06       22 min
Repair round 2 (stopped)                       06:08       06:14       6 min
=============================================  ==========  ==========  ===========

2 Placement, tree and routing
=============================

The placement's own repair ended at +0.003 ns, and global routing ended with no
overflow at 39.7% usage. The readings of each stage, against T23's (the
same flow up to routing, on the RTL before the mend):

===============================  ==================  ==================
Reading                          T23                 T25
===============================  ==================  ==================
Tree, estimated mean latency     4.46 ns             5.49 ns
Tree, setup after repair         -0.092 ns           -0.254 ns
Global route, setup after        -0.83 ns            -1.135 ns
repair (estimate)
Global route, hold after         not read            -0.281 ns
repair (estimate)
Detailed route, violations       0                   0
Routed wire                      7.24 m              7.50 m
Antenna repair in routing        179, 19, 0          174, 24, 3, 0
(violations a pass)
Extracted setup / hold before    -0.469 / -0.034 ns  -1.579 / -0.041 ns
the rounds
Slew and capacitance pins over   2 drivers           23 drivers
the limit before the rounds
===============================  ==================  ==================

The tree's delay chain ahead of the register tree is about 1 ns longer than
T23's (31 or more ``delaybuf`` stages against 26), which raised every
register's estimated latency by the same amount. The worst slew after
routing was 3.82 ns on ``u_setup/_50472_`` (to
``u_setup/writeback_matrix[27]``, limit 2.51 ns).

3 Repair rounds
===============

The first try of round 1 stopped in the detailed routing after its antenna
repair::

    [ERROR DRT-0352] Input route guides are congested.
    Error: eco.tcl, 252 DRT-0352

The reroute itself had allowed congestion, the antenna repair's own
global route had not. The top's rounds now pass ``-allow_congestion`` to
that repair (``flow/scripts/eco_top.tcl``, commit ``d997176``), and round
1 ran through: 23 drivers isolated, 109 hold buffers, setup -1.526 to
-0.366 ns in its own estimate, 981 nets rerouted, every partition trunk
joined after it. Its incremental global route ended congested::

    [WARNING GRT-0115] Global routing finished with congestion.

T24's four rounds never did. The second round's extraction then read
setup -4.905 ns, with slews up to 6.27 ns on ``u_drain``'s receive queue
of ``u_pipe3``. The routed wire of the first round's nets, from the
databases before and after it:

===============================================  ==========  ==========
Net                                              Before      After
===============================================  ==========  ==========
``u_drain/eco_driver_net_1022948`` (new)         -           5,809 um
``u_drain/eco_driver_net_722945`` (new)          -           5,067 um
``net1771``                                      738 um      4,619 um
``m_axi_rdata[11]``                              2,126 um    5,458 um
``net1803``                                      1,175 um    3,114 um
===============================================  ==========  ==========

Legalization moved no cell more than 30 um, so the added wire is the
reroute's, around congested regions. The first round's isolation buffers
sit beside their drivers and take the whole of a long net, and the
congested incremental route detoured those nets and others by several
millimetres. The second round would have isolated the same drivers again,
so the run was stopped there. A repeat of round 1 on a copy of the
routed database, stopped after its global route, met the same warning at
the same point (the rounds repeat exactly at twelve threads). Whether the
rounds' global route takes the flow's layer adjustments, and where its
congestion lay, was not read: the incremental route wrote no congestion
report.

4 The last repair stage on T24's rounds
=======================================

The new last repair stage (``eco_fix_top.tcl``) was tried on a copy of
T24's rounds database with T24's extraction, on CPUs 12 to 14, while T25
ran. T24's own delayed registers (two rounds of useful skew) were still in
it, so its window could not close. The stage's reading of the window before
its changes agreed with the flat timing of T24 within 0.031 ns at the slow
corner (``u_pipe1`` 3.751 against 3.782 ns, the latest register 4.813 ns
in both).

- First form: late registers' branches driven by stronger buffers up to
  ``sg13g2_buf_16``. After its reroute of 855 nets (which also ended
  congested) the next extraction read ``u_fetch/read_data[41]`` at 6.06 ns
  at slow, 1.2 ns of it new wire on two clock nets, and setup -2.5 ns.
- Second form (commit ``84521a9``), clock moves only, in the stage's own
  estimate: the window starts at 3.946 ns at slow, partitions 0, 1 and 2
  delayed by 0.19, 0.28 and 0.10 ns, 44 early clock nets delayed, 50 of 77
  stronger buffers put back because legalization moved them over 10 um;
  7 top registers left before the window and 12 after it. Its reroute was
  not tried.

5 Not run
=========

The last repair stage, the final stage, sign-off, the own scripts, the
netlist simulations and the views were not run on T25. The current RTL is
therefore not laid out. The databases up to detailed routing
(``5_3_fillcell.odb``) and the first round's result stay in the build
folder, and the stage keys of that flow are unchanged, so a later run can
start from them.

6 Trials on T25's databases after the run
=========================================

On 27 December, on copies of T25's build folder, at one to three threads
on CPUs 11 to 14 while run T26 ran (scratch scripts, not in the tree).

The reroute's capacity. A global route of all nets in a session that
loads the routed database (``5_3_fillcell.odb``) routed no net, since
every net had its wire, and printed its resources: Metal2 306,966 of the
786,296 tracks that the first global route had, derated by the layer
adjustment to 174,734; Metal3 442,753 to 286,553; Metal4 434,534 to
367,590; Metal5 735,159 to 637,687. The existing wires block their
tracks, and the floorplan's adjustments are then taken off what is left.
Round 1 repeated up to its global route with the adjustments at 100%,
50% and 0% of the floorplan's, measuring each rerouted net's guides
before and after (the sum of each guide's longer side, so about 1.4
times the wire):

===========================  ============  ============  ============
Adjustments                  100%          50%           0%
===========================  ============  ============  ============
Guides of the 981 nets       439 mm        427 mm        368 mm
(237 mm before)
Nets over 0.5 mm longer      89            79            69
Congestion warning           GRT-0115      GRT-0115      GRT-0115
===========================  ============  ============  ============

The isolation buffers' new nets are long by construction: the first
round's isolated drivers in ``u_drain`` sit near y = 840 um and drive
``g_receive[3]``'s queue registers near y = 1,640 um and a beat register
near y = 904 um. Commit ``639cbd1`` sets the adjustments to 0 for the
rounds' and the last repair stage's reroutes.

Round 1 with the adjustments at 0, through detailed routing (three
threads): detailed routing ended with no violation, and the next
extraction read setup -2.374 ns and hold +0.048 ns (the original round 1
led to -4.905 ns). The round still made the setup worse than before it
(-1.579 ns).

The last repair stage on that result, pass 1 (three threads), with the
partition's tree measured again from R14 (1.776 to 2.280 ns at slow,
0.787 to 0.994 ns at fast): the core-domain window read 1.809 ns at slow
and 0.760 ns at fast before it, from ``u_pipe2`` at 4.658 ns to
``u_walk/position[1][62]`` at 6.466 ns, with 424 top registers before
the window it chose (4.978 to 5.628 ns) and 157 after it. It delayed the
partitions by eight buffers (three for ``u_pipe0``, four for ``u_pipe2``,
one for ``u_pipe3``) and 101 groups of early registers, sized or
isolated the slow stages of the paths within 0.05 ns of setup, repaired
hold and isolated eight drivers over 95% of the capacitance limit: 233
clock changes, 54 data drivers, 38 buffers, 1,333 nets rerouted. Its
global route ended without a congestion warning and detailed routing
with no violation. Its own estimate after the changes read the window at
1.325 ns at slow, with 145 top registers late; the next extraction read
setup -0.005 ns, hold -0.081 ns, and the window 1.502 ns at slow and
0.789 ns at fast, the latest register ``u_walk/pick_position[0][88]`` at
6.462 ns. The registers behind the window are late by their own tree
branches, which the stage can only drive harder, so the window cannot
close on this tree.
