=====================================================================
Antennas of run T19's top on the stricter deck: causes and fix
=====================================================================

``antenna_strict.sh`` on T19's final top GDS, with the partitions inside,
marked 58 shapes of rule Ant.b. They are the two gate shapes of six gates,
repeated over every rule from the first failing layer up to TopMetal2.
Three gates are in the top: one fails from Metal2 (12 markers) and two from
Metal4 (8 each). Three are in the partition cell, each from Metal3 (10
each), so every copy of the partition holds them. The top's gates were
found by position in T19's final database and the partition's in R12c's.
Each net's routed shapes were read with OpenROAD's odb
(``dbWirePathItr``) and joined layer by layer together with the pins of
its cells, which gives the metal of the gate's piece and the diffusion
joined to it at each layer. ``check_antennas -net NET -verbose`` gave the
router's own ratios.

1 Places and causes
===================

The table below lists the six gates. The deck's figure is the sum of the
layer ratios up to the first failing layer, as its report gives it. The
router's figure is its cumulative ratio at that layer. Places in the
partition are in the partition's own coordinates.

========== =================================== ============================ ========= ======== ============================
Place (um) Gate                                Net and driver               Deck      Router   Cause
========== =================================== ============================ ========= ======== ============================
2589, 228  u_setup/operand_row[0][21] D        u_setup/row_current[0][53],  200.4 M2  199.4    A, 218 um of Metal2 at the
           (sdfrbpq_1)                         flop 60 um west and 218 um                      gate, driver joined on
                                               north, no diode                                 Metal3
2345, 1487 u_setup/fanout15377/A (buf_1)       u_setup/corner_start, flop   200.2 M4  199.5    A, 176 um of Metal4 at the
                                               172 um east and 343 um                          gate, driver joined on
                                               north, no diode                                 Metal5
2683, 1010 u_drain/g_receive[3].u_queue.       g_link[3].fail_link[2],      200.6 M4  198.2    A, 82.2 of the ratio on
           storage[1][5] SCD (sdfrbpq_1)       link flop 99 um east and                        Metal3 and 113.4 on Metal4,
                                               65 um south, no diode                           driver joined on Metal5
1647, 1191 A_DIN[10] of u_classify.u_table/    u_classify.u_table/net26304, 202.2 M3  192.0    E, 185 um of Metal3 along
           u_macro, inside the macro           wire26311 (buf_4) 317 um                        the macro's edge, two
                                               west                                            diodes 47 and 49 um off,
                                                                                               joined on Metal4
1600, 678  poly_data_q[21] D (sdfrbpq_1)       net6289, input buffer        200.8 M3  199.9    A, 224 um of Metal3 at the
                                               input6290 336 um east,                          gate, driver joined on
                                               no diode                                        Metal4
635, 418   u_cache/place23452/A (buf_1)        net8831, flop                200.1 M3  199.4    A, 174 um of Metal3 at the
                                               u_cache/entry_mask[16]                          gate, driver joined on
                                               307 um east and 98 um                           Metal4
                                               north, no diode
========== =================================== ============================ ========= ======== ============================

No net of the six holds a partition pin, so T13's causes B and C did not
recur. The diodes that ``antenna_top.tcl`` fixes beside the partition pins
left no marker on the top.

Cause A: the pin's own Metal1 and a margin that does not act
------------------------------------------------------------

Five of the gates are cause A of T13. Each net has no diode, its driver is
joined only one layer above a long run at the gate, and the router's count
is the deck's less the Metal1 of the gate's own pin (0.72 to 2.45 of the
ratio here). The repair at a 10% margin that T13 put after detailed
routing (``repair_antennas -ratio_margin 10`` in ``antenna_top.tcl``) was
meant for these nets, and in T19's route stage it found none::

    source /work/main/flow/scripts/antenna_top.tcl
    [INFO GRT-0012] Found 0 antenna violations.

