===================================================
Run T13: vsc_top on the partition's final views
===================================================

Run T13 is the canonical top of RTL ``68dda10`` (the setup engine's
register arrays packed and its parameter arrays rewritten) with the flow
of commit ``76787da``, ten threads pinned to CPUs 5 to 14, taken from
synthesis once the partition's run R11 had written its final views (one
corner a session). It takes a fix for each miss of T11
(``t11_vsc_top.rst``):

- the partition's final views (the flow's default), so that the top's
  tree, hold repair and obstructions follow the routed partition;
- ``post_cts_top.tcl``: the tree's gated-clock buffers over the fanout
  limit of 8 are copied and their sinks shared out by position before the
  tree-stage repair (``clock_split.tcl``, the partition's repair step);
- every ``repair_design`` of the top holds slew and capacitance 20%
  inside the limits (``SLEW_MARGIN``, ``CAP_MARGIN``).

1 Flow
======

Stage times, from the flow's logs::

    synthesis 0:55   floorplan 0:37   global placement 2:17   resize 9:23
    detailed placement 3:37   clock tree 4:48   global route 8:56     (min:s)
    detailed route and its antenna rounds: 16:53 to 19:24 (2:31)

Figures of each stage, from the stage logs, against T11:

=====================================  ==========================  ==========================
reading                                T11                         T13
=====================================  ==========================  ==========================
placed WNS / TNS                       -0.164 / -1.16 ns           -0.066 / -0.404 ns
tree, before repair                    -3.702 ns, hold -0.831      -3.889 ns, hold -0.488
tree, after repair                     -0.849 ns, TNS -78.9        -0.365 ns, TNS -4.18; hold +0.050
global route, after repair             -0.696 ns (9 endpoints)     -0.030 ns (1 endpoint); hold +0.044
global route usage                     Metal2 48.8%, Metal3 48.6%  Metal2 49.3%, Metal3 48.7%,
                                                                   Metal4 43.1%, Metal5 15.2%; no overflow
=====================================  ==========================  ==========================

The split took 9 tree buffers of 16 to 32 sinks (``u_fetch``, ``u_drain``
and three top-level gates) apart, 31 clock nets in all. The tree report's
worst setup skew is still about 3.3 ns, from a top register delayed to
meet the partitions' internal latency (5.226 ns) to a partition's clock
pin (2.070 ns); the partitions' internal latency sits in their views.

Detailed route: 42,945 violations in the first pass, 56 after the
eleventh, 0 after the twenty-third; antenna repair then added 332 diodes
(9,394 violations to 0 in seven passes) and found 26 nets in its next
check; 37 more diodes (1,846 violations to 0 in six passes), then 8 more
for 5 nets (287 to 0 in four passes), left 0 antenna violations. The final report, at nominal RC, against T11's::

    setup WNS  -1.03 ns (T11 -2.20)     TNS -21.2 ns (T11 -106)    122 endpoints
    hold       19 endpoints
    slew       15 pins (T11 45), worst 3.20 ns against 2.51 on a net of seven
               pins with four diodes (_1541_/A1, ANTENNA_1 to _4)
    capacitance 10 pins    fanout 55 pins

The router's diodes sit on the nets that cross into the partitions (1,916
placed beside their pins before global route, by ``antenna_top.tcl``)
and where the router's own repair found them (381 more); a net's diodes add load that
no repair after routing takes back.

2 Sign-off
==========

The whole ``signoff run signoff/vsc_top.toml --record`` started at 19:26
on ten threads; its result was not in at the commit of this record.
