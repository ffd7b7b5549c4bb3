==================================================================
Runs R16 and T29: the final report's power-grid stop and its cause
==================================================================

``make signoff`` from a clean checkout of commit ``22b6496`` stopped in
the top's final stage::

    [ERROR PSM-0069] Check connectivity failed on VDD.
    Error: final_report.tcl, 61 PSM-0069

so no sign-off of ``vsc_top`` ran. This record gives the cause, the
mend (commits ``c07f0d8`` and ``b350584``), the test that shows it, and
the runs made here to check it on the partition and on a whole top.
Times are UTC, 29 December 2026, from the stage logs.

1 Cause
=======

The repairs on the routed top (``flow/scripts/eco_changes.tcl``, since
commit ``b107108``) legalize only the cells that a repair changed, and
put a sized cell that legalization carried more than 10 um back at its
master and place. Legalization gives a cell that it carries to another
row that row's orientation (rows alternate R0 and MX), and the put-back
left it so. A cell of an R0 row in MX orientation has its VDD pin on the
VSS rail and its VSS pin on the VDD rail: the power-grid analysis of the
final report finds its VDD pin joined to no VDD shape (PSM-0039,
unconnected instance) and stops (PSM-0069). The cell's wires were not
routed again, since its master and place were as before. The last repair
stage's put-back of clock buffers (``eco_fix_top.tcl``, commit
``84521a9``) had the same fault. The flow's ``check_placement`` passes
such a cell (seen on the flow's gcd design in a scratch script, not
committed).

Run T29 (section 4) showed a second path after the first mend: the last
repair stage legalizes its clock changes before its repair, and a clock
buffer made stronger that this legalization moved within 10 um into a
row of the other orientation was later put back at its place at the
pass's start with the orientation that it had on entry to the repair's
legalization, the other row's.

2 Mend
======

- Commit ``c07f0d8``: a cell put back takes the orientation that it had
  before legalization, in ``eco_legalize_changed`` and in the clock
  put-back; the top's repair rounds (``eco_top.tcl``) and its last repair
  stage end with ``check_power_grid`` on VDD and VSS, as the final
  report's analysis checks, so that such a cell stops the stage that made
  it.
- Commit ``b350584``: ``eco_changes.tcl`` keeps the orientation of every
  cell at the snapshot of the cells (the last repair stage takes it with
  its own snapshot; a repair round, where no cell moves between eco.tcl's
  snapshot and the round's one legalization, takes it on entry to that
  legalization), and cells and clock buffers are put back with it.

3 Test: ``make flow-test-put-back``
===================================

``flow/tests/put_back.tcl`` on the partition's placed database (run R16,
section 4), in ``make ci``. Two cases of 40 cells of eight masters, each
sized one step: *rounds* moves them five rows and legalizes as a repair
round does; *stage* moves them one row, legalizes them with the flow's
own legalization (all 40 stay within 10 um), then moves them five rows
and legalizes as the last repair stage's repair does. The test fails
unless some cell put back had been given another orientation first, every
cell put back has its own orientation, and ``check_power_grid`` passes
on VDD and VSS.

================================  ====================================  ====================================
``eco_changes.tcl`` of            rounds                                stage
================================  ====================================  ====================================
commit ``22b6496``                37 of 40 put back in another          23 put back in another
                                  orientation; PSM-0069 on VDD and      orientation; PSM-0069 on VDD and
                                  VSS (30 instances each)               VSS
commit ``c07f0d8``                pass (37 given another orientation    34 put back in another
                                  first, all 40 put back as they were)  orientation; PSM-0069 on VDD and
                                                                        VSS
commit ``b350584``                pass                                  pass (34 given another orientation
                                                                        first)
================================  ====================================  ====================================

The two older copies were run with an empty ``eco_changes_orient_snapshot``
added, the procedure that the stage case calls and that they lack. The
first test version (commit ``c07f0d8``, the rounds case alone) read the
same on ``22b6496``'s copy: 37 wrong, PSM-0069 on VDD and VSS.

4 Runs
======

Run R16: the partition from an empty build folder (``make
flow-final-vsc_pipe``, five threads on CPUs 0 to 4, 03:36 to 06:23). Its
databases after global placement, the tree and detailed routing carry
the hashes of R12c's to R15's stage logs (``bd8e6738``, ``ce1117bd``,
``25bc0529``), and its four repair rounds read the same figures (routed
-0.478, -0.149, -0.201 and +0.019 ns, repaired +0.058, +0.191, +0.002
and +0.032 ns; 1,219, 249, 23 and 8 nets rerouted). Its whole sign-off
(``signoff run signoff/vsc_pipe.toml -j 5 --record``, CPUs 0 to 4) ran
from 07:55 to 09:06 and read::

    SIGNOFF PASS vsc_pipe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.038 ns, hold +0.049 ns and 40.07 mW, the figures that
``runs/signoff.csv`` holds (its ``--record`` left the file unchanged).
Its BIST and idle-window runs were not made.

