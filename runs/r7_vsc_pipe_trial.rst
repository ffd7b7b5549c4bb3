==========================================================
Run R7: vsc_pipe repair trials on R6's routed database
==========================================================

Run R7 is a trial on a copy of R6's build folder. It added two more
rounds of the routed-database repair with a changed repair script, then
the final stage, and ran ``signoff --only slack,electrical`` on the result
through a copy of ``signoff/vsc_pipe.toml`` whose files point at the trial
folder. Eight threads, pinned. The changed script is committed as
``flow/scripts/eco.tcl`` with this record, its skew and isolation step as
the flow's third round. The canonical flow has not run it from the first
round.

1 Why R6's repairs did not hold
===============================

A round resizes, buffers and swaps pins, reads its own result as met and
reroutes, and sign-off then reads the same endpoints missing again. Three
faults were found:

- A round that only resizes (round 4 below) still read itself as met
  (+0.197 ns) where sign-off read -0.134 ns. The likely cause, not
  confirmed in OpenROAD's code, is that resizing a cell invalidates the
  parasitics of its nets, which with no estimate in the session (EST-0027)
  are then timed without wire, as new nets are.
- The slew step ``isolate_drivers`` captured the violator report with
  ``with_output_to_variable`` inside a procedure. It captured nothing
  there, so the step read no violator in any round of R5, R6 or R7's round
  4, although the report printed just before it listed five. Outside a
  procedure the same capture worked.
- The far-victim search of ``u_cache`` is a long chain of logic (about 7.3
  ns from ``slot_filled`` to ``far_victim``), with nothing left to resize.

2 Round 4: resizing only
========================

::

    eco.tcl: routed, setup -0.269 ns, hold 0.101 ns   (worst is a scan enable that sign-off holds constant)
    repair_timing ... -skip_buffering -skip_gate_cloning -skip_buffer_removal
        final: 3 resized, 24 pin swaps, WNS +0.197 ns
    sign-off: setup -0.134 ns, the same 4 endpoints; slew the same 5 pins

The round moved sign-off's setup by 0.001 ns.

3 Round 5: useful skew and driver isolation
===========================================

A session on R7's database after round 4, with sign-off's parasitics and
effective constraints, gave the far-victim registers these slacks at slow::

    u_cache/far_victim[0..3]/D   capture  +0.012  -0.048  -0.043  -0.134
    u_cache/far_victim[0..3]/Q   launch   +4.595  +4.955  +4.926  +4.842

Round 5 therefore puts a delay cell (``sg13g2_dlygate4sd1_1``) in the clock
of each register that misses setup at a D pin and launches with at least
1.0 ns to spare, and isolates weak drivers from a report written to a file,
held to OpenSTA's own violation count. It buffers nothing else::

    eco.tcl: clock of 1 registers on clknet_leaf_22_clk_regs delayed   (and leaf nets 23, 24, 25)
    eco.tcl: 4 clock nets given useful skew
    eco.tcl: 5 drivers isolated or made stronger
    eco.tcl: 46 nets to reroute

Writing the step took three tries, each an OpenROAD fault worth knowing:
a second ``find_timing_paths`` frees the path ends of the first (a crash
in ``getProperty``), a procedure must be defined before the line that
calls it, and ``findInst`` does not take OpenSTA's escaped names
(``sta::sta_to_db_inst`` does).

4 Result
========

The round read itself at +0.014 ns, routed clean (antenna repair in one
more pass), and sign-off agreed::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        63 of 63 items passed
    PASS  routing      6 of 6 items passed
    figures: setup_slack_ns=0.013868 hold_slack_ns=0.10047

==============================  ===========  ===========  ===========
Figure (sign-off, slow)         R6           R7 round 4   R7 round 5
==============================  ===========  ===========  ===========
setup WNS (ns)                  -0.135       -0.134       +0.014
setup endpoints missing         4            4            0
slew pins over the limit        5            5            0
hold WNS, fast (ns)             +0.100       +0.100       +0.100
==============================  ===========  ===========  ===========

Only these four checks ran on R7. The whole sign-off run, and the canonical
flow with the new third round in place of R6's, have not been run: the
committed flow runs two repair rounds as before and then this round, which
is not the sequence that R7 took (R6's three rounds, then rounds 4 and 5).
