====================================
Riverton-VSC Interface Specification
====================================

1 Design at the ports
=====================

Riverton-VSC is seen by the system as one block, ``vsc_top``, with a command
stream in, an AXI4 read master for brick data, an AXI4-Stream of finished
16x16 tiles out, an APB3 register slave and a JTAG TAP. Inside it, four copies
of the hardened partition ``vsc_pipe`` (``u_pipe0`` to ``u_pipe3``) each render
their own tiles. This document defines everything that can be observed at the
ports of both levels. The arithmetic that decides each pixel value is given in
the Riverton-VSC Specification, section 5, and the testbench compares images
against the reference model that implements it.

Three clocks enter the block and are asynchronous to each other.

======== ======== ======== =====================================
Clock    Period   Reset    Ports timed by it
======== ======== ======== =====================================
clk      8.51 ns  rst_n    AXI4, command stream, tile stream
pclk     20 ns    presetn  APB3
tck      50 ns    trst_n   JTAG
======== ======== ======== =====================================

Every reset is active low, asserted asynchronously and released through a
two-stage synchronizer in its own domain. The minimum lengths are given in the
Riverton-VSC Specification, section 9.1.

2 Ports of vsc_top
==================

2.1 Port list
-------------

The top's ports are listed below by interface. Every input and output in the
clk domain is registered at the port, except the two ready inputs
``m_axi_arready`` and ``tile_tready``, which steer the fetch master's issue
logic and the drain's skid register in the cycle they are sampled.

===================== ===== ===== ===== ==================================================
Port                  Dir   Width Clock Description
===================== ===== ===== ===== ==================================================
clk                   in    1           Core clock
rst_n                 in    1           Core reset
m_axi_arvalid         out   1     clk   Read address valid
m_axi_arready         in    1     clk   Read address ready
m_axi_araddr          out   32    clk   Byte address of a brick, 512-byte aligned
m_axi_arid            out   2     clk   Pipe whose request opened the burst
m_axi_arlen           out   8     clk   Always 31 (32 beats)
m_axi_arsize          out   3     clk   Always 4 (16 bytes)
m_axi_arburst         out   2     clk   Always 1 (INCR)
m_axi_rvalid          in    1     clk   Read data valid
m_axi_rready          out   1     clk   Always 1 outside reset
m_axi_rdata           in    128   clk   Read data
m_axi_rid             in    2     clk   ID of the burst that the beat belongs to
m_axi_rresp           in    2     clk   Read response
m_axi_rlast           in    1     clk   Last beat of a burst
cmd_valid             in    1     clk   Command valid
cmd_ready             out   1     clk   Command ready
cmd_data              in    64    clk   Command (section 4)
tile_tvalid           out   1     clk   Tile beat valid
tile_tready           in    1     clk   Tile beat ready
tile_tdata            out   64    clk   Two pixels (section 5.3)
tile_tlast            out   1     clk   Set on beat 127 of every tile
tile_tuser            out   16    clk   Tile id {ty[7:0], tx[7:0]}, constant over the tile
pclk                  in    1           APB clock
presetn               in    1           APB reset
apb_psel              in    1     pclk  APB select
apb_penable           in    1     pclk  APB enable
apb_pwrite            in    1     pclk  APB write
apb_paddr             in    12    pclk  Byte address, word aligned
apb_pwdata            in    32    pclk  Write data
apb_prdata            out   32    pclk  Read data
apb_pready            out   1     pclk  Transfer done
apb_pslverr           out   1     pclk  Transfer error
tck                   in    1           JTAG clock
trst_n                in    1           JTAG reset
jtag_tms              in    1     tck   Test mode select
jtag_tdi              in    1     tck   Test data in
jtag_tdo              out   1     tck   Test data out, changes on the falling edge of tck
test_mode             in    1           Scan and test configuration
scan_en               in    1           Scan shift enable
scan_in               in    35          Scan chain inputs
scan_out              out   35          Scan chain outputs
===================== ===== ===== ===== ==================================================

