=====================================================
Run R6: vsc_pipe rebuilt, with a third repair round
=====================================================

Run R6 rebuilt the partition from synthesis on a new machine, from the
committed files alone, with the RTL of R4 and R5 and eight threads pinned
(R5 had four). It adds a third round to the repair stage on the routed
database. The flow is that of commit 36f7999.

1 Rebuild
=========

Every stage up to the repair gave R5's figures again, so the flow repeats
across machines and thread counts here::

    tree, after repair:     worst slack max -0.024 / min 0.050 / tns max -0.054
    global route:           no overflow, setup -0.415 ns after repair (7 endpoints)
    detailed route:         3,538,031 um, 373,245 vias, 0 violations
    repair round 1:         routed -0.434 ns, 1,018 nets rerouted, own reading +0.054 ns
    repair round 2:         routed -0.118 ns, 1,615 nets rerouted, own reading +0.111 ns

2 Placement estimates in the repair stage
=========================================

The repair stage times the nets that it changes without any wire
(EST-0027), so its own reading after a round is optimistic. The first
attempt of R6 estimated every net from placement before reading the SPEF,
so that a changed net would keep an estimate. OpenROAD refused that
mixture at the first repair command::

    [ERROR EST-0104] inconsistent parasitics state

The estimate was removed, and a third round was added that re-extracts
the second round's rerouted nets.

3 Third round
=============

::

    eco.tcl: routed, setup -0.110 ns, hold 0.096 ns
    eco.tcl: 0 drivers isolated or made stronger
    eco.tcl: 112 nets to reroute
    eco.tcl: repaired, setup 0.090 ns, hold 0.101 ns

The round starts where sign-off left R5 (-0.110 ns on the far-victim
search of ``u_cache``), so the second round's changes on those paths did
nothing once routed. The third round repeats the pattern: it buffers the
path, reads +0.090 ns on wireless new nets, and the rerouted result is
judged only by sign-off's own extraction below.

The slew report at the start of each round lists ``u_cache/_10244_/Y``
(2.63 ns against 2.51 ns), yet the step that should isolate such drivers
reported none in rounds 2 and 3. The step runs after ``repair_design``,
and reads the slew report again by then, when the repair's own changes,
timed on wireless nets, have made the violation vanish from the stage's
view. A session on the final database showed that the report capture
itself works (``with_output_to_variable`` returned OpenSTA's text). The
isolation must run first, on the extracted view; that change has not been
run yet and is listed with the open items.

4 Final report
==============

The flow's final report (the kit's nominal extraction rules, both corners
loaded) gives setup +0.06 ns, TNS 0, and 58% utilization (1,462,340 um2).
These are flow figures, not sign-off figures.

5 Not checked here
==================

The sign-off figures of R6 are in ``signoff_vsc_pipe_r6.rst``.
