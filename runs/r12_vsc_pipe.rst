=====================================================================
Runs R12 to R12c: the partition's rebuild and its repair rounds
=====================================================================

Run R12 rebuilt the partition from commit ``dddd9f2`` with every change of
the revision together: the fill port with slot and beat index, six scan
chains, the clock pin at twice the minimum width, diodes in front of the
SRAM inputs and the utilization definition at placement. Five threads,
pinned to CPUs 0 to 4, from synthesis.

The stages up to detailed routing followed trial P3::

    tree, flow's report        WNS -0.40 ns   TNS -5.35 ns
    global route               WNS -0.59 ns   TNS -5.14 ns, no overflow
    sram_diodes.tcl            538 diodes in front of SRAM inputs
    detailed route             0 violations, 0 antenna violations

The first repair round on the routed database read::

    eco.tcl: routed, setup -0.750 ns, hold -0.076 ns
    repair_design: 7 slew, 45 fanout and 1 capacitance violations,
                   81 buffers inserted in 52 nets
    eco.tcl: 1371 nets to reroute

and its own reading after repair was +0.055 ns. The second round's
extraction read -2.120 ns: the BIST data register's net into the
``A_BIST_DIN`` pins of the four macros now ran through a chain of about
twenty fanout buffers (``fanout27716`` to ``fanout27776``, one
``sg13g2_buf_1`` of eight loads after another). A diode at every driven
SRAM input had put 45 nets over the Liberty fanout limit of 8, and the
round's ``repair_design`` mended the fanout by chaining buffers on nets
that the placement had already buffered into a tree. The second round then
inserted 552 hold buffers and stopped in the incremental global route::

    [ERROR GRT-0232] Routing congestion too high.

Fix: ``sram_diodes.tcl`` places a diode only while the net stays within
the fanout limit. On R12's tree database that gives 331 diodes and leaves
207 inputs on full nets without one; the two inputs that the stricter
antenna deck failed in R11 (``A_BIST_REN`` of the transfer table and
``B_DIN[30]`` of the tile SRAM) keep theirs. The run was started again
from the tree (run R12b, commit ``fb0fdd7``), since the script is part of
the stage's key. Whether the 207 inputs without a diode pass the stricter
deck is checked on R12b's GDS.

Nothing of R12 was signed off.

R12b
====

R12b ran from the tree with the fanout-limited diodes (commit ``fb0fdd7``;
the RTL of ``dddd9f2``, whose synthesis key was unchanged)::

    sram_diodes.tcl    331 diodes in front of SRAM inputs, 207 inputs on nets
                       at the fanout limit left without
    global route       WNS -0.59 ns   TNS -5.14 ns, no overflow
    detailed route     0 violations, 0 antenna violations (67 minutes)

Its first repair round read -0.478 ns routed and +0.058 ns repaired, with
170 hold buffers and 1,174 nets rerouted. The second round's extraction
read -0.651 ns on 605 endpoints, all on scan-enable pins::

    scan_en (in)                       0.041   5.045
    input6361/X (sg13g2_buf_1)         0.791   5.836
    ...
    fanout27735/X (sg13g2_buf_1)       0.961   7.448   0.194 pF, slew 1.223 ns
    ...
    fanout27734/X (sg13g2_buf_1)       0.645   9.439   0.102 pF, slew 0.644 ns
    u_tiledrain/read_odd_source[1]$_DFF_P_/SCE        10.339   slack -0.651

The two ``fanout*`` buffers were new in round 1: ``repair_design`` times
the nets that it creates without wire (EST-0027), so it splits fanout with
the smallest buffer. With the scan-enable paths set aside, the same
database read -0.15 ns on 5 endpoints (``u_cache/have_far``). The round
then rerouted 3,349 nets and stopped again in the incremental global route
(GRT-0232).

R12c
====

Two changes to ``eco.tcl``, each seen at a stop:

- The buffers that ``repair_design`` adds on the routed database are made
  ``sg13g2_buf_4`` (commit ``7e39fbf``). With it, the second round read
  -0.149 ns routed, but its hold repair to a margin of 0.10 ns inserted 529
  buffers (541 endpoints, most on scan inputs of port registers), moved
  3,251 nets and stopped once more on GRT-0232.
- Later rounds repair hold to round 1's margin of 0.05 ns (commit
  ``3cb3f01``); the first round's reroute had cost 13 ps of hold. Rounds 2
  to 4 ran on that attempt's round-1 database, since round 1 reads neither
  change in the margin and repeats exactly at five threads.

============  =================  ==================  ==============
round         routed (ns)        repaired (ns)       nets rerouted
============  =================  ==================  ==============
1             -0.478 / -0.098    +0.058 / +0.050     1,219
2             -0.149 / +0.037    +0.191 / +0.050     249
3             -0.201 / +0.049    +0.002 / +0.049     23
4             +0.019 / +0.049    +0.032 / +0.049     8
============  =================  ==================  ==============

