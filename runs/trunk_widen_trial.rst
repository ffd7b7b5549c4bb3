=====================================================================
Trial: the top's clock trunks widened at both ends
=====================================================================

Each partition's clock leaves its root gate in ``u_clkrst`` on a trunk
with the ``clock_trunk`` rule (0.40 um wide, 0.42 um spacing on Metal2 to
Metal5). The detailed router draws a net with a rule at default width
within three track pitches of an instance pin. On run T13 every trunk
narrowed to 0.20 um at ``u_pipeN/clk`` and at the antenna diode that
``antenna_top.tcl`` puts beside that pin, and three of them also at the
root gate's output.
No setting of the installed OpenROAD turns this off, so the wide clock pin
of the partition's rebuild does not remove it at the top.

``flow/scripts/trunk_widen.tcl`` runs once after the last repair round of
the routed-database stage (``TRUNK_WIDEN_vsc_top`` in ``flow/flow.mk``,
part of the top's ``eco.key``). It decodes each trunk's wire, encodes
every path that the router left without the rule again with the rule,
keeping its points, extensions, vias and patches, and writes
``5_route.odb``. The wire stays the net's own routing, so every later
step (extraction, DEF, GDS) reads the wider metal as part of that net. A path is widened only if
its widened shapes keep the rule's spacing to every other net's wires,
vias and patches, supply wires, instance pins and ports. Otherwise it is
left as routed and listed with the nearest net.

1 Trial
=======

The step ran on a copy of T13's routed top
(``signoff-t13/odb/vsc_top.odb``, which carries the R11 partition
abstract) as ``5_route.odb`` in a scratch work folder, through the same
ORFS call as the flow, on CPUs 13 and 14 (38 s)::

    make -C $FLOW_HOME DESIGN_CONFIG=flow/vsc_top/config.mk WORK_HOME=build/trial/orfs \
        PIPE_VIEWS=r11_views PIPE_GDS=r11_views/6_final.gds NUM_CORES=2 \
        run RUN_SCRIPT=flow/scripts/trunk_widen.tcl RUN_LOG_NAME_STEM=5_5_trunk_widen

Its listing gives each narrow path with the widened box, the rule's
spacing and the least distance from the widened box to another net::

    trunk_widen.tcl: 13 paths of the trunks are drawn narrower than their rule
      trunk    layer   from_um              to_um                 width required measured  result
      u_pipe0  Metal2  1983.160 1643.260    1983.560 1645.340     0.400    0.420    0.495  widened
      u_pipe0  Metal2  2006.680 1635.700    2007.080 1637.780     0.400    0.420    0.540  widened
      u_pipe0  Metal2  2005.720 1635.700    2007.080 1636.100     0.400    0.420    0.540  widened
      u_pipe0  Metal3  1978.560 1644.520    1980.200 1644.920     0.400    0.420    0.540  widened
      ...
      u_pipe2  Metal2  2785.720 1646.200    2786.120 1647.440     0.400    0.420    0.180  kept at 0.200, 0.180 to net14620
      u_pipe3  Metal2  2785.720 1061.560    2786.120 1064.900     0.400    0.420    0.175  kept at 0.200, 0.175 to net14620
    trunk_widen.tcl: 11 paths widened to the trunk rule, 2 kept as routed

The segment at the partition pin keeps its zero extension, so the wider
metal stops on the partition's edge and does not enter its abstract. A
second run of the step on its own result changes nothing and lists the
same two paths (the database it writes is identical byte for byte).

2 Trunk check
=============

``scripts/signoff/clock_trunks.py`` was run unchanged, as ``signoff.mk``
runs it, with ``TOP_ODB`` set to the unmodified copy and then to the
result. On the unmodified copy it fails on all four trunks, as it did at
T13's sign-off::

    FAIL clock_trunks: u_pipe0 ...: 8 segments on Metal2, Metal3, width at least 1.00 x minimum,
        spacing at least 2.36 x minimum, 0 Metal1 access shapes; 4 segments narrower than 2 x minimum,
        such as Metal2 0.200 um at (1983.26, 1643.36)

After the step it passes on ``u_pipe0`` and ``u_pipe1``::

    pass clock_trunks: u_pipe0 ...: 8 segments on Metal2, Metal3, width at least 2.00 x minimum,
        spacing at least 2.36 x minimum, 0 Metal1 access shapes
    FAIL clock_trunks: u_pipe3 ...: 1 segments narrower than 2 x minimum, such as Metal2 0.200 um
        at (2785.82, 1061.66)

The table gives the check's figures per trunk before and after.

========  ===================  =============  ================  =================  ==============
Trunk     Narrow segments      Least width    Least spacing     Spacings under 2x  Verdict
          (before, after)      (x minimum)    (x minimum)       (before, after)    (before, after)
========  ===================  =============  ================  =================  ==============
u_pipe0   4, 0                 1.00, 2.00     2.36, 2.36        0, 0               fail, pass
u_pipe1   2, 0                 1.00, 2.00     2.36, 2.36        0, 0               fail, pass
u_pipe2   3, 1                 1.00, 1.00     1.33, 1.33        2, 2               fail, fail
u_pipe3   4, 1                 1.00, 1.00     1.33, 1.33        2, 2               fail, fail
========  ===================  =============  ================  =================  ==============

3 Why two paths stay narrow
===========================

On both east partitions the trunk reaches the antenna diode beside
``u_pipeN/clk`` through a Metal2 segment at x = 2785.92 um. The net
``net14620`` (``bist_done``, shared by the four partitions, with a diode
at each) runs along the spine on Metal2 and passes that diode 0.28 um
east of the segment. Widened about
its centre line, the segment would come within 0.18 um of that net, under
the layer's minimum spacing of 0.21 um, so the step leaves it and the
check keeps failing there on width and on spacing (0.28 um, 1.33 times
the minimum, already in T13). A fix needs a placement change, not this
step: the trunk's diode placed clear of the spine's Metal2 routing in
``antenna_top.tcl``, or no diode on a trunk that is about 30 um long.

On ``u_pipe2`` the two branches of the trunk also meet only through the
diode's Metal1 pin (about 1.3 um of a 0.25 um wide L-shaped pin). The
check does not judge Metal1, so it does not report this. The same
placement change would remove it.

4 DRC on a window
=================

The flow's GDS step (``do-gds``, klayout's ``def2stream.py``) wrote the
GDS of the result from a DEF of the copy, with R11's partition GDS merged
in. A 45 x 24 um window around both ends of ``u_pipe0``'s trunk (x 1970
to 2015 um, y 1628 to 1652 um) was clipped with klayout from it and from
T13's own GDS, and the kit's deck (``run_drc.py --no_density
--run_mode=flat``) ran on each.

