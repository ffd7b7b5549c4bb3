===========================================================================
Run T30: the top on the current RTL, on the partition's final views, with
a whole ``make signoff`` from a clean checkout
===========================================================================

Run T30 lays out the top on the current RTL (commit ``7081e13``, which
holds the mends of commits ``a040f7e`` and ``7081e13``) with the flow of
commit ``b350584``, on the final views of the partition's run R16, and
signs both levels off with one ``make signoff``. Times are UTC, 29
December 2026, from the stage logs and the make log.

1 How it was run
================

``make signoff`` in a fresh clone of commit ``0adfd6c`` (``git clone``
of the project's repository into an empty folder, no change), started at
14:13. Its ``build/`` was a link to this machine's build cache, which
held:

- the partition's stages of run R16 (commit ``22b6496``, the same stage
  keys as ``0adfd6c``) and its final views, written at 08:54 by the
  first start of T30;
- the top's synthesis and floorplan of that first start (08:54 to 08:56,
  flow of commit ``b350584``, the same stage keys as ``0adfd6c``), which
  a stop of the machine's jobs ended in placement;
- the stages of run T29 (tree-stage views) after the floorplan, older
  than T30's floorplan, so the make ran them again.

The flow's stages rerun on their keys, the hashes of their inputs' content
(``flow/flow.mk``), so the clone rebuilt every top stage from placement on
and reused the partition's and the top's synthesis and floorplan without
running them again. The partition's flow was not run in this make; its
sign-off runs were. The top's flow took twelve threads on CPUs 0 to 11,
the partition's three sign-off runs three threads on CPUs 12 to 14, as
``make signoff`` pins them.

==================================  ==========  ==========
Step                                Start       End
==================================  ==========  ==========
Placement (repair in passes)        14:13       14:53
Tree                                14:53       15:18
Global route                        15:18       15:36
Detailed route, antenna repairs     15:36       16:48
Two repair rounds, trunk guard      16:48       17:12
Last repair stage, three passes     17:12       17:44
Final stage and GDS                 17:44       17:50
Partition sign-off (three runs)     14:13       16:43
Top sign-off (three runs)           17:50       18:48
Own scripts, netlist simulations    18:48       19:31
==================================  ==========  ==========

2 Layout
========

Placement, the tree and global routing read as T28's (the same inputs
and thread count): placement's repair passes -1.267, -0.370 and
-0.301 ns; the tree's group means 4.984 to 5.303 ns, setup -1.344 ns and
hold +0.022 ns after its repair with 1,413 hold buffers; global route
without overflow at 38.34% usage. Detailed routing ended with no
violation after its antenna repairs (71 minutes).

The two repair rounds:

============================================  ==================  ==================
Reading                                       Round 1             Round 2
============================================  ==================  ==================
Extraction before the round (setup / hold)    -1.162 / -0.221 ns  -0.620 / +0.048 ns
Drivers isolated or made stronger             15                  0
Repair, read again from the extraction        -1.096, -1.082,     -0.487, -0.487 ns
                                              -1.082 ns
Changed cells legalized, others locked        215 (203 new)       19 (6 new)
Sized cells put back                          4                   2
Nets rerouted                                 422                 38
``check_power_grid`` on VDD and VSS           pass                pass
============================================  ==================  ==================

T28's rounds, of the flow of commit ``b107108``, read -1.042 and
-0.598 ns at the same extractions. The trunk guard joined ``u_pipe2``'s
and ``u_pipe3``'s trunks after round 1, and found every trunk joined
after round 2 and after trunk widening.

The last repair stage read the partition's clock tree from R16's final
database: 1.776 to 2.280 ns at slow, 0.787 to 0.994 ns at fast (R14's).

==========================================  ===================  ===================  ===================
Reading                                     Pass 1               Pass 2               Pass 3
==========================================  ===================  ===================  ===================
Extraction (setup / hold)                   -0.674 / +0.050 ns   +0.060 / +0.020 ns   +0.060 / +0.050 ns
Core-domain window before, slow / fast      0.754 / 0.348 ns     0.661 / 0.381 ns     0.662 / 0.381 ns
Window after the clock moves, slow / fast   0.659 / 0.356 ns     0.661 / 0.381 ns     0.662 / 0.381 ns
Useful-skew delay cells                     78                   0                    0
Changed cells legalized, put back           126 (122 new), 1     10 (10 new), 0       0
Nets rerouted                               196                  20                   0
``check_power_grid`` on VDD and VSS         pass                 pass                 pass
==========================================  ===================  ===================  ===================

Pass 1's window ran at slow from 4.376 ns at ``u_pipe1``'s first
register to 5.130 ns at ``u_cmd/view_words[724]``. The stage put a
window buffer before each partition's root clock gate (two before
``u_pipe1``'s), moving the partitions' first registers to 4.463 to
4.557 ns, and one delay buffer on each of four clock nets of
``u_walk``'s early registers; the two ``u_cmd`` clock buffers that it
made stronger for the late end were put back, since legalization carried
them about 30 um. Its setup repair, read again from the extraction,
went from -0.674 to -0.808 ns; the useful-skew step then gave 78
registers of the walker's test unit (77 ``test_minimum`` bits, one
``test_step``) a later clock inside the window at both corners, and the
hold repair ended the pass at -0.621 ns by its own reading. The next
extraction read +0.060 ns. The window's late end at slow is
``u_cmd/view_words[724]`` at 5.133 ns, four top registers behind the
stage's window (which is the limit less a 0.05 ns guard), and its early
end ``u_walk/brick[13]`` at 4.471 ns.

