=======================================================
Runs F1 to F5: the top's long paths fixed in the RTL
=======================================================

RTL freeze was declared from commit cdacbb9. The walker and the setup
engine were changed after it because run T5 (see the record of run T4)
placed the top at a worst setup slack of -2.11 ns, against the bar of
-0.43 ns after placement, with these endpoints first::

    repair_timing: final WNS -1.530, TNS -1097.9, worst endpoint u_pipe2/scan_en
    worst slack max -2.110
    u_walk/test_maximum[2][31]      -2.11
    u_setup/stage2_low[38]          -1.83   the multiplier's second stage
    u_setup/linear_row[0][72]       -1.82   the linear unit's Horner step
    u_setup/next_texture[0][72]     -1.58
    u_setup/corner_slice[8]         -1.58

Every change keeps the cycle behaviour of both units. The work items and
polygon descriptors of every bench case were recorded before and after each
step and matched bit for bit, and the workload run took 12,097 clocks
throughout.

1 Diagnosis
===========

Synthesis maps for area (``ABC_AREA``) against the whole period, so ABC
turns every adder into a ripple chain, whatever the RTL's structure. In the
T5 database a 32-bit ripple between two registers takes about 6.2 ns once
placed, where ABC's own model gives about 2.8 ns. The global placement is
not timing-driven, and repair builds the fanout of a wide select as a tree of
``sg13g2_buf_1``. Any select, multiplexer or third operand in front of a
32-bit adder therefore misses. The walker's worst path shows both::

    u_walk/row_pipe[0][4]/Q                     0.35
    u_walk/fanout12188/X  (buffer tree)         2.60
    u_walk/_08601_/Y      (4:1 row select)      2.76
    ... 32-bit ripple, nand2/nand3 ...          9.83
    u_walk/test_maximum[2][31]/D               10.00   slack -2.11

The linear unit's path was mostly wire and buffering: ``linear_corner``
drove 477 selects through a tree of 2.25 ns, one ``sg13g2_a221oi_1`` took
1.34 ns on a long net, and repair put a string of 30 ``rebuffer`` cells on
the way to the four-operand adder. The multiplier's second stage summed a
17 x 32 product with a 41-bit carry chain.

2 Fix
=====

Each long path was cut so that no carry runs through more than one 32-bit
adder fed straight from registers, and no wide select sits in front of an
adder.

===================  ==========================================================
Unit and path        Change
===================  ==========================================================
Walker, row test     The picked pipe's row values are registered with the pick,
                     so the operand stage adds from registers. The start of a
                     mask only cancels the pick.
Walker, test sum     The min/max select of each row is registered a clock
                     ahead (``step_maximum``).
Walker, mask step    The coefficient for 7 x a_j is selected a clock ahead
                     (``coefficient_selected``). The sum step's count compare
                     is registered on the idle half of each step.
Walker, requests     The scan request and the tile accept use the registered
                     ``prepared_flag``, which takes ``view_ready`` of the
                     setup engine off both paths (reason in the RTL).
Multiplier           Stage 2 keeps a sum and a carry word from a carry-save
                     tree of the partial products. The result stage adds the
                     addends and resolves 20 bits, the write-back resolves 28.
Linear unit          Rows kept as sum and carry words, one carry-save step a
                     digit, the final addend on the last digit, the tile
                     origin as an eighth on the first. Term gates are
                     registered from the next state.
Slice range          The tolerances are folded into the registered sums and
                     the empty test compares in parallel.
Engine rows          The x and y rows swap places every clock, and each steps
                     its low half on the way out and its high half on the way
                     back. The vertex adds take their low-half carries from
                     the operand stage, which also removes 144 flops.
Edge crossing        The plane's low half is fixed for a brick, so the corner
                     distances take a 16-bit difference a slice and three
                     flags a corner, made during the product steps.
Clip                 The pass test needs no minimum or maximum, and the x
                     clip is taken on the x clock.
Engine hold          Reduced to the link's room for the waiting polygon.
View program         Operand selects one-hot and registered; the sums, the
                     base rows and the cross steps take one more clock each,
                     and edge rows are written a clock after their sum.
===================  ==========================================================

