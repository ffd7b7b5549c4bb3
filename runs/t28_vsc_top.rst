=====================================================================
Runs R15, T27 and T28: the partition again, a tree trial and the top
=====================================================================

This machine started with an empty build folder, so the partition was
built again (run R15) before the top could read its final views. While
it was built, trial T27 took the top through placement and the tree on
the partition's tree-stage views, and the repair rules of the routed
database were tried on copies of R15's routed partition and of the
flow's own gcd design. Run T28 then builds the top from synthesis on the
current RTL (the RTL of commit ``7081e13``, which holds both mends) with
the flow of commits ``8c8fdc4`` and ``b107108``.

Times are UTC, 27 and 28 December 2026, from the stage logs.

1 Partition, run R15
====================

``make flow-abstract-vsc_pipe`` in the project's checkout from an empty
build folder, five threads on CPUs 0 to 4 as ``flow/flow.mk`` pins them,
22:27 to 01:07. The partition's sources and flow are those of R14.

==================================  ==========  ==========
Step                                Start       End
==================================  ==========  ==========
Synthesis, floorplan, placement     22:27       22:33
Tree                                22:33       22:38
Global route                        22:38       22:50
Detailed route                      22:50       00:03
Four repair rounds                  00:03       01:03
Final stage and views               01:03       01:07
==================================  ==========  ==========

Detailed routing took 73 minutes (R13 58) beside trial T27 on CPUs 5 to
14. R15 repeats R14: the databases after global placement, the tree and
detailed routing carry the hashes of R12c's, R13's and R14's stage logs
(``bd8e6738``, ``ce1117bd``, ``25bc0529``), and the four repair rounds
read the same figures (routed -0.478, -0.149, -0.201 and +0.019 ns,
repaired +0.058, +0.191, +0.002 and +0.032 ns; 1,219, 249, 23 and 8 nets
rerouted). Its sign-off runs (``make signoff-pipe``, CPUs 12 to 14) started
at 01:09; section 7 gives what they read.

2 Trial T27: placement and tree on the tree-stage views
=======================================================