The final stage's report read worst setup +0.28 ns at nominal RC, the
power-grid analysis on both nets without a stop (PSM-0040, all shapes
connected, on VDD and VSS), and worst IR drops of 32.4 mV on VDD and
26.2 mV on VSS at the flow's default activity (estimates; sign-off's
power and IR runs give the figures). ``t30_vsc_top_route.png`` and
``t30_vsc_top_clocks.png`` are the final report's routing and clock
images (``final_routing``, ``final_clocks``), reduced with ImageMagick
(``convert IMAGE -resize 900x -colors 256 PNG8:OUT``).

3 Sign-off
==========

The partition's three runs (CPUs 12 to 14, three threads), on R16's
databases: the whole run with ``--record`` 14:13 to 15:53, BIST 15:53 to
16:19, idle window 16:19 to 16:43::

    SIGNOFF PASS vsc_pipe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.038 ns, hold +0.049 ns, 40.07 mW and IR drop 0.131% at the
render, BIST 49.27 mW and 0.124%, idle window 0.015 mW, all R14's;
``record`` left the partition's rows of ``runs/signoff.csv`` unchanged.

The top's three runs side by side from 17:50 (whole run with ``--record``
on CPUs 0 to 9, BIST on 10 to 12, idle window on 13 and 14); the whole
run ended at 18:48::

    SIGNOFF OPEN vsc_top (not signed off): 28 passed; open: mutants, goals; not applicable: frozen, rebuilt, faults, record

=============================  ==============================================
Check                          Top (T30)
=============================  ==============================================
slack                          pass: setup +0.060 ns at slow, hold +0.029 ns
                               at fast (maximum and minimum RC)
clocks                         pass: port registers within 0.331 ns of the
                               mean at slow (limit 0.5), clock slew 129.6 ps
                               at typical (limit 150), latency 4.72 ns at slow
routing, lvs, drc, antenna     pass: no router violation, LVS clean, no DRC
parasitics, electrical         pass
power, ir                      render 206.7 mW with the pipes, IR drop 0.358%;
                               BIST 170.5 mW, 0.304%; idle window 166.6 mW
bench, coverage, gatesim,      pass (lines 99.39%, branches 99.21%)
equiv, rtl
mutants                        open: 25 of 30 caught against 26 (control
                               19 of 20), the pending row's figure
goals                          open: 1.232 samples per clock, the pending
                               row's figure
=============================  ==============================================

``record`` wrote the top's figures to ``runs/signoff.csv`` (setup
+0.060496 ns, hold +0.028508 ns, 206.692 mW, 62,972 synthesis cells).

4 Own scripts and netlist simulations
=====================================

``signoff-verdicts`` from 18:48 (own scripts on CPUs 0 to 7, the
simulations on CPU 12):

================================  =============================================
Own check                         T30 with R16
================================  =============================================
netlist simulations               pass: 35 chains flushed (6 in the
                                  partition); BIST from APB and TAP, a stuck
                                  bit in macro 6 reported; no control output
                                  X or Z after minimum resets; blend loop at
                                  most 3 clocks in all four pipes
floorplan and scan                pass on both levels, placed and final; top
                                  chains at most 1,336 registers (limit 1,400)
utilization and channels          pass: partition 53.0% at placement;
                                  channels 37.8 um
idle power                        pass: 6.323 mW, 3.7% of 173.147 mW
current density                   pass: 17.9% of the limit at worst (top
                                  Metal1, VSS, BIST); partition 17.2%
supply maps                       written: worst IR at 1.25 x peak 5.36 mV
                                  (render) and 5.53 mV (BIST)
