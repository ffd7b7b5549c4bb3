=====================================================================
Runs R14 and T23: the core reset mend laid out
=====================================================================

The top's RTL changed for the core reset state and the BIST status codes
(commit ``c0f0a6e``), so both levels were built again with one ``make
signoff`` in the project's checkout from an empty build folder. The
partition's RTL and flow did not change. Run R14 is the partition's build
and T23 the top's. The top's repair stage now runs ``trunk_guard.tcl``
after each repair round and after trunk widening (commit ``c2e15b3``).
Threads and CPUs are those that ``flow/flow.mk`` pins: the partition at five
threads on CPUs 0 to 4, the top at twelve on CPUs 0 to 11, and the
partition's sign-off on CPUs 12 to 14 beside the top's flow. Other work
shared CPUs 5 to 14 during the run, so the times below are longer than
those of release 1.0.

1 Timeline
==========

The stages ran as below (UTC, 26 December 2026, from the stage logs).

=============================================  ==========  ==========  ===========
Step                                           Start       End         Time
=============================================  ==========  ==========  ===========
Partition, synthesis to placement              14:05:19    14:13:05    8 min
Partition, tree                                14:13:05    14:15:12    2 min
Partition, global route                        14:15:12    14:25:14    10 min
Partition, detailed route                      14:25:14    15:36:28    71 min
Partition, four repair rounds                  15:36:32    16:43:59    67 min
Partition, final stage and views               16:43:59    16:49:39    6 min
Top, synthesis to placement                    16:50:00    17:17:12    27 min
Top, tree                                      17:17:12    17:33:34    16 min
Top, global route                              17:33:34    17:52:52    19 min
Top, detailed route                            17:52:52    18:59:34    67 min
Top, first repair round (stopped)              18:59:34    19:01:58    2 min
=============================================  ==========  ==========  ===========

2 Partition, run R14
====================

R14 repeats R12c and R13 exactly. The databases after global placement,
the tree and detailed routing carry the hashes of R12's and R13's stage
logs (``bd8e6738``, ``ce1117bd`` and ``25bc0529``), and the four repair
rounds read the same figures (routed -0.478, -0.149, -0.201 and +0.019 ns,
repaired +0.058, +0.191, +0.002 and +0.032 ns; 1,219, 249, 23 and 8 nets
rerouted).

Its whole sign-off (``signoff run --record`` on CPUs 12 to 14 beside the
top's flow, 16:50 to 19:27) ended::

    SIGNOFF PASS vsc_pipe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``lock`` passed, since the run was made in the project's checkout. Setup is
+0.038 ns at slow, hold +0.049 ns at fast, render power 40.1 mW with IR
drop 0.131%, as in R12c and R13. The mutants were caught at 93.3% of
those drawn over all modules (28 of 30) and 95.0% in control logic (19 of
20); R13's record gives 27 and 19. The partition's BIST and idle-window
runs followed it.

3 Top, run T23
==============

The top's netlist gains the two synchronizers of the core reset state,
the TAP's record of a taken start, the status handshake's armed flag and
the status word's start-in-progress bit. Synthesis, placement and the
tree therefore differ from T22's, whose placement was that of T19 and
T20. The flow's own readings, with T19's beside them where the record
gives them:

=================================  ==================  ==================
Reading (flow's estimate)          T19                 T23
=================================  ==================  ==================
Tree, before its repair            WNS -5.475 ns       WNS -5.47 ns
Global route, as reported          WNS -0.362 ns,      WNS -0.83 ns,
                                   TNS -3.58 ns        TNS -20.22 ns
=================================  ==================  ==================

T23's worst path after global route runs in ``u_setup`` into
``held_x0[2]``, whose clock passes eight delay buffers of the tree's
balancing; the recovery paths from the core reset into ``u_fetch`` meet
with 0.64 ns. Detailed routing took three passes, the second and third
after antenna repair (19 nets), and ended with no violation.

The first repair round read the routed database at setup -0.469 ns and
hold -0.034 ns (T22: -0.001 ns and -0.024 ns), isolated two drivers, and
stopped in the resizer's timing repair::

    [WARNING RSZ-0075] makeBufferedNet failed for driver u_setup/wire10489/X
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_setup/_48932_/Y' and net 'u_setup/_13912_' at grid (2660400, 154800): found route to 1 pins, expected 3
    Error: eco.tcl, 210 RSZ-0074

The round had begun the incremental global route and was rebuffering the
failing ``u_setup`` paths from their global routes; 21 RSZ-0075 warnings on
``u_setup`` drivers came before the error. T22's rounds met neither. The
stage stopped there (``make signoff`` reported it), so T23 has no repaired
database, no final stage and no sign-off. Why the global route of
``u_setup/_13912_`` reaches one of its three pins is not traced.

The trunk guard could not act in the stopped round. Run by hand on T23's
detailed routing (``5_3_fillcell.odb`` copied as ``5_route.odb`` into a
scratch work folder, ``make run RUN_SCRIPT=flow/scripts/trunk_guard.tcl``
with ``GUARD_REPAIR=0``) it found all four trunks joined and exited 0. On a
copy whose ``u_pipe3`` trunk was reduced to its first path it reported::

    trunk_guard.tcl: u_pipe3 trunk net u_clkrst.g_gate\[3\].u_gate.gated_clk is open, not joined to u_pipe3/clk
    Error: trunk_guard.tcl, 184 trunk_guard.tcl: after test_cut 1 trunk nets are open

and the make call exited 2.

The floorplan and scan check on T23's placement passes with the top's
chain limit of 1,400 (longest chain 1,336 registers; 62 on pclk, 94 on
tck), and failed with the earlier limit of 1,335.

4 Not run
=========

The top's repair rounds, trunk widening, final stage, GDS and every
sign-off run of T23 were not run, nor the own scripts and the netlist
simulations on T23, nor the views. The partition's BIST and idle-window
sign-off runs of R14 were in progress at the last commit. A next run
starts from T23's detailed routing, whose stage key is unchanged, once the
repair round's failure has a fix.