The top from synthesis on the RTL of commit ``7081e13`` with the flow of
commit ``ba21540`` (T26's), reading the partition's views after its tree
(``PIPE_VIEWS_FROM`` = the folder of R15's tree-stage views), at ten
threads on CPUs 5 to 14, 22:42 to 00:11. A layout on those views is a
trial only: run T11's sign-off found six obstruction differences between
that LEF and the routed partition's.

Placement's setup repair in passes read -1.420, -0.223 and -0.221 ns
(T26: -1.267, -0.370 and -0.301). After global placement the top's
modules lie as below (cell centres; the spine is about 770 um wide and
2,669 um high):

=========  =======  ==========  ========  ==========  ========
Module     Cells    Mean x      SD x      Mean y      SD y
=========  =======  ==========  ========  ==========  ========
u_setup    32,241   2,334 um    203 um      998 um    617 um
u_walk     10,144   2,445 um    175 um    1,123 um    596 um
u_drain     7,080   2,484 um    257 um    1,618 um    379 um
u_fetch     6,844   2,416 um    234 um    2,326 um    556 um
u_cmd       3,107   2,314 um    190 um    1,933 um    634 um
=========  =======  ==========  ========  ==========  ========

The tree's gate balancing (``clock_balance_top.tcl``) left the top's
register groups at 5.034 to 5.347 ns in the placement estimate (mean
5.117 ns), setup -1.204 ns after the tree's repair. The latest groups were
``u_cmd``'s view-word gates, each of 32 registers, and ``u_fetch/_8572_``.
Followed up the branch in the tree's database, the gate ``u_cmd/_2133_``
hangs behind ``clkbal_123``, a buffer of the balancing's own beside the
gate, whose input net comes 385 um from ``delaybuf_503_clk`` at the end of
the tree builder's delay chain; that net has eight sinks, the fanout
limit, and the net above it gives a 0.40 ns earlier clock where 0.21 ns
was wanted. In its last pass that judged it the balancing printed "no
earlier net within reach" for the gate. The balancing rejected every full
net and measured reach from the buffer beside the gate; a full net has
room where the buffers between it and the gate feed nothing else, since
they go after the move (commit ``8c8fdc4``). The same placement's tree
again with that rule:

===============================  ====================  ====================
Reading                          Tree of ``ba21540``   Tree of ``8c8fdc4``
===============================  ====================  ====================
Group means after balancing      5.034 to 5.347 ns     5.039 to 5.295 ns
Setup after the tree's repair    -1.204 ns             -1.204 ns
Gates with "no earlier net"      64                    69
===============================  ====================  ====================

The latest groups are still ``u_cmd``'s view-word gates (5.23 to 5.28 ns)
and ``u_fetch/_8572_`` (5.295 ns). ``u_cmd/_2179_`` and ``_2178_`` take
their clock from ``delaynet_504_clk``, a net of seven gates up to 400 um
from its ``sg13g2_buf_8`` driver, a stage of 0.24 ns, and the net above it
is full and not theirs alone. The last repair stage's walk up the late
registers' branch now passes clock gates to make such a driver stronger
(commit ``b107108``).

3 Repair on the routed database: two trials
===========================================

Both on copies, outside the flows.

gcd (the flow's own design on this kit, routed at one thread, clock at
1.55 ns for the trial): the SPEF read in a session gave -0.709 ns; a setup
repair (sizing and pin swaps) read -0.617 ns with 36 drivers partly
without parasitics; the SPEF read again gave -0.696 ns; the repaired
layout, rerouted and extracted afresh, read 0.012 ns better than the same
extraction of the unrepaired one (-0.536 against -0.548 ns). Sizing alone
keeps a net's parasitics (``replace_cell``); the loads that a repair moves
are timed with no wire.

R15's routed partition (``5_3_fillcell.odb`` and the first round's SPEF,
-0.478 ns), a first round's setup repair with the rules of
``eco_changes.tcl``, five buffers inserted in front of loads first so that
the reading again meets moved pins, on CPUs 12 to 14:

=========================================  ===================  ===================
Reading                                    sizeup, swap,        sizeup, clone,
                                           clone, split         split
=========================================  ===================  ===================
Repair's own reading, first repair         +0.058 ns            -0.021 ns
Read again from the SPEF                   -0.142 ns            -0.155 ns
Later repairs (read again)                 -0.187 ns            -0.139, -0.130,
                                                                -0.130 ns
Changed cells legalized, others locked     195 (171 new)        191 (171 new)
Farthest sized cell, put back              13.8 um, 2           7.6 um, 0
Nets rerouted                              392                  399
Rerouted and extracted afresh              -0.207 ns            -0.156 ns
=========================================  ===================  ===================

The reading again came within 0.02 to 0.03 ns of the fresh extraction;
the repair's own reading was 0.2 ns better than either. A later repair
from the honest reading can lose (first column), and the loop stops at a
gain under 0.005 ns but does not undo the repair that lost. The
partition's own first round (repair_design and one repair_timing,
legalizing every cell) rerouted 1,219 nets and read -0.149 ns at the next
extraction.

4 Smoke runs of the last repair stage
=====================================

``eco_fix_top.tcl`` of commit ``b107108`` has no routed top to run on
yet. It ran on a copy of trial T27's tree database with three changes
for the smoke run alone: the placement estimate in place of the SPEF
(also in the reading again), routing, antenna and fill commands skipped,
and no pin swaps in its setup repair; the partition tree was given as
R14's figures. The window, gate, sizing, useful-skew, hold, capacitance,
slew and legalization steps ran to the end without error: 193 changed
cells legalized with the others locked (173 new, 4 sized cells put back),
357 nets to reroute. With the window narrowed to 0.40 ns and the buffer
upsizing turned off, so that the gate move had late registers to take,
it judged five gates: three (``u_clkrst``'s drain and setup root gates,
``u_setup/_64480_``) spread wider than the window, and for
``u_cmd/_2179_`` and ``u_fetch/_8572_`` no net up the branch fitted. The
gate move itself (connection, window check, buffer removal) has not run
on any database.

5 Run T28
=========

``make flow-final-vsc_top`` in the project's checkout, twelve threads on
CPUs 0 to 11 as ``flow/flow.mk`` pins them, started at 01:07:54 after
R15's views, beside R15's sign-off runs on CPUs 12 to 14.

==================================  ==========  ==========
Step                                Start       End
==================================  ==========  ==========
Synthesis and floorplan             01:08       01:11
Placement (repair in passes)        01:11       01:57
Tree                                01:57       02:24
Global route                        02:24       02:43
Detailed route, antenna repairs     02:43       03:47
==================================  ==========  ==========

Placement repeats T26's: its repair passes read -1.267, -0.370 and
-0.301 ns, as T26's did, since the placement's inputs are the same. The
tree takes the balancing rule of commit ``8c8fdc4`` and from there the
run is T26's no more:

