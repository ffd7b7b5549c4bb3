====================
Benchmark throughput
====================

The benchmark of the specification renders 14,327 samples. The target of 1.6
samples per clock allows at most 8,954 clocks from the first command to the
last tile beat. The testbench measures 12,097 clocks (1.184) on the RTL. The
cycle model now gives the same 12,097 clocks, and no combination of the three
levers of the architecture, section 13.2, reaches the 1.65 that a model within
2% of the testbench must show. The best set gives 1.215. The figure stays open.

1 Model against the testbench
=============================

1.1 Measurement
---------------

The RTL was measured with a Verilator 5.046 build of the files that
design.json lists, with ``tb/vsc_tb.sv`` and the SRAM models of ``tb/models``,
run with ``+test=workload``. The build printed::

    workload: 14327 samples, 12097 clocks from the first command to the last beat
    workload: 9536 read beats in 298 bursts
    FIGURE samples_per_clock 1.184

Probes were bound around the unchanged testbench in a scratch wrapper that
is not kept in the repository. They counted, per pipe and over the same window,
what the banks did in every clock and why they waited, and traced fetches,
fills, setup jobs, polygon descriptors and tile ends. The table below sets the
probes against the old model (commit a2e614b) and the rebuilt model, both run
as ``python3 model/vsc_cycles.py``. Figures are for pipes 0 to 3.

======================= ======================= ======================= =======================
Figure                  Testbench, probes       Old model               Rebuilt model
======================= ======================= ======================= =======================
Brick fills             70/82/73/73             70/80/72/73             70/82/73/73
Fill bank clocks        2,240/2,624/2,336/2,336 2,240/2,560/2,304/2,336 2,240/2,624/2,336/2,336
Clocks waiting on fills 677/1,624/425/904       1,210/1,930/1,542/1,867 677/1,624/425/904
Waits for a free slot   0/0/0/0                 0/0/0/0                 0/0/0/0
Polygon queue empty     1,363/763/1,975/710     188/90/163/95           1,363/763/1,975/710
Raster scanning         626/608/495/558         43/35/44/30             626/608/495/558
No work queued          297/206/203/217         498/628/421/623         297/206/203/217
Banks held by blend      0/0/0/0                 4/1/2/5                 0/0/0/0
Setup engine held       3,583                   not modelled            3,583
Read channel busy       9,536 (0.788)           9,444 (0.843)           9,536 (0.788)
Clocks                  12,097                  11,203                  12,097
======================= ======================= ======================= =======================

1.2 Cause and fix
-----------------

The old model missed 615 to 1,812 clocks a pipe of waits for polygons and
451 to 583 of raster scanning, and counted 306 to 1,117 too many clocks
waiting on fills. It charged the setup 2 clocks a brick and 4 a polygon, and
moved on to another pipe's job when one pipe's polygon buffer was full. In the RTL, ``u_setup`` prepares one
(tile, brick) job at a time in 19 clocks (5 corner, 2 range and 11 product
clocks and the start), then steps the engine 2 clocks a slice. Once a job has
started, the engine holds for all four pipes while the current pipe's polygon
link has no room, which happened for 3,583 clocks. The old model let the
raster emit one sample a clock. ``u_raster`` scans every row of the clipped
box in four-pixel windows, and a window without an inside pixel still takes a
clock. The old model also used a fetch queue of 16 where the RTL has 8, a
polygon buffer of 4 where the RTL has 12, and had no settle window in the cache
and no five-clock address issue in ``u_fetch``.

The model was rebuilt unit by unit from the RTL, with its queue depths, its
registered directory views and victim search, the settle window of two clocks
after each directory change, the shared walker test unit with its mask steps,
the setup's preparation and engine with the hold, the raster's windows, the
table writes that pass the bank scheduler, the blend interlock, the tile drain
with its credits and the stopped pipe clocks at the start. Every traced event
of the RTL (fetch, fill, setup job start, engine take, descriptor, tile start
and end) falls at the same clock in the model, whose count starts one clock
later than the probe's, and the run ends at 12,097 clocks. The model is
therefore within 2% of the testbench, and the target in the model is 1.65.