The scan chains are numbered as follows. Pipe chains are passed straight to the
partitions. Until scan insertion every ``scan_out`` bit is tied low.

=============== =======================================
Index           Chain
=============== =======================================
6p + c          Pipe p (0 to 3), chain c (0 to 5)
24 to 32        Top, clk domain
33              Top, pclk domain
34              Top, tck domain
=============== =======================================

2.2 AXI4 read master
--------------------

Each brick fetch is one burst of 32 beats of 16 bytes (512 bytes) at the
brick's address (section 5.2). Requests of several pipes for the same brick
share one burst when they meet before its address is issued (section 8.1).
``m_axi_arid`` is the number of the pipe whose request opened the burst. At
most three bursts are outstanding in all, and so at most three on one ID. One burst can therefore fill the same brick into several pipes, and
``FILL_COUNT`` of a pipe can exceed the number of bursts on its ID. The slave
must return the bursts of one ID in the order of their addresses, and it may
interleave beats of different IDs. ``m_axi_rready`` is 1 in every cycle outside
reset, so the master never stalls the read channel. ``m_axi_arvalid`` is held
with its address until ``m_axi_arready`` is sampled high.

The slave must return exactly 32 beats per burst with ``m_axi_rlast`` on the
last. A response other than OKAY increments ``ERROR_COUNT[31:16]``, and the
beat's data is still used.

2.3 Command stream
------------------

A command is transferred in a cycle where ``cmd_valid`` and ``cmd_ready`` are
both high. The host must hold ``cmd_data`` stable while ``cmd_valid`` is high and
``cmd_ready`` is low. Commands take effect in stream order. The port feeds a
two-entry command FIFO, and ``cmd_ready`` is high when that FIFO has room and
no BIST start is being checked or run (section 8). It rises one clock after
the synchronized reset is released. The FIFO fills when the command at its
head cannot issue, which is the case in the following conditions.

=========== ==================================================================
Command     Waits while
=========== ==================================================================
TILE        the named pipe's tile queue (two tiles) or work queue is full
VIEW        an earlier tile is queued, walked or set up, or, for the rows
            forwarded to the pipes, any pipe's work queue is full
VOLUME      as VIEW, and until every pipe is idle and the fetch master is empty
TABLE       any pipe's work queue is full
FRAME_END   the previous FRAME_END is still pending
=========== ==================================================================

Because the stream is in order, a full queue of one pipe also holds back the
commands behind it for other pipes.

2.4 Tile stream
---------------

A finished tile leaves as 128 consecutive beats of one pipe, which means that
no beat of another pipe comes in between. ``tile_tvalid`` may be low between
the beats of a tile. Tiles are granted whole and round-robin between the pipes
that have a finished tile. Within one
pipe, tiles leave in the order of that pipe's TILE commands. ``tile_tvalid``
never falls without a transfer, and data is stable while ``tile_tready`` is low.

A tile cut short by a core reset is not completed. The sink shares ``rst_n``
and must discard the partial tile.

3 Ports of vsc_pipe
===================

3.1 Port list
-------------

The partition's ports face the top's spine and are registered on both sides of
the boundary. Its clock is the gated trunk from the top, and its reset is the
top's synchronized core reset.

