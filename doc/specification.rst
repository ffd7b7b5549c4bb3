==========================
Riverton-VSC Specification
==========================

1 Design
========

Riverton-VSC composites view-aligned slices of a bricked volume into 16x16
pixel screen tiles for a 3D ultrasound renderer. It is built in IHP SG13G2 for
a core clock of 117.5 MHz (8.51 ns) as one top level, ``vsc_top``, and four
placements of one hardened partition, ``vsc_pipe`` (``u_pipe0`` to
``u_pipe3``).

The top takes commands, walks each tile's bricks front to back, computes the
slice polygons of each pipe's current brick, fetches bricks over AXI4 and
drains finished tiles. Each pipe rasterizes the polygons over its own tiles,
filters trilinearly from its own 16-brick cache, classifies through a 256-entry
transfer table and blends front to back into a double-buffered tile. The pipes
are not held in lockstep. The command processor sends one TILE command per
tile naming the pipe, so a busy pipe holds up the others only through its
own two-tile queue and the shared setup engine (section 4.2).

A sample belongs to the brick that contains the base voxel of its trilinear
footprint. The footprint can therefore only reach the brick's upper
neighbours, brick + {0,1}^3. The polygon from the top only bounds the
traversal, and the pipe's exact containment test decides, so every sample
along a ray is composited exactly once however the polygon vertices round.
The walk order follows the signs of the view direction, which is a visibility
order for every ray of an orthographic view.

Ports, commands, registers and data formats are defined in the Riverton-VSC
Interface Specification. This document gives the function, the arithmetic and
the budgets.

2 Floorplan
===========

2.1 Partition
-------------

Each pipe holds four macros, all with BIST ports. Their sizes are listed below.

================================ ======================== ================ ======
Use                              Macro                    Size (um)        Count
================================ ======================== ================ ======
Cache banks 0 and 1              RM_IHPSG13_1P_512x64_c2  784.48 x 191.34  2
Transfer table                   RM_IHPSG13_1P_256x32_c2  416.64 x 118.78  1
Tile buffers (two-port)          RM_IHPSG13_2P_512x32_c2  685.49 x 219.77  1
================================ ======================== ================ ======

All macro names carry the suffix ``_bm_bist``. The macros take
2 x 150,102 + 49,488 + 150,650 = 500,343 um2.

The plan estimated the standard cells from 17,000 cells, of which about 3,000
are scan flops at 63.5 um2 and 14,000 other cells at 10 um2, plus 15% for the
clock tree and repair: (190,500 + 140,000) x 1.15 = 380,000 um2. At 53%
utilization that gave a core of (500,343 + 380,000) / 0.53 = 1.66 mm2, about
1,580 x 1,052 um at 1.5:1. The first synthesis (OpenROAD-flow-scripts, ABC
area script) came out well above this, as the table below shows. The plan's
column is an estimate, and the other column comes from a trial placement
before clock tree synthesis and routing.

===================== ========================= ==================================
Figure                Plan (estimate)           First synthesis and placement
===================== ========================= ==================================
Cells                 17,000                    41,715 (38,720 without ABC buffers)
Flops                 about 3,000               7,034
Cell area             380,000 um2               657,052 um2 synthesized,
                                                824,540 um2 placed
Die                   about 1,580 x 1,052 um    1,958.40 x 1,315.44 um
Utilization           53%                       52.9%
===================== ========================= ==================================

The core is sized from the placed cell area, not from synthesis, because
placement adds tie cells, port buffers and repair buffers. The first
placement, in a smaller die, held 826,982 um2 of cells, so 53% gives a core of
(826,982 + 500,343) / 0.53 = 2,504,400 um2, which is 1,938.24 x 1,292.76 um at
1.5:1. A 10 um margin for the ports gives the die. The south edge must hold
cache bank 1 and the tile SRAM side by side, which needs
784.48 + 685.49 = 1,470 um and leaves 468 um for halos and the corner. Run
R11 and trial P3, with ``FETCH_DEPTH`` at 8 and the 12-descriptor polygon
queue (section 4.2), place at 53.2% in this die, counting cells and macros
over the core before the clock tree. The die is kept, and the partition's
sign-off limits hold it as a die-area goal.

Cache bank 0 and the transfer table are placed on the north edge, cache bank 1
and the tile SRAM on the south edge, flipped so that every pin edge faces the
logic band between them. The two banks are x-aligned, so the same data bit of
both banks faces across the band to the voxel select. The table and the tile
SRAM sit at the port end. The port edge is a short side. Work enters there,
runs along the band to the banks, returns through the filter to
classification and blend, and leaves through the drain at the same edge. The
band is about 1,293 - 191 - 220 = 880 um high at the tile SRAM and about
910 um at the banks.

2.2 Top
-------

The four partitions are placed in two columns with a vertical spine of top
logic between them. Their orientations put every port edge against the spine
and every clock pin near the die centre.

========== ========== ===========
Instance   Position   Orientation
========== ========== ===========
u_pipe0    north-west R0
u_pipe1    south-west MX
u_pipe2    north-east MY
u_pipe3    south-east R180
========== ========== ===========

The plan sized the die from the planned partition and a spine for the top's
13,000 cells, about 290,000 um2 at 52%, which gave 3,500 x 2,220 um with a
spine 260 um wide. The first top synthesis, with the partitions read as hard
blocks, gave 70,755 cells (59,073 and 988,293 um2 without ABC buffers) and
11,183 flops. Scan and placement repair take this to about 1,300,000 um2, so
the spine needs about 2,170,000 um2 at 60%. The core height is two partitions
and one channel, 2 x 1,315.44 + 37.80 = 2,668.68 um, so the spine is
812.16 um wide. A margin of about 20 um on every side holds the ports and the
supply taps. The table below compares the result with the plan.

===================== ========================= ==================================
Figure                Plan (estimate)           First synthesis and placement
===================== ========================= ==================================
Cells                 13,000                    70,755 (59,073 without ABC buffers)
Flops                 not estimated             11,183
Die                   about 3,500 x 2,220 um    4,769.28 x 2,706.48 um
Spine width           260 um                    812.16 um
Channel width         at most 40 um             37.80 um
===================== ========================= ==================================

The command decoder, walker and setup engine of that synthesis were later
reduced from 67,397 to 46,043 cells in a Yosys mapping with the slow library,
and run T13 synthesized the top to 48,694 logic cells. The die is kept, and
the top's sign-off limits hold it as a die-area goal. The channels between
partitions are plain. AXI4 enters at the north end of the spine, and APB,
JTAG, test, clock and reset at its south end. Commands cross the west channel
and tiles the east channel.

3 Clocks
========

3.1 Domains and modes
---------------------

The block has three clocks, asynchronous to each other. Each mode sets the
periods below.

====== ======== ======== ======== =========================================
Mode   clk      pclk     tck      Use
====== ======== ======== ======== =========================================
func   8.51 ns  20 ns    50 ns    Normal operation
bist   8.51 ns  20 ns    50 ns    func with the BIST controller on the macros
shift  40 ns    40 ns    40 ns    Scan shift
====== ======== ======== ======== =========================================

3.2 Clock gating
----------------

Each pipe's clock comes from one scan-enabled clock gate at the clock root in
the spine and reaches the partition's clock pin on a trunk routed at double
width and double spacing. This puts the gate ahead of the whole partition
tree, which the idle power limit (15% of full load) requires. The pin itself
is drawn at twice its layer's minimum width, with twice the minimum spacing
kept clear around it, so the trunk lands at full width (Riverton-VSC
Integration Notes, section 5.2). The gate is enabled while any of these holds:

