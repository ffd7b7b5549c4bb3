=====================================================================
Run T19: the top with a shallower tree of smaller buffers
=====================================================================

Run T19 builds ``vsc_top`` from synthesis on the final views of the
partition's run R12c, with the changes that the tree trials below found.
Twelve threads, pinned to CPUs 0 to 11::

    make flow-grt-vsc_top FLOW_CPUS=0-11 FLOW_CORES=12

1 Tree trials from T17's placement
==================================

Run T17 (``runs/t17_vsc_top.rst``) read -3.54 ns at global route, all of
its worst endpoints in ``u_cmd``'s clock-gate enables. Seven trials
repeated only its clock-tree stage (``do-cts``: tree, fanout split, leaf
moves, the tree's timing repair) from T17's placement database, each in a
scratch folder, five threads pinned, with R12c's final views of the
partition. Latencies are the flow's estimates at slow with placement
parasitics, read from each trial's tree database by an OpenSTA script that
groups every core-clock register by the root gate above it.

=====  ================================================  =========  =========  =========  ==========  ===========
trial  change from T17's settings                        registers  setup      hold       setup       setup TNS
                                                         (ns, p10   before     buffers    after two   after two
                                                         to p90)    repair                rounds      rounds
=====  ================================================  =========  =========  =========  ==========  ===========
T17    buffers every 100 um, sg13g2_buf_16               4.6-5.2    -5.336     1,249      -1.265      -34.1
A      buffers every 300 um                              3.8-4.5    -5.317     1,195      -1.002      -27.4
B      as A, with ``-balance_levels``                    (the same database as A)
C      buffers every 600 um                              n/a        -4.852     1,976      -0.934      -21.5
D      as A, gates pushed to the leaves                  stopped: the script met a gate without a test pin
E      as T17, gates pushed to the leaves (1.0 ns)       n/a        -5.333     1,351      -1.064      -161.8
F      as A, with sg13g2_buf_8 and sg13g2_buf_4 offered  3.9-4.6    -5.215     1,039      -1.056      -30.4
G      as A, with sg13g2_buf_8 only                      (the same result as F: sg13g2_buf_4 was not chosen)
=====  ================================================  =========  =========  =========  ==========  ===========

What the trials showed:

- The tree builder puts a ``sg13g2_buf_16`` every 100 um on every branch,
  at about 0.12 ns a stage however short the wire. With 300 um the top's
  registers sit 0.6 ns earlier, and the tree has 4,340 buffers in place of
  5,047 (429 of them delay buffers, in place of 527). With 600 um the
  latencies spread, and the hold repair nearly doubled.
- With ``sg13g2_buf_8`` the buffers take half the area (about 100,000 um2
  of the spine's 1.6 mm2 of cells at T17's global route), the hold repair
  needs 1,039 buffers, and the repair's first round ends at -0.964 ns in
  place of -1.094 ns. ``-balance_levels`` changed nothing.
- Copying ``u_cmd``'s inferred gates to the leaves of their trees
  (``clock_gate_push.tcl``, trial E) moved their clock pins from about
  3.2 ns to 4.0 ns, but every enable then drove eight to sixteen gates and
  the repair ended worse. It is kept in the flow, switched off.
- 287 of the 300 worst setup paths after the tree's repair in trial E
  began at ``u_fetch/request_valid``: the request flags feed
  ``fetch_idle``, which ``pipes_quiet`` takes to ``u_cmd``, where it
  decides whether a VOLUME command fires and so every enable of the view
  and volume registers. The path crosses from ``u_fetch`` to ``u_cmd``
  and holds about 25 gates. The worst one in trial A::

      u_fetch/request_valid[1]/CLK                  5.000   (launch)
      u_fetch/_7724_/Y (nor4, fetch_idle)           8.410
      _1076_/Y (nand4, pipes_quiet)                 8.637
      u_cmd/_1540_/Y                               12.268
      u_cmd/_2144_/GATE (sg13g2_slgcp_1)           12.282
      required (gate clocked at 3.22 ns)           11.280
      slack                                        -1.002

The RTL now registers ``fetch_idle`` in ``u_fetch`` from the next state of
the request flags and burst counts, so that it keeps its value in every
cycle and leaves the unit from a flip-flop (assertion
``fetch_idle_registered``). The top's bench passed on it (17 of 17 runs,
11,628 clocks, 1.232 samples per clock as before). The tree of T19 takes a
buffer every 300 um and ``sg13g2_buf_8`` only.

2 Placement to global route
===========================

