=====================================================================
Run T20: the top's gated clock groups balanced after the tree
=====================================================================

Run T20 builds ``vsc_top`` from its floorplan on the final views of the
partition's run R12c, with the clock-tree changes that the trials below
found. Twelve threads pinned to CPUs 0 to 11 at every stage, the count
that ``flow/flow.mk`` now fixes for the top (commit 85eecf6)::

    make flow-final-vsc_top

1 What T19 left open
====================

T19's whole sign-off failed its ``clocks`` check twice. The port
registers must reach within 0.5 ns of the mean arrival of all 12,014
registers of ``clk`` (4.06 ns at slow). ``u_fetch``'s read-data registers
arrived at 3.457 ns (0.602 ns early), and 138 of 362 port registers were
out. The clock slew at typical was 368.9 ps against 150 ps on 22 register
pins. The own flat check read a core-domain skew of 1.098 ns against
0.70 ns.

Grouping the sign-off's arrivals by the clock gate above each register
showed where the spread comes from. Within a group the registers lie
within about 0.02 ns of each other, but the group means run from 3.48 ns
(``u_fetch/_8651_``, the read-data registers) to 4.54 ns (gates of
``u_cmd`` and ``u_drain``). The tree builder balances each gated net on
its own and the nets against each other from its own estimate, and the
placement estimate after T19's tree showed the same spread (3.91 to
4.93 ns). The 22 slow pins all hang on tree nets whose sinks lie far
apart: ``clknet_3_5_0`` of ``u_setup/_31866_`` reached
``u_setup/stage_b_slice[8]`` 1,100 um from its ``sg13g2_buf_8``, and
``u_fetch/request_valid[0]``, 81 um from its driver, shared the net with a
repeater 1,000 um away. The placement estimate at typical found the same
22 pins.

2 Tree trials from T19's placement
==================================

Five trials repeated only the clock-tree stage (``do-cts``) from T19's
placement database, twelve threads, each in a scratch folder. The figures
are the placement estimate on each trial's tree database at slow (arrivals)
and typical (slew), read by an OpenSTA script over the 12,014 registers of
``clk``; setup and hold are the flow's own after the tree's repair.

The new step, ``flow/scripts/clock_balance_top.tcl``, runs in
``post_cts_top.tcl`` after the fanout split and the leaf moves. It first
puts each cluster of registers that lies more than 200 um from its driver
behind a buffer beside it, and the registers left near such a driver
behind one more buffer at the driver. It then moves each clock gate's
input: a chain of ``sg13g2_buf_4`` in front of a gate whose group is
early, or the gate's clock pin moved up its own branch (the tree builder's
delay chains) for a group that is late.

=====  =============================================  ===========  =============  ===========  ===========
trial  change                                         group        port           clock slew   setup, hold
                                                      means (ns)   registers,     at typical   after the
                                                                   worst from     (worst,      tree (ns)
                                                                   the mean       pins over
                                                                                  150 ps)
=====  =============================================  ===========  =============  ===========  ===========
T19    none                                           3.91-4.93    +0.542 (180    553 ps, 22   +0.184,
                                                                   beyond 0.4)                 +0.049
A      far registers, leaf gates to the moving        4.32-4.80    not read       not read     not read
       mean, step 0.09 ns, reach 150 um
B      gates above gates first, fixed target,         4.28-4.84    not read       not read     not read
       reach 250 um
C      step 0.13 ns, reach 250 um beyond the          4.24-4.78    +0.378 (0)     121 ps, 0    +0.180,
       gate's present driver                                                                   +0.049
D      as C, reach 400 um                             4.24-4.70    +0.384 (0)     121 ps, 0    +0.186,
                                                                                               +0.049
E      as D, with a copy of the gate beside           4.24-4.70    +0.248 (0)     263 ps, 67   +0.142,
       registers still 0.3 ns late                                                             +0.049
=====  =============================================  ===========  =============  ===========  ===========

What the trials showed:

- A buffer of the chain adds 0.13 ns at slow, not the 0.09 ns first
  assumed, so trial B overshot and a third pass was needed. Measuring the
  target once, before any move, keeps the early groups from chasing a mean
  that they raise themselves.