================= ===== ===== ==========================================================
Port              Dir   Width Description
================= ===== ===== ==========================================================
clk               in    1     Gated core clock from the top
rst_n             in    1     Synchronized core reset
test_mode         in    1     Test configuration
scan_en           in    1     Scan shift enable
scan_in           in    6     Scan chain inputs
scan_out          out   6     Scan chain outputs, tied low until insertion
work_valid        in    1     Work item valid
work_ready        out   1     Room for four more work items
work_kind         in    3     Work item kind (section 3.3)
work_data         in    40    Work item data (section 3.3)
poly_valid        in    1     Polygon descriptor valid
poly_ready        out   1     Room for four more descriptors
poly_data         in    134   Polygon descriptor (section 3.4)
fetch_valid       out   1     Brick fetch request valid
fetch_ready       in    1     High in every cycle outside reset
fetch_data        out   16    [3:0] bx, [7:4] by, [11:8] bz, [15:12] slot
fill_valid        in    1     Fill beat valid
fill_data         in    128   Fill beat
fill_slot         in    4     Cache slot that the beat fills
fill_beat         in    5     Beat index within the brick, 0 to 31
drain_valid       out   1     Tile beat valid
drain_ready       in    1     Room for four more beats
drain_data        out   64    Two pixels, as on tile_tdata
drain_last        out   1     Beat 127 of the tile
drain_tile        out   16    Tile id {ty, tx}
bist_en           in    1     Macros in BIST mode
bist_men          in    1     BIST memory enable this cycle
bist_wen          in    1     BIST write this cycle
bist_ren          in    1     BIST read this cycle
bist_addr         in    9     BIST address
bist_data         in    1     Background bit written or expected
bist_port_b       in    1     1 when the tile SRAM's port B is under test, else port A
bist_compare      in    1     Compare the data of this read at the capture flops
bist_clear        in    1     Clear the sticky fail flags
bist_fail         out   4     Sticky fail per macro (section 6.1)
bist_done         in    1     One-cycle pulse at the end of a run
pipe_idle         out   1     Registered, no work queued or in flight (section 3.2)
demand_count      out   16    Demand fetches since reset, saturating
fill_count        out   16    Brick fills since reset, saturating
================= ===== ===== ==========================================================

3.2 Boundary channels
---------------------

The ``work``, ``poly``, ``fetch`` and ``drain`` channels use registered valid
with almost-full backpressure. The sender's output register drives ``*_valid``
and the data. The receiver registers both at its input and must accept every
beat presented to it. ``*_ready`` is a registered level from the receiver that
means at least four more beats can be taken. Ready computed high on an edge
leaves room for the beats registered at the receiver's input on that edge and
the three after it, so beats reach the receiver on at most two edges after the
edge on which ready falls. That is what a sender with one registered copy of
ready and one output register sends, since a sender whose registered copy of
ready is low starts no new beat. The pipe's polygon queue holds
12 descriptors, so ``poly_ready`` is high while it holds at most eight.

The fill channel has no ready. A beat with ``fill_valid`` set is written into
both cache banks at word {``fill_slot``, ``fill_beat``} in the cycle after it
reaches the pipe's input register. The beats of one brick arrive in order, so
beat 31 is the last and marks the slot valid. Beats of different bricks may
interleave, and bricks may complete in any order, whatever the order of the
requests. The pipe keeps at most four requests outstanding (sent, with beat 31
not yet received). The top sends each R beat, in the cycle after it arrives,
to every pipe whose request shares its burst, each with its own slot.

``pipe_idle`` is high when the work FIFO, the polygon FIFO and every unit are
empty, no fetch is outstanding and no tile is waiting to drain. ``pipe_idle``
can be high inside a tile while nothing of it is queued or in flight.

3.3 Work items
--------------

Work items carry view words, table writes, tile boundaries, brick announcements
and volume changes to the pipe in command order. Their encodings are given in
the following table.

===== ========== ===============================================================
Kind  Name       work_data
===== ========== ===============================================================
0     VIEW       [36:32] word index, [31:0] value (only words 3 to 8 are sent)
1     TABLE      [39:32] index, [31:0] RGBA8 value
2     TILE_START [15:0] tile id {ty, tx}
3     BRICK      [3:0] bx, [7:4] by, [11:8] bz, [19:12] reach mask
4     TILE_END   unused
5     VOLUME     [3:0] NBx-1, [7:4] NBy-1, [11:8] NBz-1
===== ========== ===============================================================

3.4 Polygon descriptors
-----------------------

The top sends one or more descriptors for every announced brick, in brick
order. The last descriptor of a brick has ``last`` set. A brick whose polygons
are all rejected sends one descriptor with ``empty`` and ``last`` set. The
fields of ``poly_data`` are listed below. The box is tile-local and inclusive.

