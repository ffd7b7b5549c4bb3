===================================================
Run T11: vsc_top to GDS, and its whole sign-off
===================================================

Run T11 is the canonical top of RTL ``02940db`` (the edge-row change of
trial T10), taken from synthesis to GDS on ten threads pinned to CPUs 5
to 14, and then through ``signoff run signoff/vsc_top.toml --record``
whole. The partition came in through the views of its database after the
clock tree (``PIPE_VIEWS_FROM=cts``), each corner written in a session of
its own, so that the top could start while the partition (run R9) was
routed. The top's GDS takes R9's routed partition.

1 Flow
======

Stage times, from the flow's logs::

    synthesis 0:38   floorplan 0:40   global placement 5:53   resize 5:49
    detailed placement 3:12   clock tree 5:09   global route 9:21
    detailed route 2:27:57   final report 4:11            (h:min:s)

The placed and tree figures, from the stage logs::

    placed (after place_repair_top.tcl)   setup WNS -0.164 ns, TNS -1.16 ns   (repeats T10)
    clock tree, before repair              setup -3.702 ns, hold -0.831 ns
    clock tree, after repair               setup -0.849 ns, hold -0.053 ns, TNS -78.9 ns
    global route, before repair            setup -1.639 ns, 610 endpoints
    global route, after repair             setup -0.696 ns, 9 endpoints, TNS -5.4 ns; hold +0.014 ns
    global route                           no overflow; Metal2 48.8%, Metal3 48.6%
    antenna repair at global route         638 -> 0 violations (1,916 diodes in all, antenna_top.tcl)
    detailed route                         45,237 -> 0 violations; antenna loops to 0
    final report (nominal RC)              setup WNS -2.20 ns, TNS -106 ns, 45 slew violators

The tree report's worst setup skew was 3.456 ns, from
``g_link[3].u_work_link.link_data[15]`` (latency 5.369 ns) to the pin
``u_pipe3/clk`` (2.082 ns). The tree builder delays the top's registers to
meet the partitions' internal latency, which it reads from their views, by
chains of up to 27 ``sg13g2_buf_16`` (``delaybuf_*``) of about 0.1 ns each.

The routed layout is pictured in ``t11_vsc_top_route.png`` and its clock
nets in ``t11_vsc_top_clocks.png`` (both from the flow's final report,
halved). The long wires at mid-height run from the spine through the
channels between the partitions to the command ports on the west edge and
the tile ports on the east edge, as the floorplan plans them.

2 Sign-off
==========

The whole run took 43 minutes on ten threads. Verdict ``SIGNOFF FAIL``:
19 checks passed (lock, design, antenna, equiv, placement, grid, bench,
parasitics, corners, coverage, power, constrained, exceptions, sdc,
gatesim, routing, ir, mutants, drc); size and goals are open on their
pending rows; these failed:

=============  =================================================================================
check          sign-off's reading
=============  =================================================================================
structure      13 constant outputs and 42 unread inputs with no ``[[allow]]`` entry
crossings      418 crossings with no ``[[crossing]]`` entry
macros         lef/vsc_pipe: 6 obstruction differences from the LEF that the layout was made with
lvs            macro/vsc_pipe: a top wire touches the partition's inner Metal3 at (898.82, 1379.70)
slack          setup -3.077 ns at slow (1,013 of 24,307 endpoints, TNS -459.4 ns),
               u_drain/g_receive[1].u_queue.read_pointer[0] to u_drain/tile_tdata[8];
               hold -0.285 ns slow, -0.150 ns typical, -0.118 ns fast (74 to 94 endpoints),
               u_pipe2/drain_data[27] to u_drain/beat[2][27]
clocks         slew 404.8 ps against 150 ps at typical, 44 pins, u_fetch/read_data[46] CLK
electrical     slew: 345 pins, worst 4.171 ns against 2.507 at ANTENNA_1167/A (u_setup/stage1_a[16]/D);
               capacitance: 168 pins, worst 882.6 fF against 600 at output9813/X (sg13g2_buf_2);
               fanout: 12 pins, worst 32 against 8 at clkbuf_0_u_fetch/_1099_
rtl            288 of 11,578 registers' next states differ from the RTL, all in u_setup
levels         the partition's report (run R9) says FAIL
=============  =================================================================================

Other figures of the run: power 212.9 mW at the benchmark render (typical
corner), IR drop 0.386% (VSS) and 0.377% (VDD) against 0.6%, 74,804
signal nets with no open and no short, DRC clean over 862 rules.

3 Diagnosis
===========

- structure, crossings: the configuration listed neither the AXI burst
  outputs that the design holds constant nor the top's synchronisers,
  reset stages and qualified crossings. Entries with reasons were added;
  ``--only structure,crossings`` on T11's layout then passed (2 passed).
- macros, lvs: the top was laid out with the partition's tree-stage LEF,
  whose obstructions differ from the routed partition's, and one top wire
  reached the partition's Metal3 where the routed partition has a wire and
  the tree-stage LEF had no obstruction. The fix is the flow's default,
  views of the final partition.
- slack (setup): the worst path runs through a ``sg13g2_nand3_1`` driving
  279.5 fF with a 3.78 ns slew and a ``sg13g2_a221oi_1`` driving 93.5 fF
  with 2.15 ns: weak gates on long nets that the flow's repair at global
  route, held to the limits themselves, left alone, and that the
  extraction of the routed nets made worse. The repair stage of trial T12
  (below) took the same database from -2.275 ns to -0.364 ns by 519
  resizes, reading the same extraction.
- clocks, electrical (fanout): the tree left twelve root buffers of gated
  clocks with 10 to 32 sinks. The partition's repair stage splits such
  buffers; the top had no such step.
- electrical (slew, capacitance): output buffers on the long channel wires
  to the command and tile ports (``sg13g2_buf_2``, 600 fF limit) and weak
  drivers of diode-laden nets.
- slack (hold): the pipe's output ports read through the tree-stage views,
  whose clock-to-output differs from the routed partition's.
- rtl: the RTL reading and synthesis both turn an unpacked array into a
  memory, and their memory passes widened different arrays' words
  (synthesis made ``corner_low`` 2 words of 12 bits, the RTL reading made
  ``linear_sum`` 1 word of 128), so the comparison paired registers with
  the wrong words. Nine arrays of ``u_setup`` are now packed; a trial
  synthesis then names every ``u_setup`` register as the RTL reading does,
  and the bench passes with the same 12,097 clocks.

4 What the next run takes
=========================

Run T13 takes: views of the final partition; the clock-fanout split of the
partition's repair stage right after the top's tree
(``post_cts_top.tcl``); slew and capacitance repaired 20% inside the
limits (``SLEW_MARGIN``, ``CAP_MARGIN``); the packed arrays. The top still
takes no repair round on the routed database (trial T12).