- With a reach of 250 um, eight groups of ``u_cmd`` stayed 0.35 to 0.40 ns
  late: the tree builder had placed their gates 300 um from the delay
  chains that feed them. Measuring the reach from the gate's present
  driver and allowing 400 um more brought the latest group mean from
  4.78 ns to 4.70 ns.
- Over all registers, trial D spans 4.25 to 4.70 ns from the first to the
  99th percentile (T19's tree: 3.89 to 4.85 ns), but five registers remain
  0.7 to 0.95 ns after the mean. Four of them, ``u_fetch/request_valid``
  and ``fill_valid`` of pipes 1 and 3, sit beside their partitions,
  1,600 um from the branch of ``u_fetch``'s root gate that clocks them,
  and ``u_walk/sum_wait`` lies 870 um from its leaf.
- Trial E gave such clusters a copy of their gate beside them, clocked from
  a nearby net of the branch above the gate. No net of the branch came
  within 200 um of those five registers, so they stayed late, and the
  copies (a ``sg13g2_slgcp_1`` driving up to eight registers over 150 um)
  put 67 pins over the slew limit. It was left out.
- The tree's setup and hold after its repair are those of T19 in every
  trial, so the moves cost no timing at this stage.

Run T20 takes trial D's settings.

3 Flat timing and the two standard-cell libraries
=================================================

The own flat check read -0.374 ns of setup on T19 inside each partition's
``u_cache`` (``slot_filled[15]`` to ``have_far``), where the partition's
sign-off reads +0.038 ns. The path is the same cell for cell, and every
net's load was larger in the flat reading (``slot_filled[15]``: 43.1 fF
against 39.6 fF). The flat script read the kit's standard-cell Liberty
(revision 0.1.4), which gives each input pin a capacitance range, the
upper end of which a setup check takes (``sg13g2_inv_8`` pin A: 0.0180 to
0.0243 pF). The flow and the sign-off read the flow platform's copy
(revision 0.1.3), whose ranges are single values. Delay tables are the
same in both. ``flat_timing.tcl`` now takes each library from the
platform where the platform has it, as the flow and the sign-off do, and
reads +0.038 ns on T19 for that path. ``LIBRARY_SOURCE=kit`` reads the
kit's files alone. The difference stays open as a weakness of the whole
flow: by the kit's later revision the partition misses setup at slow on
that path by 0.374 ns.

4 The run
=========

The floorplan and placement repeated T19's exactly (the same twelve
threads; the tree stage read the same figures as trial D). Stage times on
CPUs 0 to 11:

=====================  ========  ==============================================
Stage                  Time      Result
=====================  ========  ==============================================
Placement              about 20  as T19
                       minutes
Tree                   6 min     group means 4.235 to 4.695 ns; setup +0.186 ns,
                                 hold +0.049 ns after the tree's repair
Global route           11 min    no overflow; the repair ended at -0.365 ns
                                 against its 0.3 ns margin
Detailed route         37 min    no violations, antenna repair included
Repair, first round    13 min    routed setup -0.131 ns, hold -0.078 ns;
                                 repaired, extracted again: +0.077 ns, +0.050 ns
Final                  4 min     GDS, final report
=====================  ========  ==============================================

The second repair round stopped: its incremental global route of 77 nets
ended in congestion (GRT-0116) on a database that detailed routing had left
clean. A change to ``eco.tcl`` that let that route end congested was made
and taken back, because ``eco.tcl`` is part of the partition's repair key as
well: the rerun began the partition's repair rounds again and was stopped
within a minute, after it had deleted the partition's ``5_route.odb`` of
R12c. The partition's final database, GDS and views, from which the top and
the sign-off read, were not touched, and its key was restored to the
content that built them. The top then took its first round alone
(``ECO_ROUNDS_vsc_top = 1``), whose reading after extraction already met
setup and hold.

``trunk_widen.tcl`` found one trunk path narrower than its rule, 1.9 um of
Metal3 at ``u_pipe3``'s pin, and kept it, since the rule's spacing to the
partition's outline does not hold there.

5 Sign-off
==========

The whole run (``signoff run signoff/vsc_top.toml --record``, ten threads,
23:20 to 00:01 at commit bc7d7fe) ended::

    SIGNOFF FAIL vsc_top (not signed off): 27 passed; failed: clocks,
    electrical; open: goals