* the top holds a work item or polygon for the pipe,
* ``u_fetch`` holds a request of the pipe, queued or in any burst,
* the pipe's registered ``pipe_idle`` is low,
* fewer than four cycles have passed since a transfer across the pipe's boundary,
* BIST is running,
* ``test_mode`` is high.

The four-cycle hold covers an item that has left the top but has not yet
reached the pipe's input register while ``pipe_idle`` is still high. The top
holds work for a stopped pipe until its clock has been enabled for two cycles.

The top's units that keep no state needed while idle have root gates of their
own, so that an idle top stops its own tree and not only its leaves. These
gates sit in ``u_clkrst`` beside the pipe gates. Each is a ``vsc_clock_gate``
with ``scan_en`` as its test enable, and ``test_mode`` holds it on. Its enable
is a register, set by the busy terms in the table below and held for four
further cycles after they fall.

===================== ========================================= ==================================================
Gate                  Clocks                                    Enabled while
===================== ========================================= ==================================================
u_walk_gate           ``u_walk``                                a command is in the port register, the command
                                                                FIFO or a work queue, the setup engine's view
                                                                program runs, a walker context is busy or the
                                                                walker is preparing its view constants
u_setup_gate          ``u_setup``                               any condition of ``u_walk_gate`` holds, or the
                                                                setup engine is not idle
u_fetch_gate          ``u_fetch``                               a command is pending, a pipe gate is held open
                                                                by work, a request is queued or a burst
                                                                outstanding, or a fetch request or fill beat is
                                                                on a link
u_drain_gate          ``u_drain``                               a pipe gate is held open by work, a beat is
                                                                received, queued or on the tile stream, or a tile
                                                                end is being reported
g_gate[N].u_link_gate send registers of ``work`` and ``poly``,  pipe N's gate is open, and for one cycle after it
                      BIST control registers and status         closes
                      receive registers of pipe N
===================== ========================================= ==================================================

The command port register, ``u_cmd``, ``u_regs``, ``u_mbist`` and the enable
registers run on the free clock. They hold the view and volume registers,
``FRAME_COUNT``, ``ERROR_COUNT[15:0]`` and the BIST sequencer, which must be
written or read while the other units are stopped. A stopped unit keeps its
registers. The copies of ``DEMAND_COUNT``, ``FILL_COUNT`` and ``BIST_FAIL`` are
link registers of each pipe, and ``ERROR_COUNT[31:16]`` is counted in
``u_fetch``. They change only while their gate is open and are read over APB
at any time. Every change to a gated register comes with a command, a pipe
transfer or an AXI4 beat of an outstanding burst, and each of those opens the
gate first.

A command enters the command FIFO one cycle after the port register and
reaches a work queue, ``view_update`` or ``volume_update`` one cycle later at
the earliest. The walker, setup and fetch gates therefore pass at least one
edge before their first input. A VIEW or VOLUME command that waits for earlier
work stays at the head of the command FIFO, and a work item stays in its work
queue until the walker takes it, so both hold these gates open while they
wait. A job reaches the setup engine only from a walker context that was
already busy in the cycle before. A pipe output changes only on an edge of
the pipe's own clock. The fetch and drain gates open in the same cycle as a
pipe gate that opens for work, and the link gate opens with the pipe gate and
closes one cycle after it, so every pipe output is taken. Assertions in
``u_clkrst`` check in every simulation that no transfer meets a closed gate.
For the walker this includes ``view_update``, ``volume_update`` and a low
``view_ready``, which change its view constants.

A BIST run holds every pipe gate and link gate open, which carries the March
operations to the pipes and the fail flags to ``BIST_FAIL`` while the walker,
setup engine, fetch master and drain arbiter stay stopped. A run alone does
not open the fetch and drain gates, because it starts only with every pipe
idle and nothing queued or outstanding in ``u_fetch``. No command is held in
the top during a run either, because the port register loads only while
``cmd_ready`` is high and a start is refused if a command arrived before
``cmd_ready`` fell (Riverton-VSC Interface Specification, section 8.2).

The BIST controls pass the link register and then the pipe's input register,
so a control that changes in cycle c needs the link gate open in c and the
pipe gate open in c + 1. Both follow ``bist_running`` with one cycle of delay.
``u_mbist`` therefore raises ``bist_running`` four cycles before its first
control change (``bist_en``) and clears ``bist_port_b`` with the ``bist_done``
pulse, whose end is its last change, five cycles before it lowers
``bist_running``. Outside a run every control is constant. The assertion
``bist_reaches_pipe`` checks that the pipe gate opens for every control change
that a link register takes.

The core skew across both levels must stay within 0.7 ns, so the top's tree
is balanced against the partitions' insertion delay. That delay is built once
at the root of each gated branch and not at its leaves. The table below gives
the gates and their output nets as the flow's synthesis names them
(``make flow-synth-vsc_top`` on the RTL of this section). Yosys names each
output net after one of the wires that flattening merged into it, so a net
is best found as the ``GCLK`` net of its gate.

========================================= ============================================
Gate instance (sg13g2_slgcp_1)            Output net
========================================= ============================================
u_clkrst.g_gate[N].u_gate.u_cell          u_clkrst.g_gate[N].u_gate.gated_clk
u_clkrst.g_gate[N].u_link_gate.u_cell     g_link[N].u_poly_link.clk
u_clkrst.u_walk_gate.u_cell               u_clkrst.u_walk_gate.gated_clk
u_clkrst.u_setup_gate.u_cell              setup_clk
u_clkrst.u_fetch_gate.u_cell              fetch_clk
u_clkrst.u_drain_gate.u_cell              drain_clk
========================================= ============================================

3.3 Crossings
-------------

Every signal that changes domain does so by one of the schemes below.

================================================ ===================================================
Crossing                                         Scheme
================================================ ===================================================
APB request to core, response to APB             Four-phase handshake, held data
TAP MBIST start to core, status to tck           Four-phase handshake, held status
Core reset state to pclk and tck                 Capture pair cleared asynchronously, then a
                                                 two-stage synchronizer
================================================ ===================================================

The core takes a request from APB or the TAP only after it has seen that
request low once since its reset ended, so a request left high across a core
reset starts nothing.

4 Walk, setup and fetch
=======================

4.1 Walk
--------

``u_walk`` keeps a context per pipe and walks the bricks of each TILE with
pixel box X0 = 16tx to X0 + 15 and Y0 = 16ty to Y0 + 15. The bricks are
visited in nested loops with z outermost and x innermost. Axis i ascends when
W_i >= 0 and descends otherwise, which is front to back for every ray.

A brick is visited when its screen box meets the tile widened by one pixel
and its slice range meets [0, K-1] widened by one slice. For a box of voxel
coordinates
[lo_i, hi_i], the screen x range is

  A.(lo - O) + sum_i min(0, A_i (hi_i - lo_i)) to A.(lo - O) + sum_i max(0, A_i (hi_i - lo_i)),

likewise y with B and k with C, in Q16.16 with every product floor-shifted
(>>> 16). The brick box is [8B_i, 8B_i + 8]. It meets the widened tile when
floor(xmax) >= X0 - 1 and floor(xmin) <= X0 + 16, likewise for y, and the
widened slice range when floor(kmax) >= -1 and floor(kmin) <= K. Each test
allows one pixel or one slice beyond the range on both sides, which covers
the rounding of the computed ranges (section 5.4).

