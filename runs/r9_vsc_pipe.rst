=====================================================
Run R9: vsc_pipe rebuilt, and its whole sign-off run
=====================================================

Run R9 rebuilt the partition from the committed files on a new machine,
with the same RTL (``3b997be``), flow (``17e97f0``) and thread count
(five, pinned) as run R8, whose build folder had been lost. Synthesis to
the clock tree took about 12 minutes, detailed route 59 minutes, and the
whole flow to GDS and views about two hours.

1 The flow repeats R8
=====================

Every reading of the repair stage equals R8's to the last digit::

    round 1: routed -0.434 ns   repaired +0.054 ns   (1,072 nets rerouted)
    round 2: routed -0.100 ns   repaired +0.104 ns   (1,597 nets rerouted)
    round 3: routed -0.112 ns   3 clock nets given useful skew,
             2 drivers isolated, 20 nets rerouted
                                repaired +0.002 ns, hold +0.086 ns

The final report (nominal RC) read setup WNS +0.20 ns and TNS 0.

2 Sign-off
==========

The whole ``signoff run signoff/vsc_pipe.toml --record`` took 43 minutes
on five threads, then the power and IR run at the BIST workload and the
power run over the idle window::

    PASS  26 checks, among them drc, lvs, antenna, routing, equiv, rtl,
          gatesim (22 of 22), mutants, coverage, crossings, power, ir
    FAIL  electrical   28 of 31 items passed
            fail pending/slew/func/slow_1p08V_125C: nothing fails under the
            pending row ...: remove the row        (and shift, bist)
    OPEN  slack        61 of 63 items passed
            fail setup/func/slow_1p08V_125C: -0.000343 ns (at least 0),
            u_cache/slot_filled[15]$_DFFE_PN0P_/Q to u_cache/far_victim[1]$_DFF_PN0_/D;
            1 of 14678 endpoints miss
    SIGNOFF FAIL vsc_pipe (not signed off): 26 passed; failed: electrical; open: slack

    BIST workload:  power 49.8 mW, IR drop 0.159%
    idle window:    power 0.015 mW

Slew is met in every mode: the third round's driver isolation, which never
acted before run R7, took the five pins of R6 inside the limit. The
electrical failures are the three pending rows for it, which have been
removed. Setup misses by 0.343 ps on one endpoint of the far-victim search,
which the third round read as met (+0.002 ns); its useful-skew step takes
only the endpoints that it reads below 0. Hold is +0.080 ns at fast.

3 Trial of a fourth round (R10)
===============================

A fourth round on a copy of this folder took the endpoints that it read
within 0.02 ns of setup into the useful-skew step (scratch copy of
``eco.tcl``; see ``r10_vsc_pipe_trial.rst``).
