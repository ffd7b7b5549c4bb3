===========================================
Run T8: vsc_top from synthesis to GDS
===========================================

Run T8 is the first canonical run of the top through every stage. It takes
the RTL of commit fef0bdb (the walker and setup engine of trial F4, see
``timing_top_rtl.rst``) and the flow of that commit, seven threads pinned.
The partition comes in through the views of its database after the clock
tree (``PIPE_VIEWS_FROM=cts``, run R6), each corner written in a session of
its own, so the top could start while the partition was routed. The top's
GDS takes the routed partition's GDS of R6.

1 Placement
===========

Synthesis gave 49,019 logic cells (58,654 with 9,619 ABC buffers, 12 ties
and the four partitions), the count of trial F4. Two changes to the flow
went into this run:

- The flow's ``scan_en`` budget was 4.0 ns at the top, while the
  partitions take the port with a budget of 2.90 ns. The top's tree to each
  partition pin thus had 1.1 ns less than nothing, and every repair since
  T7 stalled on those pins. The flow now gives 1.0 ns. The sign-off modes
  hold ``scan_en`` constant, and the shift mode times it at 40 ns.
- The placement stage had no setup repair, so T7's tree stage started from
  -10.0 ns. ``place_repair_top.tcl`` now repairs setup after detailed
  placement, on ideal clocks and placement parasitics.

::

    worst slack max -7.393                      (before the repair)
    repair_timing ... -setup: final WNS -0.772, TNS -298.1, 4 violating endpoints
    Took 166 seconds
    worst slack max -0.839 / tns max -4.236     (after legalization)

The worst endpoint is ``u_setup/edge_row_held[29]``. Its D net runs about
900 um from the adder's last ``sg13g2_xor2_1`` in the spine's middle to the
register, which sits near the many ``next_row`` registers that it feeds.
The wire alone adds 1.8 ns and a slew of 2.46 ns, just inside the limit, so
no slew repair buffers it. The fix is in the RTL (a copy of the register
beside the adder), not made in this run.

========================  ===========  ===========  ===========
Figure                    T5           F4 (trial)   T8
========================  ===========  ===========  ===========
placed setup WNS (ns)     -1.530       -1.348       -0.839
placed setup TNS (ns)     -1,097.9     -309.3       -4.2
top logic cells           49,710       49,019       49,019
========================  ===========  ===========  ===========

The placed top is pictured in ``t8_vsc_top_place.png``: the four
partitions in their orientations and the spine between them.

T5 and F4 were measured after ORFS's own ``repair_timing`` step on
placement; T8 after the project's placement hook. The bar of -0.43 ns is
still missed, by 0.41 ns.

2 Clock tree and global route
=============================

The tree stage built the core tree over 1,494 register sinks and 233 macro
and partition sinks, and its repair ended at setup -0.993 ns and hold
-0.065 ns (TNS -41.7 ns). Global route converged with the top's own layer
settings::

    Metal2  48.34%   Metal3  49.20%   Metal4  43.54%   Metal5  15.14%
    Total overflow 0, wirelength 8,168,803 um
    repair_timing on global-route parasitics: WNS -1.051 ns, 30 endpoints, TNS -14.7 ns
    hold repair: worst +0.020 ns
    antenna repair: 626 -> 0 violations (5 rounds, 769 diodes)

3 Detailed route
================

Detailed route ran on seven threads::

    violations by pass: 44,881  19,617  17,860  1,946  514  337  267  170  121  89  66  50  50
    remaining at 50: Metal2 spacing 35, Metal3 spacing 2, Metal2 short 13

The first pass took about 33 minutes and the later ones 10 to 25 minutes
each. The router reached 0 violations after about four and a half hours
(17, 10, 2 in the last passes). The stage's antenna check then found 243
violations; after the first repair and reroute 24 were left, and the
second reroute was running at the time of this record. The run therefore
has no routed database, final report or GDS yet.

The routed-database repair stage was not run at the top
(``ECO_ROUNDS_vsc_top`` is empty): the top's detailed route alone took
about two hours, and the final database went to sign-off as routed.