``clocks`` failed only on its two pending rows, for slew and port skew,
under which nothing failed any more, so the rows were removed.
``electrical`` failed on one pin, ``fanout15668/X`` at 344.2 fF against
300 fF at slow, the driver that the second repair round had isolated before
its global route stopped. The BIST and idle runs beside it passed their
power and IR checks.

The table below compares T20 with T19 at sign-off.

=====================================  ==================  ==================
Figure                                 T19                 T20
=====================================  ==================  ==================
Setup, slow                            +0.206 ns           +0.072 ns
Hold, fast                             +0.011 ns           +0.015 ns
Port registers from the mean, slow     0.602 ns (138 of    0.355 ns (none
                                       362 over 0.5 ns)    over)
Clock slew at typical, worst           368.9 ps (22 pins   121.2 ps (none
                                       over 150 ps)        over)
Top's registers at slow (sign-off)     3.457 to 4.555 ns   3.813 to 4.792 ns
                                       (p1 3.495, p99      (p1 3.829, p99
                                       4.525)              4.353)
Mean clock latency, slow               4.060 ns            4.092 ns
Electrical                             pass                one pin over its
                                                           capacitance limit
Power, render / BIST / idle            204.6 / 169.5 /     204.9 / 169.3 /
                                       165.6 mW            165.3 mW
IR drop, render / BIST                 0.372% / 0.301%     0.388% / 0.316%
=====================================  ==================  ==================

The top's registers sit within 0.52 ns from the first to the 99th
percentile, but ``u_walk/sum_wait`` and a few registers like it still
arrive up to 0.44 ns after the 99th, the late registers that trial D
showed and that the trials of section 6 went after.

6 Trials for the next build: late registers and the partitions' latency
=======================================================================

While T20 ran, four more trials from the same placement (three threads,
a scratch copy of the flow scripts) went after the registers that
balancing leaves late and after the partitions. T19's flat timing put the
partitions' registers at 3.80 to 3.97 ns of mean arrival at slow (``u_pipe2``
0.16 ns ahead of the others, each partition spread over 0.5 ns) against
the top's 4.06 ns, so a flat skew within 0.7 ns needs the top's registers
inside the partitions' band, not only close to their own mean.

=====  =============================================  ==========  ============  ==========  ===========
trial  change from trial D                            top's       port          partition   setup, hold
                                                      registers   registers,    pins (ns)   after the
                                                      (ns, min    worst from                tree (ns)
                                                      to max)     the mean
=====  =============================================  ==========  ============  ==========  ===========
D      none                                           4.22-5.34   +0.384        not read    +0.186,
                                                                                            +0.049
F      late registers clocked from higher up their    4.22-4.97   +0.565 (11    not read    +0.123,
       branch over a new chain                                    beyond 0.4)               +0.050
G      as F, groups balanced again afterwards         4.23-5.03   +0.362        not read    +0.159,
                                                                                            +0.044
H      as G, partitions in their gates' groups,       4.23-5.03   +0.362        2.55-2.57   +0.159,
       latency 1.83 ns                                                                      +0.044
I      as H, latency 2.11 ns, late registers and      4.23-4.75   +0.299        2.29-2.30   +0.133,
       balancing twice                                                                      +0.047
=====  =============================================  ==========  ============  ==========  ===========

Trial F's chains loaded the upper nets of the branches they start from, so
the groups behind those nets moved later, hence the second balancing in G.
One register, ``u_drain/beat_valid[3]``, became late only after that
balancing, hence the second late pass in I. In H the partitions' latency
was scaled the wrong way between the placement estimate and the
extraction, and their pins moved 0.45 ns instead of about 0.2 ns.

Scaling trial I's estimate by T19's ratio of extraction to estimate
(0.933), the top's registers would sit within 3.94 to 4.43 ns and the
partitions' within about 3.86 to 4.36 ns, a flat skew near 0.57 ns. This
is an estimate from the placement estimate and T19's ratio, not a
measurement: trial I was not routed. Its setup and hold after the tree
stay near those of T19 and T20.

7 Views
=======

``make flow-views-vsc_top`` built the top's views from T20's final
database and sign-off run, and ``make views-check`` read them back with
R12c's (``VIEWS-CHECK PASS``). The top's slack through the partition's
Liberty against flat timing, both with the flow's libraries, mode
``func``:

