=====================================================================
Run T17: the top on the current RTL and every flow fix of the closure
=====================================================================

Run T17 builds ``vsc_top`` from synthesis with the RTL of ``f80f040``
(merged fills, root clock gates, the tile stream's ready registered at the
port) and every change that trials T14 to T16 proved at global route:
fitted wire values, a setup margin of 0.30 ns, rebuffer chains removed
after the tree, leaf clock buffers moved to their registers, diodes at
every partition pin and none on the trunks. The partition enters through
the views of R12's tree database (``PIPE_VIEWS_FROM=cts``), written one
corner a session, so that the top could start while the partition was
routed. Ten threads, pinned to CPUs 5 to 14::

    make flow-grt-vsc_top FLOW_CPUS=5-14 FLOW_CORES=10 PIPE_VIEWS_FROM=cts
    make flow-eco-vsc_top FLOW_CPUS=5-14 FLOW_CORES=10 PIPE_VIEWS_FROM=cts

The repair stage uses ``eco.tcl`` of ``3cb3f01``.

1 Placement to global route
===========================

The stages read, with the flow's own estimates (fitted wire values)::

    placement, after repair    WNS -0.059 ns   TNS -0.17 ns
    tree, before repair        WNS -5.336 ns
    tree, after repair         WNS -1.265 ns   TNS -34.1 ns   1,249 hold buffers
    global route, repair       WNS -1.090 ns   526 endpoints (from -2.083, 965)
    global route, report       WNS -3.54 ns    TNS -135.9 ns

The tree step moved 453 leaf clock buffers to their registers, split 25
clock nets to the fanout limit and removed 75 chained rebuffer cells.
``antenna_top.tcl`` placed 1,960 diodes at partition pins (1,384 inputs,
576 outputs), and the global route's antenna repair 889 more. The design
area at global route is 11,890,694 um2 (94% of the core, partitions
included).

The report's worst endpoints are the enables of the clock gates that
synthesis infers in ``u_cmd``. ``u_cmd/_2015_`` (``sg13g2_nor2b_2``) at
(2478, 1943) drives the enable of ``u_cmd/_2119_`` at (2599, 1172), about
900 um away, with 0.53 pF and 3.39 ns of slew::

    u_cmd/_2015_/Y (sg13g2_nor2b_2)     1.90   13.70
    u_cmd/_2119_/GATE (sg13g2_slgcp_1)  1.10   14.80
    u_cmd/_2119_/CLK                           12.20   clock
    library setup time                 -0.79
    slack                                      -3.54

The next 39 endpoints lie at -1.2 to -2.1 ns: 31 more gate enables of
``u_cmd``, ``command_data`` and ``u_cmd/tiles_outstanding`` registers, and
one register of ``u_setup``. The gates are clocked at 3.7 ns and their registers at about
5.3 ns, because the tree builder matches the top's registers to the
partition registers behind the root gates: the root gates' clock pins are
at 1.7 ns at slow, and the views give 2.0 to 2.5 ns from ``u_pipeN/clk``
to the partition's registers. The global-route database holds 527
``delaybuf`` cells for that match, 32 in series ahead of the register
tree's root alone. The same depth was there in trial T16 (5.2 ns at the
root gates' enable registers).

2 Routing and repair
====================

Detailed routing started at 08:07. Its violation count fell as below,
and then held near 260 from the twelfth iteration on, at about 20 minutes
an iteration::

    iteration    0       3      6      9     10    11    12    13
    violations   66,053  5,350  1,136  658   364   292   259   257

The router's report after the tenth iteration lists 261 ``Metal Spacing``
and 103 ``Short`` markers, all on Metal2 and in the spine between x 2,200
and 2,730 um, where the design holds 94% of the core (partitions
included) at global route. T13, on the older RTL and without the pin
diodes, routed clean in 2 h 47 min. Trial T16, from T13's placement, had
97 hold buffers at the tree where T17 has 1,249.

T17 was stopped at 11:42 in its fourteenth iteration, with 253
violations and about 25 minutes an iteration, since it could not end in
the session; its global-route database is kept. The repair rounds, the
final stage and sign-off have not run, so T17 has no sign-off figure.

3 What the next run changes
===========================

Three causes are read from this run, none yet fixed:

- The spine is too full for Metal2. The tree's hold repair (1,249
  buffers against T16's 97) and the diodes at every partition pin add
  about 3,000 cells to it. The hold repair's log names the worst
  endpoint every ten buffers: 31 of the 34 endpoints that it names are
  scan inputs (``SCD``), most in ``u_setup`` and ``u_cmd``, and the worst
  missed hold by 0.406 ns before repair. The chains are stitched by
  position only, so they step between registers behind different root
  gates. Trial T18 (``runs/t18_vsc_top_trial.rst``) stitches each chain
  within one gated branch.
- The top's register tree sits 5 ns deep at slow, because it matches the
  partition registers behind the root gates and the partition's own
  2.0 ns. Clock-gate enables in the free-running units (``u_cmd``) then
  launch late against gates that sit higher in the tree.
- Long enable nets of those gates are left unbuffered after global
  route's repair (0.53 pF behind a ``sg13g2_nor2b_2``).
