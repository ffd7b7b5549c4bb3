=====================================
Sign-off of vsc_pipe, run R6
=====================================

The whole ``signoff run signoff/vsc_pipe.toml`` ran on the final database
of run R6 (flow of commit 36f7999, testbench of commit 0906bcd), eight
threads, every mode at slow, typical and fast, with ``--record``. It took
64 minutes::

    PASS  drc, lvs, antenna, routing, placement, grid, macros, parasitics, corners
    PASS  bench, coverage, mutants, rtl, equiv, structure, crossings, size, design, lock
    PASS  power (39.3 mW at the render), ir, clocks, sdc, constrained, exceptions
    OPEN  electrical   25 of 28 items passed
            fail slew/func/slow_1p08V_125C: 5 pins over; worst u_cache/_10247_/B1 2.634 ns (at most 2.507)
    OPEN  slack        61 of 63 items passed
            fail setup/func/slow_1p08V_125C: -0.13452 ns, u_cache/slot_filled[15]/Q to u_cache/far_victim[3]/D; 4 of 14678 endpoints miss
    FAIL  gatesim      0 of 22 items passed
            fail synth/test=brick_only: fails from seed3, ones: vsc_walk.sv:314: Assertion failed in vsc_tb.dut.u_walk.pick_settled
    SIGNOFF FAIL vsc_pipe (not signed off): 25 passed; failed: gatesim; open: slack, electrical

1 Slack and slew
================

The third repair round made setup worse, from -0.110 ns (R5, two rounds)
to -0.135 ns on the same 4 endpoints, and left the same 5 slew pins. Hold
is met at every corner (+0.100 ns at fast in func). Both stay in
``signoff/pending`` with the R6 figures. The repair stage reads its own
changes as met because it times the nets that it adds or changes without
wire; see ``r6_vsc_pipe.rst``.

2 Gate-level simulation
=======================

Every gate-level item failed at 4 ns from seed 3 and from all ones, on
assertions that the top's walker gained with the RTL of commit fef0bdb
(the partition's gatesim simulates the top as RTL around the partition's
netlist). The testbench drove every reset low from time 0, so no
asynchronous reset saw an edge. The core reset synchronizer then kept its
random start value until the first clock edge, and at that edge the walker
evaluated its assertions on random state. An RTL build of the bench with
``+verilator+rand+reset+2 +verilator+seed+3`` failed the same way at 4 ns.
The testbench now starts the resets released and drops them at power-on
(commit 9e8ce35). That build then passed ``brick_only`` from seeds 1 to 3,
and ``brick_only``, ``resets`` and ``workload`` from all ones. The gatesim
check was then run again alone on the same R6 database
(``--only gatesim``, eight threads, 11 minutes) and passed all 22 items on
the synthesized and the final netlist, from three random starts and all
ones::

    FAIL  gatesim      22 of 23 items passed, 647 s
            fail pending/*: nothing fails under the pending row vsc_pipe:gatesim: remove the row

The one failing item was the pending row itself, which has been removed.

3 Not run
=========

The power and IR runs at the BIST workload and over the idle window were
not repeated on R6. R5's figures (BIST 49.8 mW, IR 0.159%, idle 0.015 mW)
come from a run whose flow figures matched R6's through the second repair
round; R6's third round rerouted 112 nets more.
