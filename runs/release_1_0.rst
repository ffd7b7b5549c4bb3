=====================================================================
Release 1.0: both levels from a clean checkout, runs R13 and T22
=====================================================================

Release 1.0 is one ``make signoff`` of commit ``174e36c`` in a fresh clone
with an empty build folder, followed by ``make views`` and ``make
views-check`` in the same checkout. The partition's build is run R13 and
the top's is run T22. Threads and CPUs are those that ``flow/flow.mk`` and
the Makefile pin: the partition at five threads on CPUs 0 to 4, the top at
twelve on CPUs 0 to 11, the partition's sign-off on CPUs 12 to 14 beside
the top's flow, and the top's sign-off on all fifteen::

    git clone <repository> checkout && cd checkout
    ln -s <empty folder> build
    make signoff; make views; make views-check

1 Timeline
==========

The stages ran as below (UTC, 26 December 2026, times from the stage
logs and the run's own log).

=============================================  ==========  ==========  ===========
Step                                           Start       End         Time
=============================================  ==========  ==========  ===========
Partition, synthesis to placement              02:58:40    03:05:42    7 min
Partition, tree                                03:05:42    03:07:17    2 min
Partition, global route                        03:07:17    03:14:15    7 min
Partition, detailed route                      03:14:15    04:12:32    58 min
Partition, four repair rounds                  04:12:36    05:06:04    54 min
Partition, final stage and views               05:06:04    05:09:32    3 min
Top, synthesis to placement                    05:09:32    05:26:53    17 min
Top, tree                                      05:26:53    05:35:39    9 min
Top, global route                              05:35:39    05:48:55    13 min
Top, detailed route                            05:48:55    06:22:23    34 min
Top, four repair rounds and trunk widening     06:22:28    07:00:53    38 min
Top, final stage                               07:00:53    07:04:48    4 min
Partition sign-off (whole, BIST, idle)         05:08       07:03       115 min
Top sign-off (whole beside BIST and idle)      07:05       07:51       46 min
Own scripts beside the netlist simulations     07:51       08:27       36 min
Views and their read-back                      08:27       08:42       15 min
=============================================  ==========  ==========  ===========

2 Partition, run R13
====================

R13 repeats R12c exactly. The databases after placement, the tree and
detailed routing carry the same hash as R12's stage logs (``bd8e6738`` after
global placement, ``ce1117bd`` after the tree, ``25bc0529`` after detailed
routing), and the global route log differs from R12's only in its run
times. The four repair rounds read the same figures as R12c's (routed
-0.478, -0.149, -0.201 and +0.019 ns, repaired +0.058, +0.191, +0.002 and
+0.032 ns), so the repair rounds' global route, which may now end
congested, was never congested here. The partition's figures in the README
are therefore those of R12c and R13 alike.

The whole sign-off ended::

    SIGNOFF PASS vsc_pipe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable in a clone outside the project's working
folder, since the command finds the locked limits beside the checkout.
The same commit's ``signoff run --only lock`` in the project's checkout
passed at both levels (the limits files are those of commit ``174e36c``).
``record`` found every figure equal to R12c's, so ``runs/signoff.csv`` was
left unchanged. Setup is +0.038 ns at slow, hold +0.049 ns at fast, render
power 40.1 mW with IR drop 0.131%, BIST power 49.3 mW with 0.125%.

3 Top, run T22
==============

T22's placement is T20's and T19's: the stage hashes after global
placement, resizing and detailed placement are those of T20's logs. The
tree stage's log is that of trial T21 but for its paths, since T21 took
the same flow on the same partition views. Detailed routing differed a
little from T21's (routed setup -0.001 ns and hold -0.024 ns against
+0.003 ns and -0.025 ns), so the repair rounds went their own way:

=====  =======================  =======================  ===================
Round  Routed (flow's           Repaired                 Nets rerouted
       extraction)
=====  =======================  =======================  ===================
1      -0.001 ns, hold -0.024   +0.074 ns, hold +0.050   1,020
2      -2.095 ns, hold +0.009   +0.037 ns, hold +0.050   197
3      +0.043 ns, hold +0.045   +0.043 ns, hold +0.045   0
4      +0.043 ns, hold +0.045   +0.043 ns, hold +0.045   0
=====  =======================  =======================  ===================

Every incremental global route ended without congestion, and every
reroute was clean. The second round again read a poor database after the
first round's reroute (as in T21), and its own repair mended it. The
trunk step found no trunk path narrower than its rule.