flat timing, core-domain skew     pass: 0.668 ns at slow (``u_walk/brick[13]``
                                  at 4.471 ns to
                                  ``u_pipe1/u_raster/step_y[0][40]`` at
                                  5.139 ns), 0.385 ns at fast; limit 0.7
flat timing, setup                fail: -0.149 ns at slow (TNS -0.281 ns),
                                  three endpoints in ``u_clkrst``
flat timing, hold                 fail: -0.035 ns at fast (TNS -0.093 ns),
                                  three AXI4 address outputs
clock trunks                      fail: ``u_pipe1``'s trunk has one Metal3
                                  segment of 0.200 um width at
                                  (1978.32, 1062.50) um; the other three
                                  pass
stricter antenna deck             fail: 40 markers of rule Ant.b, eight on
                                  each of Metal3 to TopMetal2, ten at each
                                  of four places: T24's three, near
                                  (600, 400), (1600, 650) and (1600, 1150)
                                  um, and one new near (1987, 2114) um, at
                                  the partition edge beside the spine (not
                                  traced); T24 30 at three
================================  =============================================

The make ended at 19:31 (5 h 18 min) with::

    SIGNOFF-OWN FAIL at flat_timing clock_trunks antenna_strict
    make signoff: FAIL (own scripts or netlist simulations, sign-off command)

The command's part of that line is the top's ``SIGNOFF OPEN`` on the two
listed rows. The own checks fail on three things that no pending row gave
as a miss (flat setup, flat hold, ``u_pipe1``'s trunk), and the stricter
antenna deck, a listed miss, reads 40 markers where the row gave 30. The
core-domain skew limit is met at both corners.

Flat setup. The worst path (read again in a session of its own with the
same inputs, 19:20) runs from ``u_pipe3/drain_valid`` through the
partition's output buffer ``u_pipe3/output6513`` (``sg13g2_buf_1``),
which drives 0.328 pF of top-level wire to the repeater ``wire15388``
(``sg13g2_buf_8``): 1.410 ns at a slew of 1.69 ns, then eight gates of
``u_clkrst``'s fetch-gate logic to ``u_clkrst.fetch_linger[0]``. The
top's sign-off times the same pin through the partition's Liberty, whose
output arc for ``drain_valid`` does not give that delay at that load
(not traced further: the table's load range and the abstract's
``max_capacitance`` on the pin were not read). The cause is the long top
wire on a partition output that a single-strength buffer drives; a
buffer at the partition's pin, or the repeater moved to it, takes the
load.

Flat hold. The outputs' minimum delay counts from the clock at the
register nearest the mean arrival (``at_mean_arrival``). Flat, that mean
takes the partitions' 28,068 clock sinks, which the last repair stage put
later (its window buffers before each partition's root gate), so the
reference is ``u_pipe0/u_blend/capture_b[1]`` at 1.929 ns at fast, and
``u_fetch/m_axi_araddr[17..19]`` launch at 1.731 ns and reach the ports
0.035 ns before it. The top's own sign-off takes the mean over the top's
registers alone and reads +0.029 ns. T24's flat hold at fast was
0.000 ns. Delay on those output paths mends it at the top.

Trunk. The segment lies at ``u_pipe1``'s clock pin (the partition's
east edge), where the router draws trunks at minimum width and trunk
widening redraws them at the trunk's rule. Trunk widening runs only after
the repair rounds; the trunk guard after the last repair stage found
every trunk joined, and it checks joins, not width. Which step of the
last repair stage redrew the segment was not traced; ``u_pipe1``'s root
gate is the one that took two window buffers on its input.

5 What was not run
==================

The hand-off views (``make views``, ``make views-check``) were not built
from T30, since its layout fails the three own checks above. No repair
of the three causes was run on T30's database. The partition's flow was
not run in this make; its stages were R16's, with the same keys.

6 Read after the run
====================

A flat session with the same inputs as the own flat timing (mode func,
slow, CPUs 8 to 14, after the make; the script is a copy of
``scripts/signoff/flat_timing.tcl`` up to its constraints with two
reports added, kept outside the repository) listed every partition output
buffer whose output slew exceeds 0.5 ns: 149 of them, all
``sg13g2_buf_1``, and 69 over 1.0 ns (44 ``fetch_data`` bits, 13
``scan_out``, and ``drain_valid``, ``pipe_idle`` and ``poly_ready`` of
each partition), up to 1.73 ns. The top's layout puts long wires on
these pins, and the top's repairs do not see the partition's output
buffer: its capacitance and slew repairs skip a pin whose driver is the
partition. Only the path through ``u_pipe3/drain_valid`` fails setup
(three ``u_clkrst`` endpoints); the next endpoints read +0.04 ns. A
buffer at each such pin on the top side, from the flat reading or from a
load limit on the partition's output pins, is the repair that this
reading points to; it was not written or run.

The same endpoint timed through the partition's slow Liberty (a session
with the top's final netlist and SPEF, the Liberty of R16's final views
and the top's SDC, outside the repository) reads +0.089 ns: the clock
reaches ``u_pipe3/clk`` at 2.907 ns and the Liberty's arc to
``drain_valid`` gives 4.206 ns at 0.321 pF (output slew 1.638 ns), so the
pin switches at 7.114 ns, where flat timing has the register's clock at
5.085 ns, 0.760 ns to its output and 1.410 ns through the output buffer,
7.255 ns at the buffer's output and 0.079 ns more of partition wire to
the repeater. The Liberty's pin is 0.14 ns earlier than the flat
buffer output at this load, and the flat path 0.24 ns longer in all.
A buffer at the pin keeps the partition's buffer at a small load; whether
the Liberty and flat timing then agree on these arcs was not measured.

For flat hold, the fix stage measures port budgets from the top's mean
arrival, as the top's sign-off does; a hold target on the outputs from
the flat mean (the partition sinks at their pin arrival plus the
partition's tree, as the stage's clock window already counts them) would
cover the flat check. For the trunk, trunk widening and its guard after
the last repair stage would redraw the segment. None of these was run.

7 Trial T31: the three repairs in the last repair stage
========================================================

Commits ``2678e4a`` and ``22a33ac`` added to the last repair stage a
buffer (``sg13g2_buf_4``) at each partition output whose transition at
the pin exceeded 1.0 ns at slow, a delay cell in front of the output
buffer of each output of clk whose hold slack was within the hold margin
plus the distance from the top's mean arrival to the latest partition
sink at fast, and trunk widening and its guard after the stage.
``make flow-final-vsc_top`` in the project's checkout ran the stage and
the final stage on T30's rounds database (twelve threads on CPUs 0 to
11, 19:52 to 20:36; a first start stopped in pass 1 on the port's
driver, which ``22a33ac`` mends). T30's final databases are kept apart
from the build folder, outside the repository.