======== ===================== =====================
Corner   Setup, Liberty / flat  Hold, Liberty / flat
======== ===================== =====================
slow     +0.072 / +0.038 ns    +0.047 / -0.006 ns
typical  +1.817 / +1.847 ns    +0.038 / +0.021 ns
fast     +2.494 / +2.477 ns    +0.015 / +0.031 ns
======== ===================== =====================

The flat hold at slow is one path, from the port ``scan_in[25]`` to the
scan input of ``u_setup/offset_product[0][138]``. Its input budget counts
from the mean clock arrival, which in the flat timing the partitions'
earlier registers pull down, while the top's own timing counts from the
mean of its own registers.

8 Pictures
==========

``t20_vsc_top_route.png`` and ``t20_vsc_top_clocks.png`` are the flow's
final report images (``final_routing`` and ``final_clocks``) reduced with
ImageMagick (``convert IMAGE -resize 900x -colors 256 PNG8:OUT``). The
``own_t20_vsc_top_*`` maps are those of ``supply_maps.py`` on T20's
sign-off runs, reduced the same way to 890 pixels and 64 colours: the IR
drop and current density at the benchmark render and the BIST run, at
1.25 times the peak.

9 Trial T21: the next build's flow, routed
==========================================

After T20 landed, the top was taken from T20's placement through its tree,
routing and four repair rounds with the flow of commit ``9574748``
(section 6's trial I, the repair rounds' global route allowed to end
congested, four rounds), in a build folder of its own on R12c's views.
The final stage and a sign-off run were not made: the figures below are
the flow's own extraction at slow (its sign-off-scaled SPEF) and the own
flat script run on that SPEF and a netlist written from the repaired
database, with R12c's sign-off netlist and SPEF for the partitions.

=====================================  ==================  ==================
Figure                                 T20                 T21
=====================================  ==================  ==================
Global route, repair's end (0.3 ns     -0.365 ns           -0.643 ns
margin)
Detailed route                         clean, 37 min       clean, 39 min
Routed, before repair                  setup -0.131 ns,    setup +0.003 ns,
                                       hold -0.078 ns      hold -0.025 ns
Repair rounds                          1 (second stopped,  4, every reroute
                                       GRT-0116)           clean
After the last round (flow's reading)  setup +0.077 ns,    setup +0.026 ns,
                                       hold +0.050 ns      hold +0.019 ns
Trunk paths narrower than the rule     1 (kept)            0
Top's registers, routed, slow          3.68 to 5.03 ns     4.02 to 4.80 ns
(plain arrival)
Partition clk pins, routed, slow       1.79 to 2.04 ns     2.08 to 2.17 ns
Flat core-domain skew, func, slow      1.282 ns (sign-off  0.779 ns (flow's
                                       extraction)         extraction)
Flat hold, func, slow                  -0.006 ns           +0.067 ns
=====================================  ==================  ==================

The second round again read a poor database (setup -2.854 ns, slews up
to 2.69 ns on nets that the first round's reroute had lengthened), and
its own repair and the two rounds after it brought the reading to
+0.026 ns. The flat setup reading is -0.017 ns, a recovery check of
``u_pipe2``'s reset (T19 read -0.05 ns there); it was not traced.

The flat skew is still 0.08 ns over its limit. The top's registers now
spread over 0.77 ns, and the partitions sit about 0.27 ns before the top's
mean: pins at 2.08 to 2.17 ns plus the partition's 1.965 ns against the
top's 4.37 ns. Trial I scaled the partitions' latency by T19's ratio of
extraction to estimate (0.933), but in T21 the top's registers came out at
0.987 of their estimate and only the pins at about 0.93. With those
ratios the partitions' latency in the estimate's terms would be about
1.84 ns, not 2.11 ns, which moves the pins about 0.25 ns later. That
value is not in the flow.

T21's reading of no trunk path narrower than the rule does not mean that
the trunks were whole. Release 1.0 (run T22, same flow) found ``u_pipe3``'s
trunk open after the repair rounds, 17.6 um of its Metal3 undrawn, and
T21's repaired database has the same gap; the trunk step found no narrow
path because the missing wire was not there to measure
(``runs/release_1_0.rst``).