=====================================  =========  ===============  ============
Window                                 Markers    Within 0.25 um   Inside
                                                  of the edge
=====================================  =========  ===============  ============
T13 as routed                          297        297              0
After the step                         297        297              0
After the step, Metal2 strip added     299        297              2 (M2.b, M2.e)
=====================================  =========  ===============  ============

Every marker of the first two lies on the clip edge, where cut shapes
break width, area and enclosure rules, and both lists are the same. The
third line is a bad input made to show that the window sees a fault: a
0.20 um Metal2 strip placed 0.15 um from the widened segment gives
``M2.b`` and ``M2.e`` there. In the result's GDS the four widened boxes
of ``u_pipe0`` are fully covered by Metal2 or Metal3, against 50 to 62%
in T13's.

5 Not run or still open
=======================

* The step was not run inside a full top flow. Its hook was read with
  ``make -n`` and the script ran through the same ORFS call on a copy.
* Timing, extraction, LVS and sign-off were not run on the result. The
  change adds metal to four clock nets only.
* Patches (``RECT`` in the wire) of the trunks are kept as routed. Two
  of them lie outside widened metal: a 0.20 x 0.57 um Metal2 patch at the
  Via1 and Via2 stack of ``u_pipe1``'s root gate, and one at ``u_pipe2``'s
  diode. The check reads wire paths only and does not see patches.
* The trunks of the partition's rebuild, with its 0.40 um ``clk`` pin,
  were not available. The step reads the rule and the pins from the
  database, so it applies unchanged.
* The partition's own route from ``clk`` to its root buffer narrows the
  same way (trial P3). This step is written for the top and was not
  applied there.