==========================================  ==================  ==================  ==================
Reading                                     Pass 1              Pass 2              Pass 3
==========================================  ==================  ==================  ==================
Extraction (setup / hold)                   -0.674 / +0.050 ns  +0.061 / +0.013 ns  +0.059 / +0.043 ns
Partition outputs buffered at the pin       58                  48                  48
Outputs given a delay cell (target)         31 (0.274 ns)       24 (0.314 ns)       12 (0.314 ns)
Window after the clock moves, slow / fast   0.659 / 0.356 ns    0.649 / 0.397 ns    0.650 / 0.397 ns
==========================================  ==================  ==================  ==================

The same pins were buffered again in passes 2 and 3 (``u_pipe0/fetch_data[11]``
three times), each new buffer taking the one before as its only load:
the transition at the pin stayed over 1.0 ns with one load, so the
buffer was not near the pin or the Liberty's transition at the pin does
not fall with the load as the rule assumed; which was not traced. Trunk
widening found three paths of the trunks narrower than their rule and
widened none, since the rule's spacing did not hold.

Checked on the result with the own scripts where they accept other
inputs (a fresh extraction of the stage's database with the stage's RC
scaling, the flow's netlist, R16's sign-off SPEF and netlist; estimates,
not the sign-off extraction; 20:37 to 20:48):

=============================  ====================  ====================
Reading                        T30 (sign-off SPEF)   T31 (stage SPEF)
=============================  ====================  ====================
Flat setup at slow             -0.149 ns             +0.031 ns
Flat hold at fast              -0.035 ns             -0.096 ns
Core-domain skew, slow / fast  0.668 / 0.385 ns      0.679 / 0.423 ns
``u_pipe1``'s trunk            1 narrow segment      3 narrow segments
=============================  ====================  ====================

The setup miss and the outputs' hold miss are gone, but three partition
inputs now miss hold flat at fast (``u_pipe1/fill_data_q[49]`` -0.096 ns,
``u_pipe3/fill_data_q[50]`` and ``[54]``), where the partitions' clocks
came later by the stage's window moves, and ``u_pipe1``'s trunk is
narrower than before. The stricter antenna deck, the sign-off and the
netlist simulations were not run on T31. The two commits were reverted
(the flow is again that of commit ``b350584``); they stay in the history
and run at commit ``22a33ac``. The build folder holds T31's last repair
stage and final stage, whose keys differ from the flow's, so the next
make runs both again.