Each visited brick gets an 8-bit reach mask, bit d = dx + 2dy + 4dz for d in
{0,1}^3. Bit 0 is always set. Bit d is set when brick B + d lies inside the
volume and the sub-box S_d meets the tile by the same test, where S_d spans
[8B_i + 7, 8B_i + 8] on an axis with d_i = 1 and the whole brick otherwise.
With ``CONTROL.brick_only`` set, only bit 0 is sent.

One test unit serves the four pipes round-robin and tests one brick a clock.
A pipe's next brick is tested three clocks after its last at the earliest,
because the row values are written back after the test. Each row value is
held in 32 bits as the box minimum less (high + 1) x 65536, with high equal
to X0 + 16, Y0 + 16 or K, and the folded maximum is the folded minimum plus
the box's span and the height of the widened range: 18 on screen and K + 2
in k. A box then meets the widened tile and the widened slice range when
every folded minimum is negative and every folded maximum is not.
For views within the limits of section 5.4 the folded values stay below 2^29
in magnitude. The model checks the 32-bit range of every value that the
walker holds, for every case that it writes and for eight random views of a
16-brick volume. The reach mask visits the sub-boxes in the Gray code order
1, 3, 2, 6, 7, 5, 4 on the same adders, one a clock, and holds the test unit
for nine clocks.

For each visited brick the walker sends a BRICK work item to the pipe and a
(tile, brick) job to ``u_setup``. TILE_START precedes the first brick and
TILE_END follows the last, also for a tile that visits no brick. The setup may
start a brick's polygons only after the brick two places later in the same
tile has been announced to the pipe, or after the tile's last brick has been
announced. The cache requests each brick's set when the brick is announced
(section 6.3), so fills lead the raster by as many bricks as the announcements
do.

4.2 Setup
---------

``u_setup`` computes, per (tile, brick), the corner values sx_p = A.(p - O),
sy_p = B.(p - O) and k_p = C.(p - O) for the 8 corners p = 8B + 8 delta. The
slice range is kmin = max(0, floor(min k_p)) to kmax = min(K - 1, floor(max k_p) + 1).

For each slice ks in that range and each of the 12 edges (p, q = p + 8e_i)
with min(k_p, k_q) - 1/16 <= ks <= max(k_p, k_q) + 1/16, the crossing is

  x = sx_p + (((ks << 16) - k_p) RA_i >>> 16),
  y = sy_p + (((ks << 16) - k_p) RB_i >>> 16).

The polygon box is floor(min x) - 2 to floor(max x) + 2, likewise in y, clipped
to the tile. When any abs(C_i) < 1/16 the view is degenerate for this purpose
and every polygon of the brick uses the brick's screen box (the extremes of
sx_p and sy_p) instead. A polygon with no crossing edge, or with an empty
clipped box, is rejected in one clock. The descriptor carries the exact
t0 = O + x0 U + y0 V + ks W at the clipped box origin.

The crossing test is widened by 1/16 slice (4096 in raw Q16.16) because the
corner values carry the rounding of C, and an edge that ends exactly on a
slice plane can read as just short of it. Without the tolerance the model
loses a sample in the view U = (17/32, 0, 0), V = (0, 17/32, 0),
W = (0, 0, 7.5), K = 3 with O.z raw 0x7FFFF - 491520. Sample (81, 48) of
slice 1 has t.z = 0x7FFFF in brick (0, 1, 0), but the brick's corner k values
round to 65535, just below the plane at 65536, so no edge crosses and the
polygon is rejected. An edge accepted only by the tolerance gives a point
slightly beyond its end, which can only enlarge the box.

No vertex ordering is needed, because the pipe's containment test uses the
brick faces, which are exactly the polygon's edge lines. The setup engine
does the per-brick work once and pipelines the per-slice crossings, one
coordinate a clock, so a slice takes two clocks. The texture origin takes two
bits of x0 and y0 a clock and is ready two clocks after its slice. The engine
works on one (pipe, brick) job at a time and takes the pipes' jobs
round-robin. A job starts only for a pipe whose polygon link has room, and a
pipe with no brick waiting in the next-brick registers or the engine is
taken first. Every brick sends at least one descriptor, and a brick whose
polygons are all rejected sends one with ``empty`` and ``last`` set.

The top keeps no polygon buffer per pipe. Once a job has started, the engine
holds while that pipe's ``poly_ready`` is low, so one pipe that cannot take a
descriptor stalls the engine for all four until it can. The pipe's polygon queue (parameter
``POLY_DEPTH``) therefore holds 12 descriptors, the four that can be in
flight on the boundary and eight waiting beyond them. With the queue at 5
entries the benchmark took 15,684 clocks, and at 12 entries 12,382
(section 8).

4.3 Brick fetch
---------------

``u_fetch`` is the AXI4 read master for the fills of all four pipes. Each
pipe's requests are registered at the boundary and kept in a queue of four
entries for that pipe, from arrival until the last beat of their burst. An
entry holds the brick, the pipes that share its burst and the slot of each.
The bursts of queue p leave on ARID p in queue order and return in that order,
so the head entry of queue p takes every beat with RID p.

Requests for the same brick from several pipes are merged. A request is
compared in its input register with the entries of the other three queues
whose address has not been issued, twelve 12-bit compares, and the match is
registered. A clock later the request joins the first matching entry that is
still waiting, or else opens an entry in its own queue. A request that comes
after the address has been issued, or less than two clocks after the other
request, therefore gets a burst of its own. Each R beat is registered and sent
to every pipe of its entry, with that pipe's slot and the beat's index in the
burst, counted per ID. The pipes and slots of each ID's head entry are copied
into registers a clock ahead of the beat. A join can land in the cycle of the
address handshake and the slave may answer in the next cycle, so the copy is
current for the first beat only because the R channel is registered at the
port. The assertions ``head_copy_member`` and ``head_copy_slot`` check it on
every beat. Merging saves read traffic and waiting but no bank clocks,
because every pipe of a merged burst still writes all 32 beats.

The queues are served round-robin, one address at a time. The address
base + 512 (bx + NBx (by + NBy bz)) takes one product a clock. At most three
bursts are outstanding. A burst holds the read channel for 32 clocks, and the
benchmark's memory returns the first beat 40 clocks after the address, so the
two bursts still ahead of a new address (64 clocks) cover its latency, where
one (32 clocks) would not. Requests beyond the three wait in the queues, where
later requests of other pipes can join them.

A pipe counts as busy in ``u_fetch`` from the arrival of each of its requests
until the last beat of the burst that serves it, whichever queue that burst is
in. This term holds the pipe's root clock gate on (section 3.2) and keeps the
BIST start check and the VOLUME barrier waiting (sections 6.3 and 10.2).

5 Arithmetic
============

5.1 Sampling and containment
----------------------------

A sample at pixel (px, py) of slice k has the texture coordinate

  t(px, py, k) = O + px U + py V + k W,

computed exactly on the raw Q16.16 values and kept as 32-bit two's complement.
The raster reaches the same value by adding U along x and V along y from the
descriptor's t0. Nothing is rounded, so every brick sees a bit-identical t for
a sample.