The kit's LEF gives each metal layer a cumulative limit only
(``ANTENNACUMAREARATIO 200`` and its diffusion table). Partial limits exist
for the cut layers alone (``ANTENNAAREARATIO 20``). OpenROAD's checker
applies the ratio margin to the partial area and side-area limits and
never to the cumulative ones, so on this kit the margin reaches only the
vias. In a new OpenROAD run on T19's final database, ``repair_antennas
-ratio_margin 10 -iterations 1`` again found 0 violations, while
``check_antennas`` read ``u_setup/fanout15377/A`` at 199.51 on Metal4. With
the cumulative limit of every routing layer set to 180 in memory
(``setCAR`` on the layer's antenna rule), ``check_antennas`` listed 61 nets
of the top (28 at 190), the three top nets among them. On R12c it listed 26
nets (12 at 190), all three partition nets among them. The partition has
no repair after detailed routing beyond the flow's own at the kit's limit.
T13's record read the same empty result as a sign that such a run reads
global routes. The cause is the reach of the margin.

Cause E: an SRAM input whose diode lies beyond the keep-out
-----------------------------------------------------------

The marker near (1647, 1191) is the input gate of ``A_DIN[10]`` of the
transfer table's macro, 5.7 um inside its south edge, whose pin is at
(1647.4, 1185.3). ``sram_diodes.tcl`` gave the net a diode
(``sram_diode_285``), and the router's repair added ``ANTENNA_242``. The
partition's rows are cut 40 um around every macro (``MACRO_KEEPOUT``), so
both stand in the first row beyond the keep-out, 46.7 and 49 um from the
pin. The net reaches the pin along 185 um of Metal3 inside the
keep-out, and the router joined the driver and both diodes only on Metal4.
The router's check reads 192.0 because it leaves out the metal inside the
macro behind the pin, which the deck counts (``ANTENNAPARTIALMETALAREA
1.794 LAYER Metal2``, 8.9 of the ratio, and about 0.9 of Metal1).

``sram_diodes.tcl`` therefore covered the pin as written, since the net
was within the fanout limit and got its diode. What it cannot do is put the
diode within reach of the pin. Of R12c's 1,024 SRAM inputs on signal nets, 345
have a diode of ``sram_diodes.tcl`` on their net, every one 43 to 79 um
from its pin. The table below gives the lowest layer at which the diode
is joined to the pin, and the lowest at which any diffusion is joined to
each of the 1,024 pins.

======== ============== ===================================
Layer    Diode joined   Any diffusion joined (all inputs)
======== ============== ===================================
Metal2   142            207
Metal3   133            702
Metal4   70             115
======== ============== ===================================

With the macro's own metal from its LEF added to the routed metal of each
pin's piece (Metal1 inside the macro left out), ``A_DIN[10]`` reads 201.3
and the next pin 119.7, so no other SRAM input is near the limit in R12c.
The partition's antenna settings repair at the kit's limit only, where
this net reads 192.0.

2 Fixes proposed
================

The changes below are proposed and not yet in the flow, since run T20 reads
these scripts and their content is part of its stage keys.

Cause A, and the margin for E, go into a new ``antenna_margin.tcl``. It
lowers the cumulative limit of every routing layer to 90%, runs
``check_antennas``, ``repair_antennas`` and ``detailed_route`` in a loop
of at most ``MAX_REPAIR_ANTENNAS_ITER_DRT`` rounds, reports the nets left
over the lowered limit, and puts the kit's limits back before anything is
written. ``antenna_top.tcl`` sources it after detailed routing in place of
``-ratio_margin``, the partition gets it as its ``POST_DETAIL_ROUTE_TCL``
(``flow/vsc_pipe/backend.mk``), and ``eco.tcl`` calls it in place of its
own repair loop, because every repair round reroutes nets after the route
stage. The file joins the backend key of both levels and the ECO key in
``flow/flow.mk``. A 10% margin covers the Metal1 of any input pin of the
library (at most 5.3 of the ratio, at ``sg13g2_sdfbbp_1/SET_B``) and the
SRAMs' own metal behind nearly all data inputs (8.1 to 20.6 of the ratio
by the LEF). It does not cover the metal behind the address, clock and
read-enable inputs (up to 84.8), which depend on a diode joined below
their long runs. In R12c none of them reads over 120 by the count of
section 1.

The repair was tried on a copy of T19's final database in one OpenROAD run,
with the fillers removed and the limit at 180, three threads. Detailed
routing went from 1,785 violations in its first iteration to none in the
fourth, and after the second round from 69 to none in the third::

    tightened check: 61 nets
    [INFO GRT-0015] Inserted 107 diodes.
    [INFO ANT-0002] Found 2 net violations.
    [INFO GRT-0015] Inserted 3 diodes.
    [INFO DRT-0199]   Number of violations = 0.
    tightened check after repair: 0 nets
    kit limit check after repair: 0 nets

The same on a copy of R12c's final database gave 26 nets and 32 diodes,
then one net and one diode, with 0 violations after each routing and 0
nets left over either limit. The six nets were then read again as in
section 1. Each now has a diode joined on Metal2 or Metal3 and a piece far
under the limit at every layer. The table below gives that diode against
the layer at which T19 joined any diffusion. The ratio is the largest sum counted from the database, with
the pin's Metal1 and, for ``A_DIN[10]``, the macro's own metal from its
LEF.