=========== ======================================================
Bits        Field
=========== ======================================================
[7:0]       k, the slice index
[11:8]      x0, box left
[15:12]     y0, box top
[19:16]     x1, box right
[23:20]     y1, box bottom
[24]        last
[25]        empty
[29:26]     bx
[33:30]     by
[37:34]     bz
[69:38]     t0.x, texture coordinate at pixel (x0, y0) of slice k
[101:70]    t0.y
[133:102]   t0.z
=========== ======================================================

4 Commands
==========

Every command is one beat of ``cmd_data``, with its opcode in bits [63:60]. The
commands and their fields are listed below. Unused bits are ignored.

====== ========= ===================================================================
Opcode Name      Fields
====== ========= ===================================================================
1      VIEW      [36:32] word index, [31:0] value
2      VOLUME    [31:0] base byte address (512-aligned), [35:32] NBx-1,
                 [39:36] NBy-1, [43:40] NBz-1
3      TABLE     [39:32] index, [31:0] RGBA8 premultiplied
4      TILE      [39:32] tx, [47:40] ty, [49:48] pipe
5      FRAME_END No fields
other  reserved  Ignored, and counted in ERROR_COUNT[15:0]
====== ========= ===================================================================

VIEW, VOLUME and TABLE reach every pipe, and apply to every TILE command after
them in the stream and to none before them. VOLUME invalidates every cache
slot of every pipe once that pipe has finished its earlier tiles and fills.
The host must send VOLUME for every new volume, even at an unchanged address,
because the cache is tagged by brick coordinates only. TILE goes to the named
pipe. FRAME_END increments ``FRAME_COUNT`` once every earlier tile has left the
tile stream completely.

The view words are 32-bit values written by VIEW, indexed as follows. All are
signed Q16.16 except K. Words 28 to 31 have no effect.

====== ====== ===============================================================
Index  Name   Meaning
====== ====== ===============================================================
0-2    O      Texture coordinate at px = 0, py = 0, k = 0
3-5    U      Texture coordinate step per pixel in x
6-8    V      Texture coordinate step per pixel in y
9-11   W      Texture coordinate step per slice
12-14  A      Row of [U V W]^-1 giving px = A.(t - O)
15-17  B      Row giving py = B.(t - O)
18-20  C      Row giving k = C.(t - O)
21-23  RA     A_i / C_i, or 0 when abs(C_i) < 1/16
24-26  RB     B_i / C_i, or 0 when abs(C_i) < 1/16
27     K      Slice count in bits [8:0], 1 to 256
====== ====== ===============================================================

The host computes A, B, C, RA and RB from U, V and W and rounds them to the
nearest Q16.16 value. The limits on the view that the polygon margin relies on
are given in the Riverton-VSC Specification, section 5.4.

5 Data formats
==============

5.1 Numbers
-----------

The number formats and the only places where rounding occurs are these.

========================= ==================================================================
Quantity                  Format
========================= ==================================================================
View words O, U, V, W     Signed Q16.16, exact as written
A, B, C, RA, RB           Signed Q16.16, rounded to nearest by the host
Texture coordinate t      Signed Q16.16, exact: t = O + px*U + py*V + k*W in 32-bit
                          two's complement, bit-identical in every brick
Pixel px, py              12-bit unsigned, px = 16*tx + lx, sampled at exactly (px, py)
Slice k                   8-bit unsigned, 0 to K-1, increasing away from the viewer
Voxel index v0_i          t_i >>> 16 (floor)
Fraction f_i              t_i[15:8], truncated
Bricks per axis NB_i      1 to 16, coded as NB_i - 1 in 4 bits, NV_i = 8*NB_i voxels
Voxel                     8-bit unsigned
Filter                    Rounded to nearest in every lerp (Specification, section 5.2)
Blend                     Rounded, saturating at 255 (Specification, section 5.3)
========================= ==================================================================

Texture coordinates count in voxel-centre units, so voxel i lies at
coordinate i.

5.2 Brick memory
----------------

