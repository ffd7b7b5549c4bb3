=========================================================
Run R11: vsc_pipe with four repair rounds, and sign-off
=========================================================

Run R11 is the canonical partition of RTL ``3b997be`` with the flow of
commit ``76787da``: the fourth repair round on the routed database (trial
R10) and the clock-fanout split moved to a file of its own, shared with
the top. Five threads, pinned to CPUs 0 to 4, as R8 and R9. The stage keys
left synthesis to detailed route of R9 in place (their inputs' content had
not changed), and the repair stage ran again from R9's routed database
because its key, which now holds the rounds, changed.

1 The repair stage
==================

The first three rounds repeat R9 to the last digit, and the fourth repeats
trial R10::

    round 1: routed -0.434 ns   repaired +0.054 ns   (1,072 nets rerouted)
    round 2: routed -0.100 ns   repaired +0.104 ns   (1,597 nets rerouted)
    round 3: routed -0.112 ns   3 clock nets given useful skew, 20 nets rerouted,
                                repaired +0.002 ns
    round 4: routed -0.000 ns   1 clock net given useful skew, 2 nets rerouted,
                                repaired +0.041 ns, hold +0.094 ns

The stage took 14:48 to 16:03 including the final report, GDS and the
three timing views (one corner a session). The routed layout is pictured
in ``r11_vsc_pipe_route.png`` (the flow's final report, halved).

2 Sign-off
==========

``signoff run signoff/vsc_pipe.toml --record`` took 49 minutes on five
threads (16:03 to 16:52). Verdict ``SIGNOFF FAIL`` with 27 checks passed;
the only failed items were the two pending rows of R9's setup miss, under
which nothing failed any more (``nothing fails under the pending row ...:
remove the row``). The rows were removed and the whole run was started
again on the same database.

Figures of the run (all modes, slow, typical and fast):

=================================  ==============================================
setup, slow, maximum RC            +0.040639 ns (u_raster/t_row[0][33] to t[0][40])
hold, fast                         +0.094505 ns; slow +0.238712 ns
electrical                         28 of 28 items pass
clock latency, skew, slew          2.273 ns, 0.385 ns, 126.6 ps (typical)
power, benchmark render            39.32 mW (typical), 16.31 mW of it clock
IR drop                            0.158% (VSS), 0.151% (VDD) against 1%
utilisation                        58.36% (962,035 um2 of cells, 500,343 um2 of macros)
coverage                           99.27% of lines, 98.77% of branches
mutants                            26 of 30, 19 of 20
DRC, LVS, antenna, equiv, rtl      pass
=================================  ==============================================

3 Sign-off again
================

The same command, started again on the same database once the two rows
were removed, took 43 minutes (17:09 to 17:52) and ended::

    SIGNOFF PASS vsc_pipe: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The BIST-workload run of the Makefile's ``signoff-pipe`` on R11 gave
49.83 mW at typical, the partition's peak, and an IR drop of 0.159% (VDD)
and 0.154% (VSS) against 1%.