The raster tests every pixel of the box and keeps those with
floor(t_i) >> 3 = B_i on all three axes, that is
8B_i x 65536 <= t_i < (8B_i + 8) x 65536. The base voxel is v0_i = t_i >>> 16,
the fraction is f_i = t_i[15:8], and the far index is
v1_i = min(v0_i + 1, NV_i - 1). On each axis the footprint is one block when
v0_i is even or v0_i = NV_i - 1, otherwise two. The footprint class is the
product over the axes, 1, 2, 4 or 8 blocks.

5.2 Filter
----------

The filter uses seven lerps in three stages, x first, then y, then z:

  lerp(a, b, f) = a + (((b - a) f + 128) >>> 8),

with (b - a) signed 9-bit, f from 0 to 255 and an arithmetic shift. The result
is always within 0 to 255. With vXYZ the voxel at the clamped index offsets:

* stage 1: c00 = lerp(v000, v100, fx), c10 = lerp(v010, v110, fx),
  c01 = lerp(v001, v101, fx), c11 = lerp(v011, v111, fx),
* stage 2: c0 = lerp(c00, c10, fy), c1 = lerp(c01, c11, fy),
* stage 3: value = lerp(c0, c1, fz).

The filtered value indexes the transfer table, which returns a premultiplied
RGBA8 colour s.

5.3 Blend
---------

Blending is front to back and premultiplied. With d the buffer's pixel, or 0
when its written bit is clear, every channel c of R, G, B and A is updated with
the old d.A:

  x = (255 - d.A) s.c + 128,
  d.c' = min(255, d.c + ((x + (x >> 8)) >> 8)).

5.4 Polygon box margin
----------------------

The box margin of two pixels must cover every error of the rounded view words
and the floor-shifted products, so that no pixel whose sample lies in the
brick falls outside its polygon box. The bound below holds for views within
these limits, which the host must respect:

* abs(A_i) <= 4 and abs(B_i) <= 4 (at most 4 pixels per voxel),
* abs(C_i) <= 4 (at most 4 slices per voxel),
* abs(p_i - O_i) < 256 for every brick corner p.

Let A*, B*, C* and RA* be the exact values for the given U, V and W. Each
rounded word is within 2^-17 of its exact value, and each floor shift loses
less than 2^-16. A corner value therefore has the error

  e_c <= 3 (256 x 2^-17 + 2^-16) = 0.0060

in pixels for sx_p and sy_p and in slices for k_p. A computed crossing differs
from the exact one by at most

  e_c + e_c abs(RA*_i) + abs(ks - k_p) 2^-17 + 2^-16.

On a non-degenerate axis abs(C_i) >= 1/16, so abs(RA*_i) <= 4 x 16 = 64, and
abs(ks - k_p) <= 8 abs(C_i) <= 32 on a crossing edge. The crossing error is then
at most 0.0060 + 0.384 + 0.0003 + 0.00002 = 0.39 pixel. In the degenerate case
the brick's screen box is used, with an error of e_c. A pixel whose exact
sample lies in the brick lies within the exact polygon, hence within 0.39 pixel
of the range of the computed crossings, and floor(min x) - 2 <= px holds with
1.6 pixels to spare.

The tolerance of section 4.2 makes the argument complete at slice corners.
A computed corner k is within e_c = 0.006 slice of the exact value, well
inside 1/16 slice, so every edge that the exact plane crosses passes the
test and its crossing obeys the bound above. A slice that passes exactly
through a corner is therefore never rejected for want of a crossing.

The walker's tests (section 4.1) read screen and slice ranges built from the
same floor-shifted products, so each computed range end is within e_c of the
exact one (the span products C_i (hi_i - lo_i) carry only the rounding of C,
inside the bound). Each test allows one pixel or one slice beyond its range
on both sides, far more than e_c, so a brick or reach-mask sub-box whose
exact box meets the tile and the slice range [0, K - 1] is always visited or
marked. This holds below slice 0 too, where an exact kmax of 0 can be
computed as just under 0, and for degenerate views, whose slice test is the
same.

6 Pipe
======

6.1 Pipeline
------------

Each pipe is the pipeline below, in data-flow order. Every stage fits one
8.51 ns cycle at the slow corner.

============= ===========================================================================
Unit          Function
============= ===========================================================================
u_work        Work FIFO, tile and brick sequencing, announcements to the cache
u_cache       Brick directory, prefetch, replacement, demand fetch, fill writer
u_raster      Box traversal clipped to the tile, containment test, t stepping
u_texaddr     Footprint blocks and class, neighbour brick to slot, bank words, weights
u_fetchq      Queue of sample requests, FETCH_DEPTH entries (8)
u_banksched   One word per bank per clock
u_voxsel      The 8 footprint voxels from the captured words
u_filter      Seven lerps in three stages
u_classify    Transfer table read
u_blend       Blend loop, RAW interlock, both tile buffers, written bits
u_tiledrain   Drain of the finished buffer, up to two pixels a clock
============= ===========================================================================

The raster sustains at least one inside pixel per clock on a convex polygon.

The partition's parameter ``FETCH_DEPTH`` accepts 8 to 24 and is set to 8, the lowest
value, because the first synthesis put the design far over its planned cell
count (section 2.1). The earlier cycle estimate, before the model was rebuilt
from the RTL, moved little with the depth (1.275 samples per
clock at 8, 1.279 at 16 and 1.299 at 24). The rebuilt model holds the depth
at the RTL's 8 and has not been run at other depths.

6.2 Internal streams
--------------------

Three valid/ready streams with same-cycle handshake join the units. The sample
stream runs from ``u_raster`` to ``u_texaddr``, with these tokens in
``sample_kind[2:0]`` and ``sample_data[52:0]``.

==== =========== ===========================================================
Kind Token       Data
==== =========== ===========================================================
0    SAMPLE      [7:0] pixel {ly, lx}, [14:8] v0x, [22:15] fx, [29:23] v0y,
                 [37:30] fy, [44:38] v0z, [52:45] fz
1    TILE_START  [15:0] tile id
2    TILE_END    None
3    TABLE_WRITE [7:0] index, [39:8] value
4    BRICK_END   None. Every polygon of the current brick has been rasterized.
5    VOLUME      [3:0] NBx-1, [7:4] NBy-1, [11:8] NBz-1
==== =========== ===========================================================

The filtered stream runs from ``u_filter`` to ``u_classify`` with
``filtered_kind[1:0]`` (0 SAMPLE, 1 TILE_START, 2 TILE_END, 3 TABLE_WRITE) and
``filtered_data[39:0]`` (SAMPLE [7:0] pixel and [15:8] value, TILE_START [15:0]
tile id, TABLE_WRITE [7:0] index and [39:8] value). BRICK_END and VOLUME end in
``u_texaddr``.

The announce stream runs from ``u_work`` to ``u_cache`` with
``announce_volume`` (a VOLUME marker), ``announce_brick[11:0]`` {bz, by, bx},
``announce_mask[7:0]`` and ``announce_dims[11:0]``. ``u_work`` forwards every
BRICK and VOLUME item as soon as it enters the work FIFO, ahead of the raster,
which reaches the same item later.

6.3 Cache
---------

The cache has 16 slots. A brick's 64 blocks are checkerboard-interleaved: block
(x, y, z) of a brick in slot s is in bank (x + y + z) mod 2 at word
{s[3:0], z[1:0], y[1:0], x[1]}. Beat m of a fill holds blocks 2m and 2m + 1,
which have opposite parity and the same word, so one beat writes both banks in
one clock and a brick fills in 32 clocks. Bank 0 gets whichever block has even
parity.

