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

The whole ``signoff run signoff/vsc_top.toml --record`` took 42 minutes
on ten threads (19:26 to 20:08) and ended::

    SIGNOFF FAIL vsc_top (not signed off): 22 passed; failed: rtl, macros, lvs, electrical;
    open: size, slack, clocks, goals

rtl, macros, lvs and electrical failed only on pending rows of T11 under
which nothing failed any more: the RTL comparison, the partition's LEF and
LVS at its edge and the fanout limit are met. Those rows are removed, the
others take T13's figures, and the run was started again on the same
database. It took 46 minutes (20:23 to 21:09) and ended::

    SIGNOFF OPEN vsc_top (not signed off): 25 passed; open: size, slack, clocks, electrical, goals

Every failing item is on the pending list with its figure. The levels
check passes (the partition's report says PASS).

==============================  ===========================================  ======================
figure                          T13                                          T11
==============================  ===========================================  ======================
setup, slow, maximum RC         -1.803 ns, 584 endpoints, TNS -187.9 ns      -3.077 ns, 1,013, -459.4
                                (u_setup/result_tag[0] to writeback_matrix[5])
hold                            met at slow; -0.003 ns typical, -0.043 ns    -0.285 ns slow,
                                fast, 16 endpoints (u_setup scan inputs)     -0.118 ns fast
clock slew, typical             343.0 ps, 7 pins (u_mbist TAP status)        404.8 ps, 44 pins
slew, slow                      26 pins, worst 3.553 ns                      345 pins, 4.171 ns
capacitance, slow               31 pins, worst 740.8 fF                      168 pins, 882.6 fF
fanout                          met                                          12 pins
rtl, macros, lvs                pass                                         fail
power, benchmark (typical)      210.4 mW with the pipes, 32.5 mW of it clock 212.9 mW
IR drop                         0.383% (VSS), 0.373% (VDD) against 0.6%      0.386%
coverage, mutants               99.57% / 99.35%; 28 of 30, 19 of 20          the same
logic cells                     48,694                                       48,732
==============================  ===========================================  ======================

Still open: setup by 1.8 ns on weak drivers of long routed nets, which
the repair at global route reads as met and routing and diodes make
slower; hold on 16 scan inputs in the setup engine at fast; 26 slew and 31
capacitance pins (channel wires to the command and tile ports, diode-laden
nets); 7 clock pins of the TAP status register over the clock slew limit.
A repair round on the routed top (trial T12) is the next step, with fewer
nets to reroute than in T12.
