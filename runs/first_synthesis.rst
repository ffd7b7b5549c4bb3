==========================================
First synthesis and the fetch queue depth
==========================================

Both levels were synthesized with OpenROAD-flow-scripts (hierarchical,
ABC area script, clock gates inferred on ``sg13g2_slgcp_1`` for groups of at
least 8 flops), with ``FETCH_DEPTH`` at its first value of 16. The table gives
the cell counts against the plan and the locked limits. The size check of
sign-off allows 1.5 times the locked cell count.

==========  ============  ===============  ==============  ==========  =============
Level       Cells         Without ABC      Flops           Plan        Locked limit
                          buffers
==========  ============  ===============  ==============  ==========  =============
vsc_pipe    41,715        38,720           7,034           17,000      34,000
vsc_top     70,755        59,073           11,183          13,000      26,000
==========  ============  ===============  ==============  ==========  =============

Per unit of the pipe, the cache (9,083 cells), raster (7,298), blend
(6,508), filter (5,476) and the fetch queue's storage (3,708 at 16 entries)
are the largest. In the top, the walker and setup engine of that version held
61,500 cells. They were since reduced to about 41,000 in a Yosys mapping with
the slow Liberty (commit 1bed419), which is still far over the top's budget.

Four pipes and the top come to about 237,000 cells, against the planned
81,000, at any fetch queue depth. ``FETCH_DEPTH`` was therefore set to 8, the
lowest value that the architecture accepts and the one nearest the plan. The
model's cycle estimate of the benchmark moves little with the depth
(``python3 model/vsc_cycles.py --fetch-depth N``: 1.275 samples per clock at
8, 1.279 at 16 and 1.299 at 24), and every testbench run passes at 8.