========================================== ==================== ============== ======
Gate                                       Lowest diode joined  Layer, T19     Ratio
========================================== ==================== ============== ======
``u_setup/operand_row[0][21]`` D           ``ANTENNA_1070``     none, Metal3   14.0
                                           (new), Metal3        (driver)
``u_setup/fanout15377/A``                  ``ANTENNA_1066``     none, Metal5   0.7
                                           (new), Metal2        (driver)
``u_drain/...storage[1][5]`` SCD           ``ANTENNA_994``      none, Metal5   6.1
                                           (new), Metal3        (driver)
``A_DIN[10]`` of the transfer table        ``sram_diode_285``   Metal4         16.8
                                           and ``ANTENNA_242``,
                                           Metal3
``poly_data_q[21]`` D                      ``ANTENNA_388``      none, Metal4   2.0
                                           (new), Metal3        (driver)
``u_cache/place23452/A``                   ``ANTENNA_392``      none, Metal4   0.7
                                           (new), Metal2        (driver)
========================================== ==================== ============== ======

On ``A_DIN[10]`` the repair added ``ANTENNA_407``, joined on Metal4, and
the reroute joined the two older diodes on Metal3, so the margin repair
alone cleared cause E in this trial. It cannot be relied on for every SRAM input, because any
diode that it adds stands beyond the keep-out as well.

Cause E at its cause needs diffusion within reach of the SRAM pin below
Metal3, which means a diode inside the keep-out. ``rows.tcl`` would keep
the row nearest to each SRAM pin edge when it cuts the rows, the hard
blockage of ``place_settings.tcl`` over the halo would keep logic out of
it, and ``sram_diodes.tcl`` would put each diode FIRM in that row straight
in front of its pin before ``detailed_placement``. The row's Metal1
followpins and their stacks to TopMetal1 every 60 um would then sit in the
SRAM pin escapes. This is not written as code and was not tried.

3 Expected result and what was not checked
==========================================

With the margin repair in the route and ECO stages of both levels, the
stricter deck should lose the 48 markers of cause A. In the trial the
net of ``A_DIN[10]`` was protected on Metal3 as well, but a rebuilt
partition routes differently, and an SRAM input can again end with its diodes joined only
on Metal4. The rows inside the keep-out would close that case.

Not run: the flow with the change, the stricter deck on any new GDS, the
fill and final stages after the trial repair, and timing of the new
diodes' load (110 diodes at the top, 33 in the partition). The trials
changed copies of the databases in runs of their own, with the fillers
removed. The Metal1 inside the SRAM was taken from the deck's
report, not measured. The rows inside the keep-out were not tried.

4 Run T20: one new gate of the top
==================================

On T20's final top GDS the stricter deck marked 38 shapes of rule Ant.b.
Thirty are the three partition gates of section 1, since T20 holds the
same R12c partition. The other eight are the two gate shapes of one gate
of the top, from Metal4 up to TopMetal2. It was found and read in T20's
final database as in section 1, and the table below gives it.

========== =================================== ============================ ========= ======== ============================
Place (um) Gate                                Net and driver               Deck      Router   Cause
========== =================================== ============================ ========= ======== ============================
2639, 413  u_cmd/g_queue[3].u_queue.           g_link[3].demand_link[15],   202.1 M4  199.7    A, 123 um of Metal3 at the
           storage[0][39] SCD (sdfrbpq_1)      link flop 142 um east and                       gate, then 420 um of Metal4
                                               31 um south, no diode                           shared with a buffer 393 um
                                                                                               north, driver joined on
                                                                                               Metal5
========== =================================== ============================ ========= ======== ============================

The route stage's repair at a 10% margin found no violation in T20
either, and the router's count is the deck's less the 2.45 of the pin's
own Metal1, so the gate is cause A. With the cumulative limit of every
routing layer at 180, ``check_antennas`` on a copy of T20's final database
listed this net among 74 nets of the top (34 at 190). The margin repair of
section 2 (``antenna_margin.tcl``) was tried on that copy as in section 2.
It took two rounds (113 diodes, then 7), ended each with 0 routing
violations and left no net over either limit. The new diode
``ANTENNA_977``, 8 um south of the gate, is joined to it on Metal3, and
the gate's largest sum counted from the database fell from 202.1 to 6.5.
The stricter deck was not run on the repaired copy.
