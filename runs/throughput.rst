=============================
Benchmark throughput, so far
=============================

The target is 1.6 samples per clock over the four pipes on the benchmark of
the specification (a 32-voxel cube, 16 slices, 64 x 64 pixels, 14,327
samples). Two figures are tracked: the cycle estimate of the reference model
(``python3 model/vsc_cycles.py``) and the testbench's measurement
(``FIGURE samples_per_clock`` of ``+test=workload``, from the first command
accepted to the last tile beat).

Cycle estimate
==============

With the plan's parameters the model gives 11,203 clocks, 1.279 samples per
clock. Each pipe fetches 70 to 80 bricks against the plan's 53, because the
interleaved tile-to-pipe mapping lets each pipe's four tiles reach all 64
bricks and the walk's bounding-box test visits bricks that hold no sample.
The AXI read channel is then 84% busy, each pipe waits 1,200 to 1,900 clocks
for fills, and fill writes take both banks for 2,240 to 2,560 clocks a pipe.
Queue depths, polygon buffering and outstanding bursts change the figure by
less than 0.02.

A separating-axis test of the brick's projected hexagon cut the visits from
272 to 246 and raised the estimate to 1.332, but its walker did not fit the
top's area budget, and the design kept the box test. The model puts the
remaining gap in the fill traffic: with fill writes that cost no sample
cycle the estimate reaches about 1.6.

Measured
========

The table gives the testbench's figure for each change that moved it.

===============================================  ========  ==================
RTL                                              Clocks    Samples per clock
===============================================  ========  ==================
first complete design (commit 1bed419)           15,325    0.935
fetch queue 8 deep, cache part-select rewritten  15,684    0.913
pipe polygon queue 12 deep (commit 8839cf9)      12,382    1.157
setup starts jobs only for pipes with room        12,362    1.159
===============================================  ========  ==================

Probes bound into a debug copy of the design showed the setup engine holding
all four pipes while one pipe could not take its descriptor, because the pipe
queue only covered the four descriptors in flight. Depths of 8, 10, 12 and 16
gave 13,485, 13,037, 12,382 and 11,714 clocks, at about 134 flops a pipe for
each entry; 12 was kept. The engine still held for 4,999 clocks, and letting
the setup start jobs only for pipes whose polygon link has room (commit
51305ad) gained only 20 clocks, because the deeper queue had already removed
most of those stalls.

The target stays open: 1.159 measured and 1.279 estimated against 1.6.