2 Levers as modelled
====================

Each lever is modelled as follows, so that the RTL can match it exactly.

Fetch on first use (``--first-use found``)
   A brick's reach-mask set is prefetched only once the setup engine has
   accepted the first slice of that (tile, brick) job that meets the tile
   into its origin stage. The flag reaches the pipe's cache two clocks later
   (registered on both sides of the boundary) and marks that brick's announce
   entry, or its work item if the brick is not yet announced. An announced
   brick whose job has no such slice fetches nothing. The demand path is
   unchanged. The variant ``--first-use descriptor`` marks the brick when its
   first non-empty descriptor reaches the pipe's polygon queue instead.

Merged fills (``--merge beat``)
   When a pipe's request reaches ``u_fetch`` and a request for the same brick
   from another pipe is queued, being addressed, or issued with its first R
   beat not yet received, the new request is added to that request's set of
   (pipe, slot) targets and no burst is issued for it. The set is fixed by the
   first beat, and every beat is written into each pipe of the set at that
   pipe's slot in the same clock. Each request still counts against its own
   pipe's four outstanding fetches, and a pipe accepts fills in any order by
   slot. The variant ``--merge queue`` merges only until the address is issued.

Reuse across tiles (``--reuse``)
   When the walker takes a pipe's tile from the command queue, the bricks of
   that tile's reach-mask sets become the pipe's next-tile list. The least
   recently used victim is then chosen among slots whose brick is not on the
   list, and among listed slots only when no other slot can be replaced. A
   free slot is still taken first, the demand path keeps its order, and a
   listed slot is never protected. The list is taken as known in full when
   the tile is taken, which an RTL walker must provide by scanning the tile
   ahead of its brick emission.

3 Results
=========

The table gives the benchmark for each lever alone and together. Each row
is ``python3 model/vsc_cycles.py`` with the options shown, and the rate is in
samples per clock. Per-pipe figures are for pipes 0 to 3, and the read
channel is the share of clocks with a beat.

========================================== ====== ===== =========== ======================= ======================= ===== ======
Options                                    Clocks Rate  Fills       Fill bank clocks        Fill waits              Read  Merged
========================================== ====== ===== =========== ======================= ======================= ===== ======
none (as built)                            12,097 1.184 70/82/73/73 2,240/2,624/2,336/2,336 677/1,624/425/904       0.788 0
``--first-use found``                      12,330 1.162 70/74/70/69 2,240/2,368/2,240/2,208 793/1,615/1,357/1,142   0.734 0
``--first-use descriptor``                 12,527 1.144 70/74/70/69 2,240/2,368/2,240/2,208 702/1,595/1,337/1,152   0.723 0
``--merge queue``                          12,478 1.148 71/82/73/73 2,272/2,624/2,336/2,336 1,192/1,275/1,160/1,435 0.762 2
``--merge beat``                           11,871 1.207 71/81/75/74 2,272/2,592/2,400/2,368 290/934/614/565         0.725 32
``--reuse``                                12,076 1.186 70/80/72/72 2,240/2,560/2,304/2,304 488/1,474/555/842       0.779 0
``--first-use found --merge beat``         11,971 1.197 70/74/70/69 2,240/2,368/2,240/2,208 448/692/441/910         0.655 38
``--first-use found --reuse``              12,363 1.159 70/73/69/69 2,240/2,336/2,208/2,208 719/1,398/1,203/1,110   0.727 0
``--merge beat --reuse``                   11,787 1.215 71/79/74/73 2,272/2,528/2,368/2,336 291/966/365/531         0.725 30
``--first-use found --merge beat --reuse`` 11,978 1.196 70/72/69/69 2,240/2,304/2,208/2,208 477/677/469/858         0.657 34
========================================== ====== ===== =========== ======================= ======================= ===== ======

