=====================================================
Run R10 (trial): a fourth repair round on the partition
=====================================================

Run R9 missed setup at sign-off by 0.000343 ns on one endpoint,
``u_cache/slot_filled[15]`` to ``far_victim[1]``, where the third repair
round had read +0.002 ns. The round's useful-skew step takes only the
endpoints that it reads below zero, so an endpoint that it reads a few
picoseconds above zero is left to the extraction's spread.

R10 copied R9's routed folder to a trial folder and ran one more round of
the repair stage (five threads, CPUs 0 to 4) with a scratch copy of
``eco.tcl`` in which the useful-skew step also takes endpoints within
0.02 ns of setup. Its own lines::

    eco.tcl: routed, setup -0.000 ns, hold 0.080 ns
    eco.tcl: clock of 1 registers on clknet_leaf_25_clk_regs delayed
    eco.tcl: 1 clock nets given useful skew
    eco.tcl: 0 drivers isolated or made stronger
    eco.tcl: 2 nets to reroute
    eco.tcl: repaired, setup 0.041 ns, hold 0.094 ns

The round took about 13 minutes. ``signoff run --only slack,electrical``
on the trial database (a trial configuration whose files name the trial
folder) gave::

    slack       pass   setup +0.040639 ns at slow, u_raster/t_row[0][33] to u_raster/t[0][40]
                       hold  +0.094505 ns at fast, +0.23871 ns at slow
    electrical  pass   slew: 0 pins over (worst 0.5621 ns against 0.5952 at an SRAM's A_MEN)
                       capacitance: 0 pins over (worst 288 fF against 300)

The other checks were not run on the trial database.

Decision: the fourth round joins the flow (``ECO_ROUNDS_vsc_pipe = 1 2 3
4``, the 0.02 ns window from the fourth round on), and the rounds join
the stage's key. The next canonical partition run (R11) takes it from
R9's inputs.