Brick (bx, by, bz) is 512 bytes at byte address
base + 512*(bx + NBx*(by + NBy*bz)). It holds 64 blocks of 2x2x2 voxels, 8 bytes
each. Block j = x + 4y + 16z, with (x, y, z) the block coordinates 0 to 3 within
the brick, is at byte offset 8j. Voxel (lx, ly, lz) of a block, each 0 or 1, is
byte lx + 2ly + 4lz of the block. Memory is little-endian, so byte n of a beat
is bits [8n+7:8n]. Beat m (0 to 31) of a fill burst therefore holds block 2m in
bits [63:0] and block 2m+1 in bits [127:64].

5.3 Pixels and tile beats
-------------------------

A pixel is RGBA8 with premultiplied colour: bits [7:0] R, [15:8] G, [23:16] B
and [31:24] A. The transfer table holds 256 such words, indexed by the filtered
voxel value. Beat i (0 to 127) of a tile carries pixel (2*(i mod 8), i/8) in
``tile_tdata[31:0]`` and pixel (2*(i mod 8) + 1, i/8) in ``tile_tdata[63:32]``,
with (x, y) the pixel within the tile. A pixel that no sample reached is 0.

6 Registers
===========

6.1 Register map
----------------

The registers are 32 bits wide at the byte offsets below. They live in the
core domain and are cleared by ``rst_n``. ``STATUS[4:3]`` are also cleared
when a BIST run starts. Reads of an address not listed return
0 and writes to it are ignored, both with ``apb_pslverr`` low.

======= =============== ====== ===============================================================
Offset  Name            Access Content
======= =============== ====== ===============================================================
0x000   ID              RO     32'h5653_4301
0x004   STATUS          RO     [0] core out of reset, [1] BIST running,
                               [2] every pipe idle and no command or tile pending,
                               [3] last BIST passed, [4] last BIST done,
                               [7:5] BIST status code
0x008   BIST_CONTROL    WO     Writing 1 to [0] requests a BIST start, reads 0
0x00C   BIST_FAIL       RO     [15:0] sticky fail flags, bit 4p + m for pipe p, macro m
0x010   FRAME_COUNT     RO     [15:0] FRAME_END commands completed, wrapping
0x014   ERROR_COUNT     RO     [15:0] reserved opcodes, [31:16] AXI4 non-OKAY responses,
                               each half saturating at 16'hFFFF
0x018   CONTROL         RW     [0] brick_only: reach masks are sent with bit 0 alone
0x020   DEMAND_COUNT_0  RO     [15:0] demand fetches of pipe 0, saturating
0x024   DEMAND_COUNT_1  RO     Pipe 1
0x028   DEMAND_COUNT_2  RO     Pipe 2
0x02C   DEMAND_COUNT_3  RO     Pipe 3
0x030   FILL_COUNT_0    RO     [15:0] brick fills of pipe 0, saturating
0x034   FILL_COUNT_1    RO     Pipe 1
0x038   FILL_COUNT_2    RO     Pipe 2
0x03C   FILL_COUNT_3    RO     Pipe 3
======= =============== ====== ===============================================================

The macro number m in ``BIST_FAIL`` and ``bist_fail`` is 0 for cache bank 0, 1
for cache bank 1, 2 for the transfer table and 3 for the tile SRAM. Setting
``CONTROL.brick_only`` makes every brick outside the current one a demand
fetch, and the image must not change.

6.2 BIST status codes
---------------------

The status code in ``STATUS[7:5]`` and in the TAP's MBIST_STATUS register takes
these values.

==== ============================================================
Code Meaning
==== ============================================================
0    No request decided since reset
1    The last run finished (STATUS[4] set outside a run); during a run
     the code keeps its previous value
2    Refused because the block was not idle
3    Refused because a run was in progress or won the same cycle
4    Request aborted by a core reset
==== ============================================================

6.3 APB access timing
---------------------

