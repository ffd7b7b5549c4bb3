=====================================================================
Run P3 (trial): the partition with its rebuild changes, to routing
=====================================================================

Run P3 took ``vsc_pipe`` from the RTL of ``0d9bd2b`` (six scan chains, the
fill port as before) through detailed routing with the flow of ``e8bacc7``:
the wide clock pin, the six chains, the diodes at the SRAM inputs and the
floorplan check on the new utilization count. It ran in the worktree's own
build folder on five threads pinned to CPUs 0 to 4::

    make flow-grt-vsc_pipe FLOW_CPUS=0-4 FLOW_CORES=5
    make flow-route-vsc_pipe FLOW_CPUS=0-4 FLOW_CORES=5

The repair rounds, the GDS and sign-off of the flow were not run. For the
antenna check only, a scratch copy of the routed database went through the
flow's finish and GDS steps without the repair rounds.

1 Clock pin
===========

The pin placement puts ``clk`` on the first Metal3 track above the tile
SRAM's keep-out, drawn twice the layer's minimum width, with a Metal3 strip
on each side 0.42 um off the pin and 4 um past its inner end. The net from
the pin to the root buffer takes the ``clock_pin`` rule just before global
routing, because the tree builder had replaced an earlier rule with its own
(``CTS_NDR_0``, spacing only, which R11's ``clk`` net carries)::

    pins_pipe.tcl: clk on Metal3 at y 271.74 um, 1.00 x 0.40 um, other nets at least 0.42 um away
    clock_pin_rule.tcl: Metal3    width 0.40 spacing 0.42
    clock_pin_rule.tcl: rule clock_pin on net clk to clk_root_buffer25821 (sg13g2_buf_16)

An abstract written from the global-route database gives the pin as
``RECT 1957.4 271.54 1958.4 271.94`` on Metal3 (R11: ``1957.68 272.48
1958.4 272.68``). The nearest other port, ``scan_in[0]``, is 2.2 um away
(R11: 0.64 um). The routed net runs 17.5 um west on Metal3 at 0.40 um and
4.6 um north on Metal2 at 0.40 um, with its nearest neighbour 0.54 um off
(2.6 times the minimum spacing). Its last 3.5 um into the root buffer's
pin are drawn at 0.20 um, because the detailed router draws a net with a
rule at default width within three track pitches of an instance pin, and
no command of the installed OpenROAD turns that off. The same happens at the top, where ``u_pipeN/clk`` is an
instance pin, so the trunk's last micrometres stay narrow there whatever
the pin's width. ``clock_trunks.py`` reads that correctly as a narrow
segment and was left as it is.

2 Scan chains
=============

Placement stitched six chains of 1,170 or 1,171 registers (R11: four of
1,756), within the top's longest of 1,251::

    scan_stitch.tcl: chain 0 on clk, 1170 registers
    ...
    scan_stitch.tcl: 7024 registers stitched

``make sim-scan-pipe`` on a netlist written from the placed database
flushed all six with the measured latency equal to the traced length
(``sim-scan-pipe PASS 6 chains of 1170/1171 registers flushed (55 s)``).

3 Antennas at the SRAM inputs
=============================

The two markers that the stricter antenna deck gave inside the partitions
on T13's GDS lie in the partition cell itself, in its own coordinates, so
every copy holds them. They are two SRAM input gates. Their nets, measured
on R11's routed database, are these.

============================================= ============ ============ =========
SRAM input                                    Router check Strict deck  Limit
============================================= ============ ============ =========
``u_classify.u_table/u_macro/A_BIST_REN``     189.23       211.26       200
``u_blend/u_tile/u_macro/B_DIN[30]``          190.80       206.61       200
============================================= ============ ============ =========

Both drivers (a placement buffer and a hold delay cell) join the net only
on Metal4, and the long runs are on Metal2 and Metal3. The router's check
counts the routed wire alone. The deck also counts the metal inside the
macro behind the pin, which the SRAM LEF gives as ANTENNAPARTIALMETALAREA
(20.5 and 14.6 times the gate area for these pins, up to 85 on others).
The partition's own inputs were not involved. One diode now goes in front
of every SRAM input that a logic cell drives, once global routing has
repaired timing. P3 placed 538 of them. Detailed routing ended with no
antenna fault by the router's check, and the stricter deck agrees.

``scripts/signoff/antenna_strict.sh`` on R11's partition GDS alone gives
the same two gates, and on P3's GDS nothing (about 17 minutes each)::

    R11  Ant.b_Metal3 to Ant.b_TopMetal2  4 each
         FAIL antenna_strict: 20 violations in 5 rules
    P3   pass antenna_strict: no violation in 31 rules

4 Timing, congestion and size
=============================

Global routing had no overflow. Its worst setup path is the cache's
far-victim search again (``u_cache/slot_filled[15]`` to ``have_far``),
the family that the third and fourth repair rounds take with useful skew::

    Metal2  189140  113601  60.06%  0 / 0 / 0
    Metal3  553810  280998  50.74%  0 / 0 / 0
    Metal4  464317   73791  15.89%  0 / 0 / 0
    worst slack max -0.508
    worst slack min 0.045
    tns max -2.863

The flow's final report on the scratch copy (extracted at nominal RC,
no repair rounds) read setup +0.07 ns, TNS 0, and hold -0.028 ns at fast
on a fill-data capture register into cache bank 1. Detailed routing ended
with no violation.

