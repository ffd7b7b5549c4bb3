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