Each slot is invalid, filling or valid, with the brick coordinates as its tag.
A slot is protected while any of these references it:

* a sample in ``u_texaddr`` or ``u_fetchq``,
* the current brick's set,
* an announced brick's set.

The set of a brick is the bricks of brick + {0,1}^3 in its reach mask and
inside the volume. The cache holds the current brick and three announced
bricks. For each announced brick in order, it requests every member of the
set that is neither valid nor filling, as far ahead as slots allow. A request
takes an invalid slot, or else the least recently used valid slot that is not
protected, and marks it filling. Requests wait while four fetches are
outstanding.

The fill port carries each beat's slot and beat index, and the beat is
written at {slot, beat} in the cycle after the pipe's input register. The
beats of one brick arrive in order, so beat 31 marks the slot valid. Bricks
may complete in any order, because a request that shares another pipe's
burst (section 4.3) returns with that burst.

A footprint whose brick is not valid stalls ``u_texaddr``. When the brick is
already filling, it waits for that fill. Otherwise a demand fetch is made,
ahead of any prefetch, and counted in ``demand_count``. When no slot is free
or unprotected, the demand fetch evicts the valid slot that is referenced only
by announced bricks and whose first referencing brick is furthest ahead, and
that brick is requested again later by the prefetch. A slot that is filling,
or referenced by the current brick or a queued sample, is never taken. Queued
samples drain without the stalled sample, and fills complete, so the demand
fetch always finds a slot.

The cache is tagged by brick coordinates only. A VOLUME item is therefore a
barrier. The cache issues no prefetch for announced bricks behind a VOLUME
marker. When the VOLUME token reaches ``u_texaddr``, it waits until
``u_fetchq`` is empty and no fill is outstanding, then invalidates every slot
and takes the new dimensions. Every slot is also invalid after reset and after
``bist_done``.

Because fetch requests carry brick coordinates only, ``u_fetch`` must not
change the base address while a pipe can still request a brick of the old
volume. The top holds a VOLUME command in ``u_cmd`` until every pipe is idle
and ``u_fetch`` holds no request, queued or outstanding, then loads the new
base and sends the VOLUME item to every pipe (section 12). Requests of two
volumes therefore never meet in ``u_fetch``, and a merged burst never carries
a brick of one volume into a pipe that works on the other.

6.4 Bank scheduling
-------------------

The banks give one word each per clock. 1-block and 2-block footprints take
one clock, 4-block footprints two and 8-block footprints four. A fill beat or
a BIST write takes both banks for its cycle, and the sample in progress
continues one cycle later. Fill beats have no backpressure, so they always
win. The bank read data is captured in flops at the macro's pin edge with no
logic before them (section 7).

6.5 Blend loop and tile buffers
-------------------------------

The tile SRAM holds both tile buffers at {buffer, y[3:0], x[3:0]}. A blend of
one sample uses the cycles below, counted from its read.

===== ============================================================
Clock Step
===== ============================================================
T     Read issued on port A
T+1   Data captured at the macro's pin edge
T+2   Multiply-add (8x8 multiply and add, four channels) registered
T+3   Write sampled by the SRAM on port B
===== ============================================================

The loop is 3 clocks from read to write-back against the limit of 5. A sample
entering blend stalls while its pixel matches a read or write still in the
loop, that is a sample at T, T+1 or T+2. There is no bypass. The next sample
on the same pixel therefore reads at T+4 at the earliest, after the write has
been sampled, so a read and a write of one address never meet in a cycle.

Each buffer has a written bit per pixel, cleared by reset and when a tile
starts in that buffer. A pixel whose bit is clear reads as transparent black
in blend and in drain, so no clearing pass is needed and nothing left in the
macro by power-up, reset or BIST reaches a tile. At a tile's end the buffers
swap, but only once the other buffer has drained. The drain reads the finished
buffer on port A in cycles without a blend read and on port B in cycles
without a blend write, up to two pixels a clock. Transfer-table writes take
effect in command order, after the samples ahead of them have been classified.

7 Timing budgets
================

The four paths below set the architecture. All are at the slow corner
(1.08 V, 125 C) with 5% OCV and 0.25 ns setup uncertainty.

============================ ====================================================================
Path                         Budget
============================ ====================================================================
SRAM read to capture flop    8.51 - 0.25 - 6.95 - 0.15 setup = 1.16 ns of wire and skew, no logic
Blend multiply-add           8x8 multiply and add for four channels in one cycle, beside the SRAM
Top ports                    Registered at the port. AXI4 4.6 ns, command 3.0 ns, tile 3.8 ns,
                             APB 8 of 20 ns, JTAG 10 of 50 ns, scan 10 of 40 ns in shift
                             (in func and bist, test_mode and scan_en 1.0 ns, chains 0 to 32
                             4.0 ns of clk, 33 8.0 ns of pclk, 34 10.0 ns of tck)
Top to partition             Register to register, 1 to 2 ns of wire through the spine
============================ ====================================================================

The macros' clock-to-output at slow is 5.19 to 6.62 ns, and 6.95 ns with the
5% derate. The macro's clock may therefore be built earlier than its capture
flops. Placed timing with scan flops, clock gates, OCV and uncertainty must be
within 5% of the period before routing starts.

The tile port is on the east edge, about 2 mm of wire from the spine, and
``tile_tready`` arrives 3.8 ns into the cycle. ``u_drain`` therefore ends in
an output register and a skid register, as in an AXI4-Stream register slice.
The receive queues pop only while the skid register is empty, so no queue
pointer or count depends on ``tile_tready``. The port input drives only the
registers below.

========================== ==================================================
Register                   Use of ``tile_tready``
========================== ==================================================
``tile_tvalid``            Next value, with the registered valid flags
``tile_tlast``             Next value, with the registered valid flags
``skid_valid``             Set when a beat moves while the output is held,
                           cleared when the output is free
``tile_done[3:0]``         Set on the transfer of the last beat of a tile
Output data register       Load enable of ``tile_tdata``, ``tile_tuser`` and
                           the beat's pipe (a clock gate after synthesis)
========================== ==================================================

A beat that leaves a queue while the output register is empty or being taken
goes straight to the output register. The skid register therefore adds no
latency, but the stream does not always carry one beat a clock while
``tile_tready`` is high. With ``tile_tready`` high throughout
and the block otherwise idle, a lone tile takes 131 clocks for its 128 beats,
with three clocks without a beat after the sixth (testbench run
``+test=tile_timing``, tile 0202 of the benchmark).
A beat that leaves while the output is held waits in the skid register, and
the queues stop from the next cycle until it has moved on.

8 Throughput
============

The benchmark is a 32-voxel cube (4x4x4 bricks) rotated 30 degrees about x
and then 40 degrees about y, projected orthographically so that its bounding
box fills a 64x64 region, with 16 slices evenly spaced over its depth. Tile
(tx, ty) goes to pipe 2(ty mod 2) + (tx mod 2). The memory returns the first
beat of a burst 40 clocks after its address and then one beat a clock. The
target is 1.6 samples per clock across the four pipes, measured from the first
command to the last tile beat.

The plan's budget below came from a geometric estimate of about 14,300
samples. It takes the losses in turn, each row including those above it.