T22's whole sign-off ended::

    SIGNOFF FAIL vsc_top (not signed off): 24 passed; failed: routing, lvs, parasitics, electrical; open: goals; not applicable: lock, frozen, rebuilt, faults, record

Three of the failures are one net, u_pipe3's clock trunk::

    fail opens: 1 of 78311 signal nets open: u_clkrst.g_gate[3].u_gate.gated_clk (u_pipe3/clk on Metal3 at 2791.220 1062.600 um does not reach u_clkrst.g_gate[3].u_gate.u_cell/GCLK)
    fail opens: 1 opens: u_clkrst.g_gate[3].u_gate.gated_clk is in 2 pieces, the smallest with u_clkrst.g_gate[3].u_gate.u_cell/GCLK (2766.96, 1064.07)
    fail slow_1p08V_125C: 1 of 78269 loaded nets have no or partial parasitics (unrouted or open?): u_clkrst.g_gate\[3\].u_gate.gated_clk

``electrical`` failed only because its pending row, T20's driver at
344.2 fF, had nothing under it: the four repair rounds mended it, and the
row is removed. Every capacitance, slew and fanout item passes.

The net runs about 18 um from the root gate's output to the partition's
clock pin. After detailed routing (``5_2_route.odb``) it was whole: Metal3
at the trunk rule along y = 1062.18 um from the gate's via stack at x =
2770.56 um to a jog onto the pin. In the repaired database
(``5_route.odb``) it has been routed anew, at y = 1062.60 um, and holds
only the pin's own 1.7 um of Metal3, a short stub up from the gate at x =
2771.66 um and the via stack: the 17.6 um between x = 2771.66 and
2789.28 um is not drawn. Detailed routing counted no violation for it,
since the router's count does not cover opens, and the flow has no
connectivity check between the repair rounds and the final stage. The
gate's master, location and nets are the same in both databases, so the
net was not on the repair's own list for a changed cell; why it was
routed anew is not traced. Trial T21's repaired database, made with the
same flow, has the same open, which means that T21's reading of no narrow
trunk path (section 9 of the T20 record) came from the missing wire.
T20, with one round of the earlier repair script, had the whole net.

The other figures of T22's sign-off, with T20's beside them:

=====================================  ==================  ==================
Figure                                 T20                 T22
=====================================  ==================  ==================
Setup, slow                            +0.072 ns           +0.043 ns
Hold (worst corner)                    +0.015 ns (fast)    +0.041 ns
Port registers from the mean, slow     0.355 ns            0.310 ns
Clock slew, typical                    121.2 ps            116.6 ps
Clock latency, slow                    4.09 ns             4.20 ns
Capacitance                            344.2 fF on one     none over
                                       pin
Power, render / BIST / idle            204.9 / 169.3 /     207.3 / 169.4 /
                                       165.3 mW            165.4 mW
IR drop, render / BIST                 0.388% / 0.316%     0.400% / 0.302%
Wire                                   7.09 m              7.12 m
=====================================  ==================  ==================

The slack and clock figures of the partition's pin at ``u_pipe3`` rest on
the partial parasitics of the open net.

4 Own scripts and netlist simulations
=====================================

The own scripts ran beside the netlist simulations after the sign-off
runs, on the release's databases and the sign-off runs' extraction.

===============================  ==============================================================
Check                            Result
===============================  ==============================================================
sim-scan-pipe, sim-scan-top      pass: 6 chains of 1,167 or 1,168 in the partition; 35 chains
                                 of 60, 90, 1,167, 1,168, 1,334 and 1,335 at the top, flushed
sim-bist                         pass: APB and TAP runs, the stuck bit in macro 6 reported
sim-reset-x                      pass: no control output X or Z after minimum resets
sim-blend                        pass: read to write-back at most 3 clocks against 5, 4 pipes
utilization                      pass: partition 53.0% at placement (57.9% routed), channels
                                 37.8 um
idle_power                       pass: 5.14 mW idle, 3.0% of 173.72 mW
current_density                  pass: 24.0% of the DC limit at worst (top Metal1, BIST),
                                 partition 17.2%
supply_maps                      pass: eight maps; worst IR at 1.25 x peak 6.0 mV (top render),
                                 5.54 mV (top BIST), 1.87 mV (partition BIST)