Figures are setup / hold from the stage's own extraction (slow with
maximum RC, fast with minimum). Rounds 3 and 4 gave the clocks of four and
one registers a delay cell (useful skew) and changed no data path. The final database holds 58% of the core
(design area 1,450,387 um2 in the flow's report), routed with 0 violations
and 0 antenna violations. ``runs/r12c_vsc_pipe_route.png`` shows it.

Sign-off of R12c
================

The whole ``signoff run signoff/vsc_pipe.toml`` (five threads, CPUs 0 to
4) passed 29 checks and failed ``record`` only: its figures were still
R11's, from before merged fills (1.184 samples per clock, 12,097 clocks,
3,559,800 um of wire against 3,405,149 now). The same run with
``--record`` on the same database ended::

    SIGNOFF PASS vsc_pipe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

===========================  ===================  ===================
figure                       R11                  R12c
===========================  ===================  ===================
setup, slow, maximum RC      +0.041 ns            +0.038 ns
hold, fast                   +0.095 ns            +0.049 ns
utilization, routed          58.4%                57.9%
cells at synthesis           42,333               42,037
wire length                  3,559,800 um         3,405,149 um
power, render                39.3 mW              40.1 mW
power, BIST                  49.8 mW              49.3 mW
IR drop, render / BIST       0.158% / 0.159%      0.131% / 0.125%
mutants, all / control       26 / 19              27 / 19
===========================  ===================  ===================

The BIST and idle-window power runs (``--only power,ir`` and ``--only
power`` over the windows that the bench prints) gave 49.3 mW with an IR
drop of 0.125%, and 0.0147 mW at idle, all leakage.

The stricter antenna deck (``scripts/signoff/antenna_strict.sh`` on
R12c's GDS alone, one thread) marks 30 polygons at three gates: an input
of the transfer table's SRAM (``u_classify.u_table/u_macro``, near
(1647, 1191)), and two standard-cell inputs near (1600, 678) and
(635, 417), each over the limit on Metal3 and every layer above. The
kit's deck, which sign-off's ``antenna`` check runs, passes them. The top
sees the same three in each partition copy.

Views of R12c
=============

``make flow-views-vsc_pipe`` copied R12c's views, and the read-back
sessions of ``make views-check`` ran on the partition alone (the top's
views do not exist yet). The first try failed every timing session with
3,877 ``read_spef`` warnings: the views took the flow's ``6_final.v``,
which leaves out the antenna diodes that sign-off's SPEF names. The views
now take the netlist that sign-off exported with its SPEF, and every
session reads clean::

    figure views: vsc_pipe slow clock_to_output_max   5.208 ns over 144 arcs
    figure views: vsc_pipe fast clock_to_output_max   2.261 ns over 144 arcs
    figure views: vsc_pipe slow func  setup WNS   -0.374 ns  TNS     -3.136 ns
    figure views: vsc_pipe fast func  hold  WNS    0.019 ns  TNS      0.000 ns

Plain OpenSTA on these files reads setup at slow 0.41 ns below sign-off's
+0.038 ns, at ``u_cache/have_far`` (the far-victim search), and hold at
fast 0.030 ns below sign-off's +0.049 ns. The same gap was seen on R11's
views (-0.344 against +0.041 ns). Its cause was not looked into; the
check reads these figures and does not judge them.

Supply of R12c
==============

The own supply scripts ran on the partition alone (``LEVELS=vsc_pipe make
signoff-own-current_density signoff-own-supply_maps``), from sign-off's
drop analysis of the render and BIST runs, with the currents scaled to
1.25 times the peak.

==========  =======================  =========================================
workload    IR drop, largest         current density, worst
==========  =======================  =========================================
render      2.42 mV (0.20%)          17.2% of the DC limit, VSS Metal1 at (1903.5, 275.9)
BIST        1.87 mV (0.16%)          14.1% of the DC limit, VSS Metal1 at (1903.5, 275.9)
==========  =======================  =========================================

At 1.0 times the peak, sign-off puts the largest drop (1.57 mV render,
1.49 mV BIST) at ``sram_diode_222`` near (1941, 276), at the east edge
beside the clock pin, where the worst current density lies too. The maps
(``runs/own_r12c_vsc_pipe_bench_ir.png``, ``_bench_density``, ``_bist_ir``
and ``_bist_density``) are written by ``scripts/signoff/supply_maps.py``
and reduced to 1,000 pixels wide for the repository.

The scan flush of the partition's final netlist (``make sim-scan-pipe``)
found six chains of 1,167 and 1,168 registers (7,007 in all), each
shifted through with the latency that its registers give and no bit
wrong.