The floorplan check passes on P3's placed database (``pass utilization at
placement 53.2% (51507 cells 832514 um2, macros 500343 um2, core 2505679
um2)``). It fails on a copy of R11's placed database with a third of its
cells removed (42.1%), and on R11's final database, which holds 1,886 tree
buffers and reads 58.4%. ``scripts/signoff/utilization.tcl`` fails on the
same two inputs and passes R11 at 53.2% placed, 58.4% routed.

The table compares P3 with R11, whose stages up to routing are R9's.

=========================================== ======================== ==========================
Figure                                      R11                      P3
=========================================== ======================== ==========================
Scan chains                                 4 of 1,756               6 of 1,170 or 1,171
Cells and area at placement                 51,693, 833,737 um2      51,507, 832,514 um2
Utilization at placement                    53.2%                    53.2%
Placed setup, TNS, hold (ideal clock)       +0.069, 0, -0.602 ns     +0.047, 0, -0.577 ns
After the tree and its repair               -0.024 ns, hold +0.050   +0.012 ns, hold +0.050
Global route setup, TNS, hold               -0.431, -2.374, +0.050   -0.508, -2.863, +0.045
Global route overflow, usage                0, 40.6%                 0, 38.8%
Global route wire length                    4,526,647 um             4,360,147 um
Router diodes at global routing             295                      282, and 538 at SRAMs
Antenna faults after the first route        72                       47
Detailed route violations                   0                        0
Utilization after detailed routing          58.4% (after repair)     57.5% (before repair)
``clk`` pin, Metal3                         0.72 x 0.20 um           1.00 x 0.40 um
``clk`` to root buffer                      0.20 um, CTS_NDR_0       0.40 um, clock_pin
=========================================== ======================== ==========================

The stages took the times below. The placement of P3 shared its CPUs with
a bench run.

======================== ========= =========
Stage                    R9 (R11)  P3
======================== ========= =========
Synthesis                0:35      0:49
Floorplan                0:29      0:41
Placement                6:08      8:55
Clock tree and repair    1:36      2:23
Global route             5:19      6:09
Detailed route           59:17     44:01
======================== ========= =========

5 Not run or still open
=======================

The repair rounds, the final database, the abstracts and sign-off were not
run, and the GDS checked above has no repair rounds. The rounds insert
buffers on routed nets and could part a diode from its SRAM input, so the
stricter deck must run again on the rebuild's final GDS. The fill port RTL
of the rebuild was not in this run, and the top was not built with the new
pin, so the trunk check was not run. The stage key of the tree and route
stages changed after the run by the wording of a comment in
``sram_diodes.tcl``.