======================================================================== ===============
Step                                                                     Samples / clock
======================================================================== ===============
Footprint mix 15/40/35/10% for 1/2/4/8 blocks, 1.66 clocks a sample,     2.35
busiest pipe 6,078 clocks
Fills of the reach-mask bricks, about 53 a pipe at 32 clocks,            1.84
7,774 clocks
Drain of the last tiles, up to 4 x 128 clocks on the shared stream,      1.73
8,286 clocks
Setup gaps, interlock stalls and fill latency, 7%, 8,866 clocks          1.61
======================================================================== ===============

The design falls short of this budget. The benchmark renders 14,327 samples,
so the target allows at most 8,954 clocks, and it stays open. The table below
gives the benchmark as the testbench measures it (``FIGURE samples_per_clock``
of ``+test=workload``) and as the cycle model gives it
(``python3 model/vsc_cycles.py``).

=================================================== ======== ================
Source                                              Clocks   Samples / clock
=================================================== ======== ================
Plan budget (estimate)                              8,866    1.61
Cycle model, design before merged fills             12,097   1.184
Testbench, design before merged fills               12,097   1.184
Testbench, merged fills (as built)                  11,628   1.232
Bank-time bound of the model, before merged fills   9,200    1.557
=================================================== ======== ================

The cycle model is built from the RTL unit by unit, with its queue depths,
the setup engine's 19-clock preparation and its hold, the raster's
four-pixel windows, the cache's settle window and the five-clock address
issue of ``u_fetch``. On the design before merged fills every traced event
of the RTL (fetch, fill, setup job start, engine take, descriptor, tile start
and end) falls at the same clock in the model, and both give exactly 12,097
clocks. The model has no limit on the bursts that ``u_fetch`` issues, so it
does not reproduce the design with merged fills. That figure comes from the
testbench alone. The model's merging until the address is issued, with no
limit (``--merge queue``), gives 1.148, as the testbench did for the RTL
without the limit.

By the model, each pipe fetches 70 to 82 bricks against the plan's 53,
because the interleaved tile-to-pipe mapping lets each pipe's four tiles
reach all 64 bricks. Their fill writes hold both banks for 2,240 to
2,624 clocks a pipe, and the pipes wait 425 to 1,624 clocks for fills with
the read channel 79% busy. The setup engine holds for all four pipes while
one pipe's polygon queue is full, 3,583 clocks of the run.

The model also gives a bound that no schedule of the run can beat. For each
pipe it adds the clock of the first sample, the clocks after it in which the
banks read samples, pass tokens or write fills, and one tile's drain of 128
beats. The largest sum is 9,200 clocks (pipe 1), which is 1.557 samples per
clock. With any set of the three levers of the revised plan (fetch on first
use, merged fills, reuse of the next tile's bricks) the bound is at most
1.568. The target therefore cannot be met without fewer fill bank clocks, or
fill beats that share bank cycles with samples, whatever the stalls. The best
lever set in the model, merged fills until the first beat with reuse, gives
11,787 clocks (1.215). The levers, their results and the bound are given in
the run record Benchmark throughput, sections 3 and 4.

The measured figure came down in steps. With a polygon queue of 5 entries the
benchmark took 15,684 clocks (0.913 samples per clock), because the setup
engine held for 4,999 clocks of the run while one pipe could not take its
descriptor (section 4.2). The 12-descriptor queue reduced this to 12,382
clocks (1.157), and starting jobs only for pipes with room to 12,362 clocks
(1.159). The walker's shared brick test (Riverton-VSC Design Review,
section 4, change 14) then brought it to 12,097 clocks (1.184), the first row
of the table below. The cycle model remains the first check of every change
to the texture path.

The fill port with slot and beat index, merged fills and fetch on first use
were then added one at a time, and each was measured by the workload run of
the testbench (``FIGURE samples_per_clock`` of ``+test=workload``). The table
below gives each result, including the changes above it.

===================================== ======= ================ ====== ==============
Change                                Clocks  Samples / clock  Bursts Fills by pipe
===================================== ======= ================ ====== ==============
None                                  12,097  1.184            298    70, 82, 73, 73
Fill port with slot and beat index    12,097  1.184            298    70, 82, 73, 73
Merged fills, three bursts issued     11,628  1.232            268    71, 82, 74, 74
BIST start refusal with fills         11,628  1.232            268    71, 82, 74, 74
Fetch on first use                    12,113  1.183            268    70, 73, 70, 71
===================================== ======= ================ ====== ==============

With merged fills the same run gave 1.195 with at most two bursts issued,
1.225 with four, 1.245 with five, 1.213 with six, and 1.148 with no limit,
where addresses leave as soon as they are requested and only two requests
merged. Three is kept because it is the smallest limit that covers the
memory latency (section 4.3).

Fetch on first use cut the fills by 4% but lowered the rate, so it was taken
out again, and the design requests each announced brick's set. It requested a
brick's set when the brick's first descriptor arrived instead of when the
brick was announced, and on this benchmark the descriptors reach the pipe
shortly before the raster needs them, so the pipes wait longer for fills than
the fewer fills save. Most visited bricks have a polygon that meets the tile,
so the reach sets of the used bricks are nearly those of all visited bricks.

The workload run must finish within 12,209 clocks (the measured 11,628 plus
5%) and take at most 281 bursts (268 plus 5%), so that a change that slows
the design or stops merging fails a run. A loss of merging alone gives about
12,097 clocks and 298 bursts. The testbench still holds the earlier bound of
13,000 clocks (12,382 plus 5%) and does not count bursts, which passes that
case.

9 Resets
========

9.1 Reset domains
-----------------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. The pipes take the top's synchronized core
reset. In ``test_mode`` the raw reset ports bypass the synchronizers. No port
accepts a transfer while the logic behind it is in reset. Each reset port
must be held low for at least the length below, with its clock running.

======== ========= ===================
Reset    Minimum   Clock cycles
======== ========= ===================
rst_n    34.04 ns  4 clk
presetn  100 ns    5 pclk
trst_n   200 ns    4 tck
======== ========= ===================

Every control flop has an asynchronous reset, so no clock edge is needed to
clear the logic, and the gated pipe clocks need not run. The handshake
synchronizers reset to their idle levels on both sides, so no handshake has
to drain during a reset. The core reset state reaches pclk and tck through a
capture pair in each domain, which the core reset clears asynchronously and
which rises two of its own clock edges after the core reset ends, and then
through a two-stage synchronizer of that clock. The APB bridge and the TAP
therefore see a core reset of any length for at least one of their edges, and
see the state change only on their own clock's edge. These two synchronizers
have no reset, because ``presetn`` and ``trst_n`` do not affect the core and
so must not change its state as the bridge and the TAP see it. Each copies
the capture pair at every edge of its clock, and the capture pair has been
cleared by the core reset since power-up, so the synchronizer is known two
edges after its clock starts, before the bridge or the TAP can use it. The register file's read
response and the BIST controller's status word have no reset, so a core reset
never changes them while the APB bridge or the TAP can still sample their
acknowledge high. The logic
therefore needs only two edges of the domain's own clock with the reset low,
so that the first synchronizer stage sees a clean low level. The minimum
lengths above leave margin over that, and the resets are tested at exactly
those lengths.

The release is seen at the ports as follows:

* ``rst_n``: the synchronized core reset rises on the second clk edge after
  ``rst_n`` rises, ``cmd_ready`` can rise one clk later and ``m_axi_rready``
  rises on the third edge. APB accesses complete with PSLVERR until the pclk
  copy of the core state rises four pclk edges later, and TAP starts are
  reported aborted until the tck copy rises four tck edges later.