Every access crosses to the core and back by a four-phase handshake, so
``apb_pready`` rises some pclk cycles after the access phase starts. While the
core is out of reset it rises within 16 pclk cycles of the start of the access
phase, including the return phase of the previous access. While the core is in
reset, as seen in pclk through the pclk copy of the core reset state, an access
completes in its first access-phase cycle with ``apb_pslverr`` high and
``apb_prdata`` 0. An access whose request was in flight when the core entered
reset completes with ``apb_pslverr`` high and has no effect that the host can
rely on, unless the core had already answered it. It then completes normally
with that answer. Every later access completes within 16 pclk cycles once the
core is out of reset. ``presetn`` does not change the pclk copy of the core
reset state, so the first access after ``presetn``, even one whose setup phase
falls in the first cycle after release, completes normally when the core is
out of reset.

7 JTAG
======

7.1 Instructions
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register whose reset value
is IDCODE. Capture-IR loads 0001. The instructions are listed below, and every
other code selects BYPASS.

============ ====== ====== ==========================================================
Instruction  Code   DR     Content
============ ====== ====== ==========================================================
IDCODE       0001   32     32'h1056_4301
BYPASS       1111   1      Bypass bit
MBIST_START  1000   1      Update-DR with 1 requests a BIST start
MBIST_STATUS 1001   24     Captured: [15:0] fail flags, [16] running, [17] done,
                           [18] passed, [21:19] status code, [23:22] 0
============ ====== ====== ==========================================================

The start request crosses to clk by a four-phase handshake, and the status
crosses back as held, qualified data. The TAP sees the core in reset through
the tck copy of the core reset state. It drops any request and its
MBIST_STATUS code reads 4 when it sees the core in reset at any time from its
own start request until its held status shows that request's outcome (a
refusal or the end of the run), or while its held status shows a run in
progress (one started from APB too). The code reads 4 until the TAP raises
its next start request. A run started from APB does not clear it. The TAP
learns of a run started from APB only when its held status shows the run, so
a core reset up to 296 ns after the APB write that starts it completes (355 ns
after the start check begins) leaves the core's own code, 0 after the reset.
The figure is the longest over the delays and clock phases of the testbench's
``+test=apb_abort_window`` run at the rated clocks.
``jtag_tdo`` is only defined in Shift-IR and Shift-DR.

7.2 BIST run
------------

A run tests all 16 macros in parallel with March C- over 512 addresses, 10
operations on each address. The March runs twice over every macro. In the
second pass the tile SRAM is tested through port B, and the single-port
macros repeat the test. A run therefore lasts about 2 x 5,120 = 10,240 clocks
plus the entry and exit cycles. ``STATUS[1]`` is high for the whole run.
At the end ``STATUS[4]`` is set, ``STATUS[3]`` is set when ``BIST_FAIL`` is 0,
every cache slot is invalid and every transfer table holds zeros. The host must
load the table again before the next render.

8 Requests that meet
====================

8.1 Outcomes
------------

Requests can meet on one address or resource in the cases below. The outcome is
fixed unless the table says that the order is free.

======================================== ===============================================================
Requests                                 Outcome
======================================== ===============================================================
Fill beat and sample read, cache banks   The fill takes both banks for its cycle and the sample reads
                                         one cycle later. A slot under fill is not valid, so no sample
                                         reads it. The first sample of a filled slot is read in a later
                                         cycle than its last beat is written. The image is unaffected.
Fills of two bricks, one pipe            Each beat is written at its own slot and beat index, and the
                                         bricks may complete in either order. The image is unaffected.
Fetches of one brick from several pipes  A request joins the queued burst of another pipe for the same
                                         brick while that burst's address has not been issued. A
                                         request that arrives after the address has been issued, or
                                         less than two clocks after the other request, gets a burst of
                                         its own. Every pipe
                                         receives all 32 beats at its own slot. Only the read traffic
                                         is affected.
Drain and blend, tile SRAM port A        A blend read has priority. Drain reads port A only in cycles
                                         without one. They address different buffers, so the order
                                         is free and neither sees the other's data.
Drain and blend, tile SRAM port B        A blend write has priority. Drain reads port B only in cycles
                                         without one. The order is free as on port A.