Assertions were added for the timing assumptions that the changes rely on:
``scan_prepared`` and ``pick_settled`` in the walker and
``edge_write_order`` in the setup engine. Each was seen to fail in a
simulation of a deliberately broken copy.

3 Runs
======

Each run synthesized the working tree and placed the top on its floorplan
with the views of run R4, then ran the flow's placement repair step, four
threads::

    make flow-place-vsc_top FLOW_BUILD=build/timF \
        PIPE_VIEWS_FROM=/var/cache/riverton-vsc/views_r4 FLOW_CPUS=11-14 FLOW_CORES=4
    make -C $FLOW_HOME ... do-3_6_place_repair_timing

Slacks come from OpenSTA on the repaired database with placement
parasitics, ideal clocks, slow corner, OCV derates and 0.25 ns uncertainty.
The logic cells are those of ``synth_stat.txt`` without buffers and ties.
F1 held the walker, multiplier, range and engine changes, F2 the view
program and clip, F3 the carry-save linear unit, F4 the remaining edge,
base and cross splits. F5 added copies of the origin's step flag and split
the edge sum, and is not part of the RTL, because it measured no better.

The table compares the runs with T5.

==================================  ========  ========  ========  ========  ========  ========
Figure                              T5        F1        F2        F3        F4        F5
==================================  ========  ========  ========  ========  ========  ========
repair_timing final WNS (ns)        -1.530    -1.463    -1.395    -1.515    -1.348    -1.306
repair_timing final TNS (ns)        -1097.9   -351.9    -340.3    -360.7    -309.3    -317.1
worst slack, report (ns)            -2.11     -1.45     -1.86     -1.51     -1.33     -1.61
endpoints below -0.43 ns            1,224     86        97        194       20        126
worst in walker and setup (ns)      -2.11     -1.13     -1.86     -1.26     -0.81     -1.61
u_walk/test_maximum (ns)            -2.11     +0.26     -0.19     -0.25     -0.06     > +0.3
u_setup multiplier stage 2 (ns)     -1.83     -0.02     > +0.3    -0.07     -0.31     > +0.3
u_setup linear unit rows (ns)       -1.82     -0.06     -1.63     -0.01     +0.17     -0.49
u_setup/next_texture (ns)           -1.58     +0.04     -0.58     > +0.3    > +0.3    > +0.3
u_setup/corner_slice (ns)           -1.58     +0.11     -0.01     > +0.3    > +0.3    > +0.3
top logic cells                     49,710    48,258    47,306    49,521    49,019    48,584
==================================  ========  ========  ========  ========  ========  ========

T5's cell count is that of its own synthesis (run A1 gave 49,563 before
the registered write-back of run T4). The five endpoints of T5 meet or stay
within 0.31 ns in F4, and 1,224 endpoints below -0.43 ns became 20. The
slack of a given path moves by up to 1.5 ns from one placement to the next,
because the placement is not timing-driven: the linear unit was -1.63 ns in
F2 and +0.17 ns in F4 with the same arithmetic, and the texture origin
ranged from -0.02 to -1.61 ns.

4 What is open
==============

The bar is not met. The worst endpoints of F4 are outside these units:
``scan_en`` into the partitions' pins (-1.18 to -1.33 ns), which the flow's
constraints time at the core clock with an input delay of 4.0 ns, and
``u_drain`` (-1.09 ns on ``tile_tdata`` from the receive queue's read
pointer, and paths from ``tile_tready`` with its 3.8 ns input delay). In the
walker and setup engine the texture origin (a five-operand sum, -0.81 ns)
and the stage that clips the polygon box (-0.33 ns) are left. Both would
need a pipeline stage, and one more clock a brick in the setup engine cost
1% of throughput in a trial (12,223 clocks), as did one more in the brick
preparation. Preparing the next job one clock earlier lost 2.4% instead
(12,395 clocks), because it changed which pipe was served.

The bench compares images, not descriptors, so it does not see a polygon
box that moves within its two-pixel margin. One such error made while
splitting the cross-step sum passed every bench case with a throughput of
1.158 and was found only by the descriptor comparison. The mutant run on
the final RTL is given in the project's sign-off record of this change.

Not run: the clock tree, routing and sign-off timing of these databases.