No set comes near 1.65. First use removes at most 8 fills a pipe, because a
brick's reach mask still brings its neighbours, but it also removes the
prefetch lookahead of the announce queue, so the pipes wait longer for
fills and the rate falls. Merged fills until the first beat cut the fill waits
and the read channel, but only 30 to 38 of about 290 requests find a partner,
because each pipe runs its own tile sequence and the same brick is wanted by
two pipes hundreds of clocks apart. Merging only while queued finds two. Reuse
saves at most two fills a pipe, since the 16 slots hold less than one tile's
sets. Bank clocks for fills stay between 2,208 and 2,624 a pipe in every row.

The schedule is sensitive to the order of fills. Merging two requests moves
the end by 381 clocks, because an early change redistributes the shared
setup engine among the pipes and each tile's end then moves by hundreds of
clocks either way. Differences of a few percent between rows are of that
size. Changing the memory latency from 38 to 42 clocks (in a scratch run)
moved the as-built figure by less than 0.2%.

4 Bound
=======

The model reports, per pipe, the clock of the first sample and the clocks
in which the banks read samples, pass tokens or write fills after it. No
schedule of that run can end before the largest sum plus one tile's drain of
128 beats. As built the banks are busy 8,031 to 8,450 clocks after the first
sample, and the bound is 1.557. With all three levers it is 1.530, and 1.562
for merged fills with reuse. The target cannot be met without fewer fill
bank clocks, whatever the stalls.

The runs below remove one cause at a time. They are bounds, not designs.

========================================= ====== ===== ===================== =======================
Options                                   Clocks Rate  Polygon queue empty   Fill waits
========================================= ====== ===== ===================== =======================
``--poly-depth 200``                      11,569 1.238 305/65/141/71         760/1,648/1,282/1,727
``--prepare 5``                           12,669 1.131 2,286/754/2,269/1,443 38/1,528/530/944
``--free-fill-writes``                    11,366 1.261 2,062/912/2,280/1,526 1,506/2,079/1,712/2,044
all three levers and ``--poly-depth 200`` 10,663 1.344 326/65/240/74         332/397/766/870
the same and ``--free-fill-writes``       9,807  1.461 419/65/234/95         1,219/1,926/2,247/2,052
========================================= ====== ===== ===================== =======================

A faster preparation alone makes the rate worse, because the engine then
reaches the hold sooner. The hold, in which one pipe with a full polygon queue
stops the engine for all four, costs about 4% as built and 11% with the
levers. Without the hold and with fill writes that take no bank clock, the
pipes still wait 1,200 to 2,250 clocks each for fills at a read channel 80%
busy with three bricks of lookahead, and the rate is 1.461.

5 Decision
==========

No lever set is chosen on throughput grounds, since none reaches 1.65 and
the bank bound of every set is below 1.6. The best set in the model is merged
fills until the first beat with reuse across tiles, at 1.215. Merged fills
alone give 1.207 and carry most of that gain. First use lowers the rate in
every combination with this setup engine. The benchmark figure stays on the
pending list at the measured 1.184.

Reaching 1.6 needs changes outside these levers. Pipe 3 reads its 3,615
samples in 6,043 bank clocks and starts its first sample near clock 590, so
even with no stall its fill writes must stay below about 2,180 clocks (68
fills), and further below that to leave room for any wait. Fill beats could
instead share bank cycles with samples. The setup engine must also stop
holding all pipes for one pipe's full polygon queue. The memory latency and
the three-brick lookahead then bound the fill waits.

6 Not checked
=============

The levers were run in the model only. None is in the RTL, so none of the
rows of section 3 has a testbench figure. The model was compared with the
testbench on the benchmark alone. The reuse list is taken as known when the
walker takes the tile, which no walker yet provides. The probes and the
latency runs used scratch files outside the repository.