Blend read and blend write, one pixel    Never in the same cycle. A sample whose pixel matches a read
                                         or write still in the blend loop waits until that write has
                                         been sampled by the SRAM.
Tile start and drain, one buffer         A new tile takes a buffer only after that buffer has drained.
                                         Its written bits are cleared at the tile start.
BIST and functional access, macros       A start is accepted only when the block is idle (section 8.2),
                                         and the block stays idle for the run. No functional access
                                         reaches a macro while bist_en is high.
APB and TAP start, same clk cycle        APB wins. The run starts and the code reads 3 for the refused
                                         TAP request until the run ends, then 1.
Start while a run is in progress         Refused with code 3, the run continues.
Command during a BIST start or run       cmd_ready stays low. The command waits at the port and is
                                         taken after the run, in order.
APB register access during a run         Served normally. Registers are not in the macros.
Table write and samples before it        Samples ahead of the TABLE command are classified with the
                                         old value, samples after it with the new one.
VOLUME and earlier work                  Earlier tiles render with the old volume. Later tiles never
                                         see a brick cached before the VOLUME command.
Polygon jobs of the pipes, setup engine  One (pipe, brick) job at a time, taken round-robin, a pipe with
                                         no brick queued in the engine first. The engine waits while the
                                         current pipe's poly_ready is low, and the other pipes wait with
                                         it. Only the rate is affected.
======================================== ===============================================================

8.2 BIST start check
--------------------

When a start request from APB or the TAP reaches the arbiter, ``cmd_ready`` is
held low for 16 clocks, the round trip across the boundary. The start is
accepted only if, during all 16 clocks, the command decoder, walker, setup
engine and boundary registers are empty, the fetch master has no request
queued and no burst outstanding for any pipe, the drain arbiter and the tile
stream output hold no beat, and every ``pipe_idle`` stays high. A start while
the sink holds back a tile is therefore refused. Otherwise it is refused with code 2 and ``cmd_ready`` is released. A
start while a run is in progress is refused with code 3. Because every fetch
has ended before a run starts and no command is taken during it, no fill beat
reaches a pipe while ``bist_en`` is high.

8.3 Reset of one domain during a transfer
-----------------------------------------

No port accepts a transfer while the logic behind it is in reset. The outcome
of a reset of one domain during each handshake is listed below.

===================================== ===================================================================
Reset during                          Outcome
===================================== ===================================================================
rst_n, command transfer               cmd_ready is low from the assertion of rst_n until the
                                      synchronized reset is released. Commands already taken are lost.
rst_n, AXI4 burst                     The slave shares rst_n and drops the burst. No beat is used.
rst_n, tile transfer                  The tile is cut short and discarded by the sink, which shares
                                      rst_n. Its pipe's written bits are cleared.
rst_n, pipe boundary channel          Both sides are in the same reset, so every channel is empty
                                      after it.
rst_n, APB access                     The access completes with PSLVERR, or normally if the core
                                      had already answered it (section 6.3). Accesses until the core's
                                      reset is released, as seen in pclk, complete at once with
                                      PSLVERR and PRDATA 0.
rst_n, TAP start                      The request is dropped and MBIST_STATUS reads code 4. No run starts.
rst_n, BIST run                       The run stops. Macro contents are undefined, every cache slot is
                                      invalid and the table must be loaded again. MBIST_STATUS reads
                                      code 4, except after a core reset early in a run started from
                                      APB (section 7.1).
presetn, APB access                   The access is lost. A register write may or may not take effect,
                                      but takes effect with the address and data of that access.
                                      An access after release is held with PREADY low until the
                                      bridge is ready, and then completes as in section 6.3.
trst_n, TAP start                     The TAP returns to Test-Logic-Reset and drops its request. A run
                                      already accepted by the core continues.
===================================== ===================================================================

A request from APB or the TAP that is still high when the core leaves reset
starts nothing. The core acts on such a request only after it has seen the
request low once since its reset ended.