clock_trunks                     pass on all four trunks, which is wrong for ``u_pipe3``
flat_timing                      fail: skew 0.740 ns at slow (func, shift, bist), 0.335 ns at
                                 fast; setup -0.076 ns at slow (func, bist) on a reset recovery
                                 check into ``u_pipe2``; hold +0.071 ns slow, +0.041 ns fast
antenna_strict                   fail: 50 markers of Ant.b at five gates, ten each (three
                                 partition gates as in R12c, two top gates not traced)
===============================  ==============================================================

The trunk check reads the segments drawn on each trunk net and holds
their width and spacing to the rule. It does not ask whether they join
the root gate to the pin, so the open trunk passed with its three
segments. The sign-off's routing, LVS and parasitics checks found the
open. After the run the check was changed (commit ``34a6550``) to follow
each trunk net's shapes, vias joining their two metals, from the driver's
pin to every load pin. On T22's final database it now fails::

    FAIL clock_trunks: u_pipe3: trunk net u_clkrst.g_gate\[3\].u_gate.gated_clk is open, its shapes do not join the driver to u_pipe3/clk

and the three other trunks pass. On T20's final database, whose trunks
LVS found whole, it joins all four and fails only on ``u_pipe3``'s 1.9 um
at minimum width, as before.

The flat figures come from the partition's early clock. The earliest
register is ``u_pipe2/u_work/u_input_fifo.storage[3][0]`` at 3.832 ns and
the latest ``u_walk/constant_row[1][76]`` at 4.572 ns. The recovery check
runs from the top's reset synchronizer into ``u_pipe2``'s reset pins
(``u_blend/written[119]``, ``u_cache/present[19]``), which the earlier
capture clock shortens::

    u_pipe2/u_blend/written[119]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)   11.76   11.83   -0.08 (VIOLATED)


5 Views
=======

``make views`` (08:27 to 08:28) built both levels' views from the release's
final databases and sign-off runs, each Liberty corner in a session of its
own. ``make views-check`` (08:28 to 08:42) read them back and ended
``VIEWS-CHECK FAIL``: every session of the partition passed, and every
session of the top failed on one partially annotated net, the open trunk
of section 3::

    FAIL views: vsc_top slow func: 0 loaded drivers without parasitics (limit 0), 1 partially annotated, 1140 unloaded left out, such as ...

The figures were still printed. The top through the partition's Liberty
against the flat script on the views' netlists and SPEF, mode ``func``:

======  ===============================  ===============================
Corner  Setup, Liberty / flat (ns)       Hold, Liberty / flat (ns)
======  ===============================  ===============================
slow    +0.043 / -0.076                  +0.045 / +0.071
typ     +1.825 / +1.805                  +0.041 / +0.041
fast    +2.493 / +2.445                  +0.043 / +0.041
======  ===============================  ===============================

The slow setup difference is the recovery check into ``u_pipe2``, which the
flat analysis reports and the timing through the partition's Liberty does
not; why the view's check differs was not traced.

6 What stays open
=================

Each miss below stands in ``signoff/pending`` with its figure.

* The open trunk of ``u_pipe3`` (routing, LVS and parasitics at the top).
  A fix needs two parts: the trunk nets kept out of the repair rounds'
  reroute, since nothing in a round changes them, and a connectivity check
  after every reroute that stops the stage on an open net.
* Flat skew 0.740 ns and the recovery check at -0.076 ns. The partitions'
  latency in the tree's estimate is about 1.84 ns by T21's ratios, against
  the flow's 2.11 ns, which would move the partition pins about 0.25 ns
  later; the top's late registers include those behind the repair rounds'
  useful-skew delay cells (up to 0.25 ns).
* Throughput 1.232 against 1.6 samples per clock, after three attempts.
* The stricter antenna deck: 50 markers of rule Ant.b at five gates (T20 38, T19 58, T13 100): the partition's three, as in R12c (30), and two top gates near (2126, 735) um and (2766, 2270) um (20), which were not traced.

None of these was changed in this run, so the release's flow is that of
commit ``174e36c`` as it stands.

7 Pictures
==========

``t22_vsc_top_route.png`` and ``t22_vsc_top_clocks.png`` are the flow's
final report images of T22 (``final_routing`` and ``final_clocks``),
reduced with ImageMagick (``convert IMAGE -resize 900x -colors 256
PNG8:OUT``). The ``own_t22_*`` maps are those of ``supply_maps.py`` on the
release's sign-off runs at 1.25 times the peak, reduced the same way to
890 pixels and 64 colours. The partition's picture stays that of R12c,
whose database R13 repeats.