====================================  ==================  ==================
Reading                               T26                 T28
====================================  ==================  ==================
Group means after balancing           4.991 to 5.303 ns   4.984 to 5.303 ns
Setup / hold after the tree's         -1.088 / +0.050 ns  -1.344 / +0.022 ns
repair
Hold buffers at the tree              1,363               1,413
Global route: overflow, usage         0, 38.3%            0, 38.34%
Global route's repair, estimate       -0.795 / -0.132 ns  -0.692 / -0.081 ns
(setup / hold)
Worst endpoint at global route        ``u_walk/test_minimum[1][22]``, both
====================================  ==================  ==================

The balancing's late end did not move (5.303 ns both times): on this
placement the latest groups are again gates whose nets up the branch are
full or overshoot.

Detailed routing ended with no violation after four antenna repairs (5,
2, 1 and 0 violations found) at 03:47 (T26: 58 minutes, two repairs).

The extraction before the first repair round (sign-off's RC scaling) read
setup -1.042 ns and hold -0.213 ns (T26 -0.704 and -0.157 ns). The first
round, with the rules of ``eco_changes.tcl``:

============================================  ==================
Reading                                       Round 1
============================================  ==================
Drivers isolated or made stronger             15
Repair 1: own reading, read again             -0.787, -0.995 ns
Repair 2: own reading, read again             -0.917, -0.980 ns
Repair 3: own reading, read again             -0.915, -0.980 ns
Changed cells, legalized with others locked   219 (207 new), 4 put back
Nets rerouted                                 434 (T26's round 1: 1,627)
Incremental global route                      clean
============================================  ==================

Read again from the extraction, the round's repair (sizing, pin swaps,
cloning, load splitting; the buffering moves stay out, commit
``c04b394``) gained 0.06 ns on the walker's paths and no more. The
extraction after the round (before round 2) read setup -0.598 ns and hold
+0.026 ns (T26's round 1: -0.704 to -0.629 ns), 0.38 ns better than the
reading again. Whether the new routes of the 434 changed nets or an error
of the reading again (a pin swap moves a load that the SPEF still places
on its old pin) made that difference was not traced; on the partition
trials the reading again was within 0.03 ns. The worst path before the
round runs from ``u_walk/test_minimum[0][31]`` (y = 662 um) through the
test unit's gates to ``u_walk/test_step[0][25]``: a ``sg13g2_nand2_2`` at
y = 896 um drives a wire to a ``sg13g2_nor3_2`` at y = 2,192 um (0.91 ns),
the path climbs to y = 2,302 um and comes back to y = 956 um, about 3.3 mm
of wire between the walker's test cells, which placement spread over the
spine's height (section 2). That is a placement cause, which sizing on
the routed database does not reach.

The second round read the extraction at -0.598 / +0.026 ns; one repair,
read again, took setup to -0.461 ns (a second gained nothing); 22 cells
changed (6 new, 2 sized cells put back) and 47 nets were rerouted.
Trunk widening and every trunk guard passed. The last repair stage
started at 04:15; its first pass read the rounds' database at setup
-0.644 ns and hold +0.050 ns, and a core-domain window of 0.797 ns at
slow (4.414 ns at ``u_pipe1``'s first register to 5.211 ns at
``u_drain/g_receive[3].u_queue.storage[4][50]``; T26 0.962 ns before this
stage) and 0.342 ns at fast, with the partitions at 4.414 to 4.957 ns at
slow. The partition tree measured from R15's final database is R14's
(1.776 to 2.280 ns at slow, 0.787 to 0.994 ns at fast). The session ended
in that pass. The build folder keeps the rounds' database
(``5_6_rounds.odb``) with the stage keys of commit ``b107108``, so the last
repair stage can start from it.

6 Not run
=========

Nothing after the stages named above was run on T28: the last repair
stage did not finish a pass (so the gate move has not run on a routed
top), and the final stage, sign-off, the own scripts, the netlist simulations or the
views. No picture of T28 is committed: its placement is T26's
(``t26_vsc_top_place.png``), and the route and clock pictures come from
the final stage. Trial T27 was not routed.

7 Partition sign-off, run R15
=============================

``make signoff-pipe`` (CPUs 12 to 14, three threads), the whole run with
``--record`` from 01:09 (2 h 4 min)::

    SIGNOFF PASS vsc_pipe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote 24 figures to ``runs/signoff.csv``, every one equal to
the committed (R14's), so the file did not change. The BIST and idle-window runs followed
(``--only power,ir`` and ``--only power``): BIST 49.27 mW with IR drop
0.124%, idle window 0.015 mW, as R14's. Render: setup +0.038 ns at slow, hold +0.049 ns at
fast, 40.07 mW, IR drop 0.131%, as R14's.