Run T29: the top on the current RTL (commit ``7081e13``) with the flow of
commit ``c07f0d8``, reading the partition's views after its tree
(``PIPE_VIEWS_FROM=cts``) so that it could start while R16 was routed,
at ten threads on CPUs 5 to 14. It is a check of the flow to its final
report, not a layout for sign-off: the top's sign-off reads the
partition's final views. Its placement and tree read as trial T27's
(the same views and thread count; hashes not compared): placement
-0.221 ns, tree -1.204 ns setup and +0.046 ns hold.

==================================  ==========  ==========
Step                                Start       End
==================================  ==========  ==========
Synthesis, floorplan, placement     03:56       04:40
Tree                                04:40       05:00
Global route (no overflow, 38.5%)   05:00       05:21
Detailed route (0 violations)       05:21       06:34
Two repair rounds                   06:34       07:06
Last repair stage, first try        07:06       07:25
Last repair stage (commit b350584)  07:53       08:36
Final stage and GDS                 08:36       08:43
==================================  ==========  ==========

The repair rounds read -0.697 ns at the extraction before round 1,
-0.493 ns read again after its repair (306 changed cells, 2 put back,
612 nets rerouted), -0.803 ns at the next extraction and -0.513 ns after
round 2's repair (21 changed cells, 5 put back, 36 nets). Both rounds'
``check_power_grid`` passed on VDD and VSS. The trunk guard found
``u_pipe0``'s trunk open after round 1 and joined it with one reroute.

The last repair stage's first pass on commit ``c07f0d8`` read -0.819 ns
and a core-domain window of 0.960 ns at slow (0.427 ns at fast) at its
extraction; its clock moves kept 9 stronger buffers and put 11 back,
then its repair's legalization changed 370 cells and put 7 back, and 670
nets were rerouted. The stage's new check then stopped it::

    [WARNING PSM-0039] Unconnected instance clkfar_clknet_3_1__leaf_u_cmd__0955__near/VDD at location (2212.300um, 1191.191um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

That buffer was one of the 9 made stronger (sg13g2_buf_8 for 3 late
registers) and not among the 11 clock put-backs, so it was put back by
the repair's legalization (section 1, second path). With commit
``b350584`` the stage was started again from the rounds' database (the
rounds' stage key was written for ``b350584`` by hand, since the rounds'
behaviour is the same in both commits; the rounds were not run again).
Its first pass read the same figures up to the same 7 put back and 670
nets, and ``check_power_grid`` passed on VDD and VSS.

Pass 2 read -0.544 ns of setup at its extraction, and moved the clock
input of the gate ``u_drain/_6546_`` (65 registers) up its branch, 0.128 ns
earlier at slow: the first run of the stage's gate move on a routed top; after its clock moves
the core-domain window was 0.712 ns at slow and 0.388 ns at fast; its
repair changed 38 cells and put 2 back, and 69 nets were rerouted. Pass
3 read setup +0.061 ns and hold +0.050 ns at its extraction, a window of
0.716 ns at slow and 0.388 ns at fast after its clock moves (the limit
is 0.7 ns), put 1 cell back and rerouted no net. Every pass's
``check_power_grid`` passed on VDD and VSS. The trunk guard found
``u_pipe3``'s trunk open after the stage and joined it with one reroute.

The final stage then ran the final report's power-grid analysis on both
nets without a stop (PSM-0040, all shapes connected, on VDD and VSS)
and wrote the GDS. The final report read setup +0.34 ns at nominal RC
and IR drops of 1.58% on VDD and 2.95% on VSS at the flow's default
activity (estimates; sign-off's power and IR runs were not made on
T29). ``t29_vsc_top_route.png`` and ``t29_vsc_top_ir.png`` are the final
report's routing and IR-drop images (``final_routing``, and
``final_ir_drop``, which shows the last net analysed, VSS), reduced with
ImageMagick (``convert IMAGE -resize 900x -colors 256 PNG8:OUT``).

T29 was not signed off and is not a candidate: its layout was made
against the partition's tree-stage views, whose LEF differed from the
routed partition's in six obstructions at run T11's sign-off. Its setup
of +0.061 ns at the last extraction is the first on the current RTL that
the last repair stage reached; a top on the final views (section 5) is
the one to sign off.

5 What was not run
==================

No whole ``make signoff`` of this commit was run here: the partition
(2 h 47 min) and the top on the partition's final views (about five
hours to its final stage at T28's pace) take about eight hours together
here, and were not run end to end.
Run T30, the top on R16's final views with this commit's flow at twelve
threads, was started at 08:54 so that its finished stages stay in the
build folder; it had not reached routing when this record was written.
CI was not run here on commits ``c07f0d8`` and ``b350584``; the put-back
test was run alone (section 3).
The top on the current RTL is not signed off (``signoff/pending`` row
``layout.vsc_top.current_rtl``): T28 read -0.644 ns of setup after its
rounds on the final views, T29 +0.061 ns at its last repair pass on the tree-stage views, with a
core-domain window of 0.716 ns at slow against 0.7.
