=====================================================================
Trials T14 to T16: the top's wire estimate, and repair against it
=====================================================================

Run T13 repaired the top to -0.030 ns at global route and signed off at
-1.803 ns. The trials below find the cause of that gap and try fixes for
it, each from T13's global placement (``3_3_place_gp.odb``, RTL
``68dda10``, the partition views of R11), five threads pinned to CPUs 10
to 14, to global route. None was routed.

1 The gap
=========

The sign-off failures of T13 are single-load nets of 100 to 300 fF behind
weak gates (``sg13g2_nand3_1``, ``a221oi_1``, ``buf_1`` fanout buffers),
500 to 1,000 um long, with slews of 1.7 to 2.8 ns. The same nets read
0.13 pF in the flow's global-route estimate and 0.21 pF in sign-off's slow
extraction (``u_setup/_00049_``, ``u_drain/_0891_``: 0.18 against 0.31 pF).

A least-squares fit of sign-off's slow-corner wire capacitance of 16,767
nets of T13 against their global-route guide lengths per layer gave:

========  ==================  ==========================  =======
layer     platform (fF/um)    sign-off fit (fF/um)        ratio
========  ==================  ==========================  =======
Metal2    0.169               0.210                       1.24
Metal3    0.183               0.187                       1.02
Metal4    0.166               0.227                       1.36
Metal5    0.086               0.214                       2.5
========  ==================  ==========================  =======

Long nets run on Metal4 and Metal5, where the platform's values are
lightest, so the error grows with length: nets under 20 fF read 0.73 times
the estimate at sign-off, nets over 200 fF 1.49 times. The platform's cut
resistance is also 2 ohm where sign-off's extraction sets 20.

``flow/scripts/rc_top.tcl`` sets the fitted values at the slow corner
(0.786 of them at the fast corner, the ratio of sign-off's two corners)
and sign-off's cut resistances, through ``LAYER_PARASITICS_FILE``. On
T13's routed guides the estimate then reads::

    platform values    WNS -0.27 ns (this session's re-estimate; the stage read -0.030)
    fitted values      WNS -1.48 ns   TNS -479.9 ns   1,123 endpoints
    sign-off (T13)     WNS -1.80 ns   584 endpoints

The remaining 0.32 ns is kept as ``SETUP_SLACK_MARGIN = 0.30`` in every
repair of the top.

2 Trials
========

T14 took the fitted values, the 0.30 ns setup margin and a hold margin of
0.10 ns, and moved every leaf clock buffer that stood more than 60 um from
the middle of its registers (370 of them; T13 left ``clkbuf_2_0_0__0828_``
420 um from six TAP-status registers, whose clock slew was 343 ps against
150 ps). Placement repair inserted 7,359 buffers on 1,809 nets and placed at
-0.064 ns. The tree's repair then strung rebuffer cells in series
(737 at the tree, 1,507 at global route, 759 of them fed by another): one
enable of a ``u_walk`` clock gate ran through 45 of them, and the global
route read -2.17 ns. Its hold repair at 0.10 ns inserted 1,809 buffers and
moved the setup from -0.676 to -1.900 ns after legalisation.

T15 took buffering out of ``repair_timing`` (``SETUP_MOVE_SEQUENCE`` of
unbuffer, sizeup, swap, clone and split) and the hold margin back to
0.05 ns. Placement then read -0.849 ns and the tree's repair ended at
-3.515 ns on a clock gate's enable, so the run was stopped at the tree:
long wires need the buffering move.

T16 kept the default moves and removed the rebuffer chains after the
tree's repair (``rebuffer_chains.tcl``: every rebuffer cell that feeds or
is fed by another alone, 399 cells), then repaired again by resizing only.
The same removal after global route crashed OpenROAD twice (out of memory
at 45 GB with the incremental router open, then ``Signal 11`` in
``grt::GlobalRouter::removeNet`` under ``remove_buffers``), so the global
route's own repair is left as it is.

========================================  ==========  ==========  ==========  ==========
reading                                   T13         T14         T15         T16
========================================  ==========  ==========  ==========  ==========
wire values                               platform    fitted      fitted      fitted
placed WNS (flow's own estimate)          -0.066      -0.064      -0.849      -0.064
tree, before repair                       -3.889      -5.404      -5.658      -5.404
tree, after repair                        -0.365      -1.900      -3.515      -1.812
hold buffers at the tree                  not kept    1,809       stopped     97
global route, fitted values: WNS          -1.48       -2.17                   -0.54
global route, fitted values: TNS          -479.9      -71.85                  -11.24
endpoints under 0 at global route         1,123       170                     70
rebuffer cells at global route            246         1,507                   1,031
global route overflow                     0           0                       0
========================================  ==========  ==========  ==========  ==========

T16's global route uses Metal2 50.0%, Metal3 49.6%, Metal4 43.1% and
Metal5 15.0%. The spine and channels hold 65,692 cells of 1,223,327 um2 at
placement, 52.8% of the core outside the partitions (2,315,450 um2).

3 What is left
==============

T16's 70 endpoints under 0 ns at global route, at the fitted values:

- ``tile_tready`` into the receive queues of ``u_drain`` (-0.35 ns): the
  stream's ready reaches combinational logic across 2 mm from the east
  edge. The RTL registers it at the port next.
- ``u_setup/stage_b_vertex`` to ``stage_c_y0`` and ``held_x0`` (-0.55 ns)
  and ``u_walk/test_minimum[0][31]`` into ``test_minimum[2]`` (-0.24 ns),
  the latter again through rebuffer chains that the global route's repair
  made.

The routed-database repair of the top (``ECO_ROUNDS_vsc_top = 1 2`` with
``ECO_DATA_REPAIR = paths``: failing paths and slew and capacitance pins
only) is set in the flow but has not run on a top yet. None of these
trials was detailed-routed or signed off, and their figures are the flow's
estimates.