* ``presetn``: the bridge takes an access from the third pclk edge after
  release. An access started earlier, even in the first cycle, is held with
  ``apb_pready`` low until then, and is then answered as any other access:
  with the core out of reset it completes normally within 16 pclk cycles.
* ``trst_n``: the TAP stays in Test-Logic-Reset for two tck edges after
  release, so TMS must be high for those edges.

The resets may be asserted and released in any order and at any time
relative to each other.

9.2 Core reset alone
--------------------

``rst_n`` clears the command decoder, walker, setup engine, fetch master,
drain arbiter, register file, BIST controller, every pipe and every boundary
register. Every cache slot becomes invalid and every written bit clear. The
macros keep whatever they hold, which is harmless for the cache and the tile
buffers, but the transfer table must be loaded again. The view and volume
registers in ``u_cmd`` and the volume dimensions in each pipe are cleared as
well. After a core reset the host must therefore send VOLUME, the VIEW words
and the transfer table again before the next TILE. While the synchronized
core reset is active, ``cmd_ready``, ``m_axi_arvalid``, ``m_axi_rready`` and
``tile_tvalid`` are low. The AXI4 slave, the command source and the tile sink
share ``rst_n``, so a burst or a tile cut short is dropped on both sides. The
core reset state reaches the APB bridge and the TAP through the synchronizers
of section 9.1. The APB bridge then completes accesses with PSLVERR, and the
TAP drops a start request in flight and reports code 4 for a start that it
requested and whose outcome its held status does not show yet. A request still
high when the core reset ends is never taken, and the core sets status code 4
for it once. The pclk and tck logic otherwise keeps its state.

9.3 APB reset alone
-------------------

``presetn`` clears the APB bridge's control, including its request. The held
address, data and direction flops are neither reset nor loaded while
``presetn`` is low, so the core completes an access it has already taken with
that access's own values. A write in flight may or may not take effect, and a
BIST_CONTROL write in flight starts at most one run. The core and the TAP are
not affected.

9.4 JTAG reset alone
--------------------

``trst_n`` puts the TAP in Test-Logic-Reset with IDCODE selected and drops its
start request. A BIST run that the core has already accepted continues. The
core and the APB bridge are not affected.

10 Test
=======

10.1 Scan
---------

Every flop is scan-replaced. Chains do not mix clock domains, and none ends on
a synchronizer's first stage. Each partition has six chains on its clock,
which are passed straight to top ports, and the top adds nine clk chains, one
pclk chain and one tck chain, 35 in all. Chain 6p + c of the top is chain c of
``u_pipe<p>``. Clock gates take ``scan_en`` as their test enable, and
``test_mode`` holds the root gates on. The scan ports are declared in the RTL
with the outputs tied low until insertion.

The chains are numbered as below. Each top chain is timed in the SDC of its
own clock, and the lengths are those of the latest placements.

========== ======================= ========================================
Chains     Clock                   Registers a chain
========== ======================= ========================================
0 to 23    ``clk`` of each pipe    1,167 or 1,168 (run R12c)
24 to 32   ``clk``                 1,335 or 1,336 (run T23)
33         ``pclk``                62 (run T23)
34         ``tck``                 94 (run T23)
========== ======================= ========================================

No pipe chain may be longer than the top's longest, so the top's chains set
the shift length. The floorplan check holds every pipe chain to at most 1,250
registers and every top chain to at most 1,400, on the placed and the final
database of each level. At 25 MHz a load of the longest chain takes
1,336 x 40 ns = 53.4 us, and at most 1,400 x 40 ns = 56 us. Run R11 still had four pipe chains of 1,756
registers, which the six partition chains replaced.

10.2 Memory BIST
----------------

The controller runs March C- as given in the reference document on SRAM
transparent testing by dynamic supply current, section 2.2.2, figure 4(a):
up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0), with solid
backgrounds. All 16 macros run in parallel over 512 addresses. The 256-word
tables are disabled for addresses 256 to 511. The two-port tile SRAM runs the
algorithm on port A and then again on port B. ``*_BIST_EN`` changes only with
every memory enable low for one cycle before and after, as the macro
datasheet requires. Each pipe compares read data at its capture flops against
the background and keeps a sticky fail flag per macro, cleared at start.

Start requests from APB and the TAP go through one arbiter. The start check,
the status codes and the run length are given in the Riverton-VSC Interface
Specification, sections 6.2, 7.2 and 8.2. ``cmd_ready`` stays low for the whole
run. At the end every pipe invalidates its cache directory and each transfer
table holds zeros, because the last March element leaves zeros. Every
transition write draws a supply pulse, so this run is a candidate peak
workload (section 11).

11 Power
========

The static IR drop must be at most 2% per rail at 1.25 times peak power.
Drop scales with current, so this is 2 / 1.25 = 1.6% at the measured peak,
19.2 mV of the 1.2 V supply. The drops of the two levels add. The budget
gives 1.0% (12.0 mV) to the partition and 0.6% (7.2 mV) to the top. Peak is
whichever of the benchmark render with fills and the all-macro BIST run draws
more. Sign-off runs at that workload, and the other is also reported.

The partition's grid is Metal1 rails, Metal5 horizontal straps that also cross
the SRAMs' Metal4 supply pins, and TopMetal1 vertical straps that are its
supply pins. The top's grid is TopMetal1 in the spine and channels and
TopMetal2 straps running east to west across the die, which drop onto the
partitions' TopMetal1 pins. Each rail has six taps on TopMetal2, three evenly
spaced on each of the north and south edges.

Because the taps are on the north and south edges and TopMetal2 runs east to
west, most current reaches the middle of the die along the partitions'
TopMetal1 straps. At the kit's stock strap density that run alone drops 0.85%,
more than the top's share. The partition's TopMetal1 straps therefore cover at
least 15% of its area per rail, and the top's analysis includes that run in
its 0.6%. Current density is held to 50% of the technology LEF's DC limits at
1.25 times peak, for ten years at 105 C junction. The clock trunks from each
root gate to each partition's clock pin are routed at double width and double
spacing for the same lifetime.

12 Protocol models
==================

The brick cache with its merged fills and the blend read-after-write rule are
the ordering protocols of this block. Both are checked with Murphi models in
``model/murphi/``, run by ``make model`` (``model/murphi/run.sh``) with Rumur.

12.1 Cache protocol model
-------------------------

``cache_protocol.m`` models the messages between the announcements of
``u_work``, the cache directory with its prefetch and demand fetches,
``u_fetch`` with its requests and the pipes that join them, and the fill
writer. The host sends BRICK items with or without the neighbour in the reach
mask, VOLUME commands and BIST starts, a few commands between idle points,
and one core reset in mid-burst. A footprint may reach the next brick whatever
its mask says, which covers a short mask and ``brick_only``. The victim of a
fetch is any slot that the rules allow, which covers least-recently-used and
furthest-ahead choices. In the samples configuration the walker lists one
brick of the next tile, which may already be resident.

A request for one pipe's slot is issued when it is made. A request of
another pipe for the same brick joins it, with its own slot, until the
burst's first beat returns. This window is wider than the RTL's, where a
request joins only until the address is issued (section 4.3), so it covers
every join that the RTL can make. Bursts return in any order, also within
one ID, and each beat is written into every pipe of the burst at that pipe's
slot. The volume base is taken when the first beat returns, so a burst that
crosses a change of volume carries the new volume's data. The model
therefore covers these cases:

* merged fills, joined until the first beat,
* fills written by slot, in any order of the requests,
* VOLUME and BIST starts with merged bursts in flight,
* a core reset in mid-burst,
* eviction of a slot whose request was merged into another pipe's burst,
* demand fetches against the bricks on the next tile's list.

The model reports an error for a fill written during BIST, for a fill beat
into a slot that is not filling or holds another brick, for a merged slot
marked valid without every beat of its burst, and for a sample that reads a
slot that is not valid, another brick, or a brick of another volume. It holds
seven invariants: one slot per brick, every queued sample owns a valid slot,
every filling slot has exactly one fetch (its own or a join), every fetch
target is a filling slot of its brick, a merged slot has every beat of its
burst so far, a valid slot holds its pipe's current volume, and BIST runs with
no fetch in flight. A state with no enabled rule is a deadlock.

Both halves together run past the five-minute limit, so ``run.sh`` checks the
model in two configurations. The fills configuration has two pipes with BIST
starts and the core reset but no samples. The samples configuration has one
pipe with samples, demand fetches and the next-tile list, and a longer
announcement window. The table below gives the sizes.

======================= ========== ============ ============
Size                    Design     Fills        Samples
======================= ========== ============ ============
Pipes                   4          2            1
Slots per pipe          16         2            2
Volume (bricks)         up to 16   3x1x1        3x1x1
                        per axis
Announced items         3          1            2
Fetches outstanding     4          2            2
Beats per fill          32         2            2
Queued samples          8          1            1
Samples per brick       any        none         2
Commands per frame      any        3            3
======================= ========== ============ ============

The model leaves out tiles, polygons and the setup's lookahead (a brick may
start as soon as it is announced), the order of the queues in ``u_fetch``, its
limit of three bursts and its address arithmetic, the counters, and the other
two axes of the volume.

Writing the model required these decisions, which the design follows. Each is
a constant of the model, and ``run.sh`` checks a copy with that constant set
to false, which must fail.

================================ ===========================================================
Constant                         Rule
================================ ===========================================================
``VOLUME_BARRIER``               ``u_cmd`` holds a VOLUME command until every pipe is idle and
                                 ``u_fetch`` holds no request, queued or outstanding
``MERGE_BEFORE_FIRST_BEAT``      A request joins another pipe's burst only before its first
                                 beat
``FILL_BY_SLOT``                 Each beat carries its slot, so bricks may land out of request
                                 order
``FILLING_SLOT_KEPT``            A filling slot is never replaced, also when its request was
                                 merged into another pipe's burst
``BIST_WAITS_FOR_FETCH``         A BIST start is refused while ``u_fetch`` holds a request or
                                 a burst
``RESET_CLEARS_FETCH``           The core reset clears every request and join in ``u_fetch``
``DEMAND_TAKES_ANNOUNCED``       A demand fetch may take a slot that only announced bricks
                                 reference
``NEXT_TILE_PRIORITY``           Bricks of the next tile are replaced last, but a demand fetch
                                 may still take them
================================ ===========================================================

Three further rules are fixed in the model rather than switched:

* The cache issues no prefetch for announced bricks behind a VOLUME marker,
  because the fetch would use the old base address or be lost to the
  invalidation.
* A sample held in ``u_texaddr`` protects its brick's slot.
* A core reset acts on the cache as a change of volume. Every request and
  slot after it belongs to a new volume, and a beat of a burst cut short must
  not reach a slot afterwards. The RTL also clears the view and volume
  registers, so the host sends VOLUME, VIEW and the transfer table again
  (section 9.2).

12.2 Blend pipeline model
-------------------------

``blend_pipeline.m`` models one pipe from the classify output register to the
tile stream, one rule per clock edge, with the inputs chosen freely each
cycle: a sample on either pixel, a tile end, nothing, and the sink's ready. It
contains the blend loop of section 6.5, both ports of the tile SRAM, both
buffers with their written bits and the drain. A pixel holds the count of
samples blended into it, so a lost or repeated update changes the value. The
macro starts with a value that no tile can produce.

The model reports an error when a blend read does not return the result of
every earlier sample on its pixel in the tile, when a read and a write meet on
one address in a cycle, when blend writes a draining buffer, and when a drain
beat differs from the counts of its tile. It holds that at most one buffer is
draining and that the current buffer never is. A state whose every successor
is itself is a deadlock.

The model has two pixels per tile (one drain beat) and at most two samples per
pixel and tile. It leaves out the colour arithmetic, table writes, the order of
the 128 beats and reset.

Writing the model required these decisions, which the design follows:

* A tile end marks its buffer finished only once the blend loop is empty, at
  most 3 clocks per tile, so the drain never reads a pixel with a write still
  in the loop.
* Blend has priority on both ports, and the drain takes each port in cycles
  that blend leaves free.

12.3 Results
------------

``make model`` runs ``model/murphi/run.sh``, which checks both cache
configurations and the blend model, then each copy with one rule dropped,
which must fail. When the cache model was extended for merged fills, it
reported the two cache configurations on two threads: 1,185,036 states in 106 s and
224,382 states in 6 s, both without error. The run below repeats the script
with Rumur 2025.02.02 on two threads pinned to one CPU
(``taskset -c 9 model/murphi/run.sh``), so its times are longer. It ended with
``PASS: protocol models`` after 6.6 minutes.

============================================== ========== =========== ======== =========================================
Run                                            States     Rules fired Time (s) Result
============================================== ========== =========== ======== =========================================
cache_fills                                    1,185,036  6,604,805   210      No error
cache_samples                                  224,382    740,101     13       No error
blend_pipeline                                 90,600     724,800     3        No error
cache_fills, no ``VOLUME_BARRIER``             2,708      7,365       0        A valid slot holds another volume
cache_fills, no ``MERGE_BEFORE_FIRST_BEAT``    352        755         0        A merged slot misses beats of its burst
cache_fills, no ``FILL_BY_SLOT``               381        811         0        Fill beat for another brick
cache_fills, no ``FILLING_SLOT_KEPT``          784        1,743       0        A filling slot without its fetch
cache_fills, no ``BIST_WAITS_FOR_FETCH``       2,681      6,739       0        BIST runs with a fetch in flight
cache_fills, no ``RESET_CLEARS_FETCH``         182        351         0        A fetch target that is not filling
cache_samples, no ``DEMAND_TAKES_ANNOUNCED``   14,742     36,386      1        Deadlock
cache_samples, no ``NEXT_TILE_PRIORITY``       100,095    273,380     4        Deadlock
blend_pipeline, no RAW interlock               20         40          0        Stale blend read
blend_pipeline, swap before drain              48         121         0        Both buffers draining
============================================== ========== =========== ======== =========================================

Every failing copy fails on the check that its rule protects. The state
counts of the failing runs vary from run to run, because the two threads
reach the counterexample at different points. Without ``VOLUME_BARRIER`` the
VOLUME command is released while both pipes still work on the old volume, and
a fill of an old brick returns the new volume's data, as in M1 of the
Riverton-VSC Design Review, section 5. Without ``DEMAND_TAKES_ANNOUNCED`` the
demand fetch finds no slot (M2). Without ``NEXT_TILE_PRIORITY`` the next
tile's bricks act as a protection, and the demand fetch again finds no slot.
The RTL has no next-tile list, because reuse across tiles was measured in the
model only (section 8), so this rule binds a later design that builds it. M3
and M4 confirm that the RAW interlock and the swap rule are needed.