The tree stage ran twice: the first global route (15:22) showed the
inverter on ``test_mode`` driving 21 reset-bypass and clock-gate pins with
5.4 ns of slew against 2.51 ns, which ``repair_design`` had left alone
because the SDC holds ``test_mode`` constant. ``post_cts_top.tcl`` now
lifts that case analysis for one repair of slew, capacitance and fanout
(13 slew, 10 capacitance and 3 fanout pins, 27 buffers), and the tree and
global route were run again from the same placement (15:43). The figures
are the flow's estimates; the last row's come from an OpenSTA script on
the global-route database with the global route's parasitics and the
flow's wire values (slow for setup, fast for hold)::

    synthesis                    62,956 cells
    placement, after repair      WNS -0.02 ns    TNS -0.10 ns   hold -0.56 ns (ideal clocks)
    tree, before repair          WNS -5.475 ns                  hold -0.685 ns
    tree, after repair           WNS +0.169 ns   TNS 0          hold +0.049 ns, 1,497 hold buffers
    tree, after test_mode repair WNS +0.184 ns                  hold +0.049 ns
    global route, repair end     WNS -0.093 ns   21 endpoints (margin 0.30 ns), 2 hold buffers
    global route, read again     WNS -0.362 ns   TNS -3.58 ns   hold -0.089 ns

===============================================  ===============  ===============
reading                                          T17              T19
===============================================  ===============  ===============
clock buffers (delay buffers among them)         5,047 (527)      4,366 (462)
clock buffer cell                                sg13g2_buf_16    sg13g2_buf_8
core registers at slow, p10 to p90 (tree stage)  4.6 to 5.2 ns    4.0 to 4.8 ns
tree hold buffers                                1,249            1,497
global route usage Metal2 / Metal3 / Metal4      56.5 / 54.7 /    50.4 / 52.9 /
/ Metal5                                         47.6 / 20.3%     41.4 / 16.3%
total wire length at global route                9,382,456 um     8,460,856 um
cells in the spine at global route               1,586,097 um2    1,459,058 um2
                                                 (68.5%)          (63.0%)
global route stage                               50 min           14 min
global route, read again (setup)                 -3.54 ns         -0.362 ns
===============================================  ===============  ===============

The spine's share counts the standard cells' area at global route (design
area less the four partitions) over the core between the partitions and
the channel between their rows (2,315,455 um2). The diodes are as in T17:
1,960 beside partition pins and 724 from the global route's repair.

The worst setup paths at global route are deep arithmetic in ``u_setup``
(``stage_b_cross`` to ``stage_c_y0``, about 45 gates and a 200 um wire at
the end) and the receive ready copy of the polygon links; the clock-gate
enables of ``u_cmd`` no longer appear. Hold misses at fast are on a few
scan inputs and ``u_walk`` and ``u_drain`` data inputs, which the global
route's hold repair left because their setup slack is under the 0.30 ns
margin. Detailed routing started at 15:44 with fourteen threads on CPUs 0
to 13.

3 Routing and repair rounds
===========================

Detailed routing (fourteen threads, CPUs 0 to 13) went from 40,860
violations in the first iteration to none in the sixth, in 20 minutes
(1,225 s; T17 held about 255 after fourteen iterations and 3.5 hours).
The antenna repair after it found 136 violations, and two more rounds of
diodes and routing left none. The stage, fill included, ran from 15:43 to
16:18.

The repair rounds (``eco.tcl``, data paths only) read each routed database
with the parasitics that ``eco_extract.tcl`` writes at sign-off's rules::

    round 1  routed: setup -0.325 ns, hold -0.062 ns; 3 weak drivers made
             stronger, 7 cells resized, 238 hold buffers; 1,170 nets
             rerouted (16 minutes)
    round 2  routed: setup -0.207 ns, hold +0.047 ns; 4 drivers, 2 cells
             resized, 4 hold buffers; 50 nets rerouted (10 minutes)

Each round's repair reads itself met after resizing (+0.017 ns and
+0.217 ns), because it times the nets that it changes without their wire
(EST-0027); the next extraction reads them again. Both rounds' routing
ended with no violations. ``trunk_widen.tcl`` found three trunk paths
drawn narrower than their rule and widened all three.

4 Sign-off after two repair rounds
==================================

The final stage wrote T19's first GDS at 16:48, and ``signoff run
signoff/vsc_top.toml --record`` ran whole from 16:49 to 17:52 (ten CPUs,
five after 17:15 while the next repair ran beside it), with the BIST and
idle power runs beside it. ``SIGNOFF FAIL``, 24 checks passed; failed
``slack``, ``electrical``, ``routing``, ``clocks`` and ``levels``; open
``goals`` (throughput, pending). Against T13:

===========================================  =====================  =====================
reading (sign-off)                           T13                    T19, two rounds
===========================================  =====================  =====================
setup at slow, maximum RC                    -1.803 ns, 584 ends    -0.0028 ns, 1 end
hold at fast                                 -0.043 ns              +0.0106 ns
slew over the limit (slow)                   26 pins                3 pins, 2.517 ns
                                                                    against 2.507 ns
capacitance over the limit                   31 pins                none
router violations                            0                      1 (Metal3 short)
DRC, LVS                                     clean                  clean
clock latency at slow (mean, port regs.)     n/a                    4.060 ns
port-register skew at slow                   passed                 0.602 ns (138 of 362
                                                                    port registers over)
register clock slew at typical               343 ps, 7 pins         368.9 ps, 22 pins
power at the benchmark (pipes at 40.07 mW)   210.4 mW               204.6 mW
BIST power, idle power                       n/a                    169.5 mW, 165.6 mW
IR drop (limit 0.6%)                         0.383%                 0.372% render,
                                                                    0.301% BIST
===========================================  =====================  =====================

- The setup miss is one path in ``u_drain``, from
  ``g_receive[3].u_queue.read_pointer[2]`` to ``tile_tdata[46]``; the slew
  pins are one net of ``u_drain/_4518_`` with a router diode. The
  second repair round read neither: its own extraction came before the
  reroute of its 50 nets.
- The Metal3 short is the widened last segment of the trunk at
  ``u_pipe3/clk``, 0.24 um into the partition's abstract:
  ``trunk_widen.tcl`` left partition outlines out of its spacing check.
- Port-register skew: the registers on port paths of the AXI4 master
  (``u_fetch/read_data``, the fetch branch, from 3.457 ns) sit earlier
  than the mean of 4.06 ns; the tree balances the gated branches to the
  partition pins, not the port registers to each other.
- Clock slew at typical: the OpenSTA script on this database with the
  sign-off's typical SPEF lists 27 register clock pins over 150 ps, all
  behind ``sg13g2_buf_8`` tree buffers that drive two to eight registers
  spread far apart (worst ``clkbuf_3_5_0_u_setup/_31866_``, an inner
  level of a gated tree that drives registers directly, 0.369 ns).
- ``levels`` fails because the partition's sign-off report is older than
  the change to ``rtl/top/vsc_fetch.sv``: ``design.json`` lists every RTL
  file for both levels. The partition's layout is unchanged; its whole
  sign-off has to run again.
- Standard cells of the top: 44.3 mW at the benchmark and 5.3 mW over the
  workload's idle window (the power runs less the four partitions at
  their own 40.07 mW); the own idle script on the final run gives the
  figure that the specification judges.

5 Repair rounds 3 and 4, and the final database
===============================================

The flow now gives the top the partition's third and fourth rounds
(useful skew for capture registers short of setup, and within 0.02 ns in
the fourth; weak drivers isolated), and ``trunk_widen.tcl`` counts the
partitions' outlines. The stage ran again from the routed database with
ten threads on CPUs 5 to 14 (17:15 to 17:55); its first two rounds read
the same figures as before (-0.325 and -0.207 ns routed)::

    round 3  routed: setup -0.003 ns, hold +0.050 ns; the clock of one
             register on clknet_4_13_0_u_drain/_3289_ delayed by a delay
             cell, 2 drivers isolated; 17 nets rerouted
    round 4  routed: setup +0.206 ns, hold +0.050 ns; nothing to change

After the fourth round the router had drawn every trunk path at its rule,
and ``trunk_widen.tcl`` found none to widen. The stage's key was written
after the run, since ``trunk_widen.tcl`` was changed while its first
rounds ran; the stage read the changed script at its end.

6 Sign-off of the final database
================================

``signoff run signoff/vsc_top.toml -j 11 --record`` ran whole on the final
database from 17:59 to 18:38 (commit ``d2490f0``, CPUs 0 to 10), with the
BIST and idle power runs beside it. ``SIGNOFF FAIL``: 25 checks passed;
failed ``slack``, ``electrical``, ``clocks`` and ``levels``; open
``goals``. ``slack`` and ``electrical`` failed only on pending rows under
which nothing failed any more (setup, hold, slew and capacitance); those
rows are removed::

    setup at slow, maximum RC     +0.206 ns (func, bist); shift +7.883 ns
    hold at fast                  +0.011 ns; at slow +0.053 ns
    slew, capacitance, fanout     none over
    router violations, DRC, LVS   0, clean, clean
    clock latency at slow         4.060 ns (typical 2.533, fast 1.668)
    port-register skew at slow    0.602 ns against 0.5 ns (138 of 362)
    register clock slew, typical  368.9 ps against 150 ps (22 pins)
    power                         204.6 mW at the benchmark, 169.5 mW BIST,
                                  165.6 mW idle (pipes at 40.07 mW each)
    IR drop                       0.372% at the benchmark, 0.301% BIST
    cells                         52,829 logic cells, 12,197 registers,
                                  1,464,567 um2 of standard cells
    coverage, mutants             99.59% lines, 99.38% branches; 26 of 30,
                                  19 of 20

