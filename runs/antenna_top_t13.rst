=====================================================================
Antennas of run T13's top on the stricter deck: causes and fix
=====================================================================

``antenna_strict.sh`` on T13's top GDS, with the partitions inside, gave 100
markers of Ant.b. They are 20 gate shapes (two per gate, six for a buf_8)
repeated over every rule from the layer where the ratio first passes 200 up
to TopMetal2: 2 at Metal2, 18 at Metal3 and 20 at each of Metal4, Metal5,
TopMetal1 and TopMetal2. The gates were found by position in T13's routed
database and the partition database. Each net's routed shapes were read
with OpenROAD's odb (``dbWirePathItr``), and the shapes of each net were
joined layer by layer to find what a gate is connected to at each layer.
``check_antennas -net NET -verbose`` gave the router's own ratios.

1 Places and causes
===================

The table below lists the eight gates. The deck's ratio is the sum at the
first failing layer. The router's ratio is its cumulative ratio at that
layer.

========== ================================ ============================ ========= ======== ===========================
Place (um) Gate                             Net and driver               Deck      Router   Cause
========== ================================ ============================ ========= ======== ===========================
2637, 1003 u_walk/hold17631/A               u_clkrst.linger[1], flop     201.4 M2  197.6    A, 111 um of Metal2 at the
                                            106 um south, no diode                          gate, driver joined on M3
2717, 440  _1207_/A1 (a22oi_1)              net11047, fanout11059        200.4 M3  197.0    A, 412 um of Metal3 with
                                            574 um west, no diode                           _1230_/A, driver on M4
1983, 2352 fill_count[56] D                 pipe_fill_count[8] from      667.7 M3  5.3      B, diode 45 um off,
                                            u_pipe0/fill_count[8]                           joined on M4
2757, 1838 u_drain/beat[2][15] D            pipe_drain_data[143] from    232.3 M3  43.8     B, diode 30 um off,
                                            u_pipe2/drain_data[15]                          joined on M4
2783, 1706 max_cap14639/A (buf_8)           net14628 to                  208.5 M3  13.1     C, diode 30 um off,
                                            u_pipe2/bist_addr[7], driver                    joined on M4
                                            on M5 only
2823, 515  u_pipe3/input6397/A (buf_1)      work_data[4] of u_pipe3,     435.5 M4  not seen C, diode 43 um off,
                                            link flop 1,800 um away                         joined on M5
1739, 1200 tile SRAM input in u_pipe1       inside the partition         211.2 M3  not seen D
1921, 220  SRAM input in u_pipe1            inside the partition         206.6 M3  not seen D
========== ================================ ============================ ========= ======== ===========================

The causes are these:

* A. A top net whose gate has a long lower-metal stub that reaches the
  driver only through the next metal. The router's check reads the same
  piece as the deck but leaves out the Metal1 of the cell's own pin, which
  the deck counts (3.9 and 3.5 of the ratio here), so both nets passed the
  router within 1.5% of its limit.
* B. A partition output whose driver diffusion inside the partition is
  reached only on Metal4. At Metal3 the top gate's piece holds the
  partition's Metal3 behind its pin (about 150 um2 for ``fill_count[8]``)
  while the top's own piece holds 5 um. The diode that ``antenna_top.tcl``
  put beside the gate was moved 30 to 45 um by the legalizer and the router
  joined it on Metal4.
* C. A partition input whose net carries long metal in the partition
  (``bist_addr[7]``, Metal3) or in the top (``work_data[4]``, 338 um of
  Metal4 in the gate's piece), with its pin diode moved 30 to 43 um and
  joined on Metal4 or Metal5.
* D. SRAM inputs inside the partition, covered by ``sram_diodes.tcl`` in the
  partition's rebuild (trial P3, clean on the same deck).

The diode placement was the common fault. Of T13's 1,916 partition diodes,
1,909 share a net with a partition pin or a driven top gate. The table below
gives the lowest layer at which each was joined to the nearer of the two,
against its distance.

=============== ======= ========== ======== ======== ================
Distance        Diodes  Metal2/3   Metal4   Metal5   Not below Metal5
=============== ======= ========== ======== ======== ================
under 10 um     705     695        10       0        0
10 to 20 um     436     389        37       5        5
20 um and more  768     429        280      51       8
=============== ======= ========== ======== ======== ================

2 Fix
=====

``antenna_top.tcl`` now puts one ``sg13g2_antennanp`` at every partition
signal pin, inputs and outputs alike, and none beside the driven gates. Each
diode is fixed (FIRM) in the nearest slot outside the partition's 2 um halo,
within 20 um of its pin, before ``detailed_placement``. A slot over movable
cells is taken only when no free slot lies within 6 um more, and the
legalizer then moves those cells aside. A diode at an output pin joined on
Metal3 covers every top gate that reaches the pin below Metal4, and the
partition's driver is joined on Metal4 in any case. The same file, as
``POST_DETAIL_ROUTE_TCL``, runs the router's repair once more with a 10%
ratio margin, so that a net within reach of the limit by the router's count
gets a diode (cause A).

The placement was tried on a copy of T13's routed database with the fillers
and the old partition diodes removed (``build/place_test``, three threads)::

    antenna_top.tcl: 1916 diodes, 1348 at partition inputs and 568 at outputs
    antenna_top.tcl: 1373 more than 5 um from their pin, the farthest 16.0 um; 805 over cells that the legalizer moves
    legalizer moved 1368 cells, total 17149.8 um, largest 49.1 um (u_drain/beat\[3\]\[44\]$_DFFE_PP__1718)

Measured between the centres of the diode's pin and the partition pin,
every diode then lies within 16 um (486 under 5 um, 1,335 at 5 to 10 um, 95
at 10 to 20 um), where 437 of T13's diodes nearest a pin were 20 um or more
from it. ``check_placement`` reported nothing. The four partition nets of
the table get their diodes 5.0 to 11.5 um from the pin (T13: 30 to 45 um
from the pin or gate).

3 Expected result and what was not checked
==========================================

With the rebuilt partition's GDS, the next run of the top should give
``pass antenna_strict: no violation in 31 rules``. The six top places lose
their markers: A by the margin repair, B and C because the pin's diode is
joined on Metal3 below the long runs. From T13's figures, about 1.4% of the
diodes within 10 um of their target were still joined above Metal3, so a
few nets of causes B and C may remain, each with its gate shapes repeated
from Metal3 or Metal4 up to TopMetal2.

The deck itself sets no cap on its markers. KLayout writes every item, and
a layout of 30 gates, each under a 10 x 10 um Metal1 plate, gave 30 markers
in each of the seven Ant.b rules through ``antenna_strict.sh``. T13's 100
markers are nested sets of the same 20 shapes, so none was hidden and the
script was left as it is.

Not run: the routing of the new placement, the deck on any new GDS, and the
margin repair inside a detailed-route session. ``repair_antennas
-ratio_margin 10`` (and 50) in a fresh session on T13's routed database
found no violation, which suggests that such a session reads the global
routes, not the detailed wires. Whether the margin acts in the flow's
detailed-route stage, where the flow's own repair does read the wires, is
unchecked. The legalizer's moves (up to 49.1 um, mostly boundary
registers and buffers beside the partitions) have not been timed.