``levels`` fails because the partition's report of R12c was older than
``rtl/top/vsc_fetch.sv``. Its whole sign-off was started again on the
unchanged layout; a first start was stopped after a few seconds, because it
emptied ``build/signoff/vsc_pipe`` while the netlist simulations read the
partition's netlist there.

The stricter antenna deck (``make signoff-own-antenna_strict``, 28
minutes on four CPUs) marks 58 shapes of rule Ant.b on T19's GDS, against
100 at eight gates on T13's: 30 at the three gates inside the partition
that R12c's own GDS shows (reported once for the partition cell), and 28
at three gates of the top, near (2340, 1480), (2580, 220) and
(2680, 1010) um, whose causes are not yet traced. The own trunk check
passes on all four trunks, and the utilization check passes (channels
37.8 um).

7 Own checks, netlist simulations and views
===========================================

Run on T19's final database with the partition's R12c, step by step beside
the sign-off runs (CPUs as free), not as one ``make signoff-own``:

- Netlist simulations (``sim-scan-top``, ``sim-bist``, ``sim-reset-x``,
  ``sim-blend``, ``sim-scan-pipe``): all pass. 35 chains of 60, 90,
  1,167, 1,168, 1,334 and 1,335 registers flushed; the BIST run from APB
  and from the TAP passes and reports a stuck bit in macro 6; no control
  output is X or Z after the minimum resets; the blend loop takes at most
  3 clocks in all four pipes. A first ``sim-scan-pipe`` failed because the
  partition's sign-off folder was emptied while it ran (section 6); run
  again, it passed.
- Flat timing (``flat_timing.tcl``, OpenSTA on both levels' netlists and
  the sign-off SPEF, one corner and mode a session): setup -0.374 ns at
  slow in ``func`` and ``bist`` at ``u_pipeN/u_cache/have_far`` in every
  copy, the reading that plain OpenSTA also gives on the partition alone
  where the partition's sign-off reads +0.038 ns (not yet traced);
  recovery -0.05 ns inside ``u_pipe2``; hold -0.087 ns at slow and
  -0.022 ns at fast on scan inputs of ``u_setup``; core-domain skew
  1.098 ns at slow against 0.7 ns, 0.494 ns at fast.
- Clock trunks and utilization: pass.
- The stricter antenna deck: 58 markers (section 6).
- Idle power, current density and supply maps ran after the partition's
  new whole sign-off (``SIGNOFF PASS vsc_pipe: 30 passed``, 18:39 to
  19:31 on eight CPUs, layout unchanged): idle 5.36 mW, 3.1% of the
  benchmark's 171.09 mW of standard-cell power (limit 15%; T13 20.4%);
  current density worst 22.9% of the DC limit (top Metal1 VSS at BIST);
  supply maps pass.
- Hand-off views of the top (``make flow-views-vsc_top``), after
  ``rc_top.tcl`` was changed to set wire values only for the session's
  corner. ``make views-check`` on them with R12c's views: ``VIEWS-CHECK
  PASS`` (every view read back). The top timed through the partition's
  Liberty against flat timing, mode ``func``::

      slow  setup  liberty -0.015 ns  flat -0.374 ns
      slow  hold   liberty +0.008 ns  flat -0.087 ns
      typ   setup  liberty +1.716 ns  flat +1.729 ns
      typ   hold   liberty -0.018 ns  flat -0.037 ns
      fast  setup  liberty +2.402 ns  flat +2.378 ns
      fast  hold   liberty -0.032 ns  flat -0.022 ns

  The views' SPEF is the sign-off's, but this check times with plain
  OpenSTA, which reads the top's setup as -0.015 ns where sign-off reads
  +0.206 ns; the slow flat figure is the partition's ``u_cache`` path
  above.

8 What the next run changes
===========================

The top's remaining sign-off misses are in its clock tree, and the next
run starts again from the tree stage (from the floorplan, since
``rc_top.tcl`` joined the floorplan key):

- balance the port registers among themselves (the AXI4 master's
  read-data registers sit 0.6 ns before the mean), and bring the gated
  branches' spread at slow under 0.7 ns for the flat skew;
- give the inner tree buffers that drive registers directly, and the
  leaf buffers whose registers lie far apart, a split by position as the
  fanout split does, so that no register clock pin exceeds 150 ps at
  typical;
- run the partition's whole sign-off again before the top's, so that
  ``levels`` reads a current report.
