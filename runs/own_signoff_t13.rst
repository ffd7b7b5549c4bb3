==============================================================
Own sign-off scripts on runs T13 (top) and R11 (partition)
==============================================================

``make signoff-own`` and ``make signoff-sim`` ran, as for T11
(``own_signoff_t11.rst``), on copies of the final databases and whole
sign-off outputs of runs T13 and R11 (the render, BIST and idle runs of
both levels), pinned to CPUs 0 to 4 while the top's sign-off ran again on
the others (20:23 to 21:33; the antenna deck took 40 minutes of it).

Own checks
==========

==============  ======  =====================================================================
step            result  figures (T11 with R9 in brackets)
==============  ======  =====================================================================
flat_timing     fail    func and bist setup -1.925 ns at slow, TNS -362.2 ns (-3.258 ns);
                        +2.594 ns at fast; shift setup +8.486 ns; hold -0.092 ns at slow
                        (-0.332), -0.107 ns at fast (-0.236), every mode; core-domain skew
                        0.734 ns at slow against 0.70 (1.000), 0.340 ns at fast (0.504)
utilization     fail    partition 58.4% against 50 to 56%; channels 37.80 um against 40 (pass)
idle_power      fail    20.4% against 15% (21.5%): the top's standard cells 36.6 mW idle of
                        53.1 mW at the benchmark; each partition 0.014 mW idle of 31.7 mW
current_density pass    worst 24.0% of the technology LEF's DC limit (partition, Metal1, at the
                        benchmark, 1.25 x peak); the top's worst 5.4% (Via3 and Via4, BIST)
supply_maps     pass    8 maps; the top's largest drop 5.74 mV at 1.25 x the benchmark's power,
                        5.62 mV at the BIST run
clock_trunks    fail    each trunk has 2 to 4 minimum-width segments, and some spacings under
                        2 x minimum, in the last micrometres at the partition's clock pin
antenna_strict  fail    100 markers of Ant.b (Metal2 to TopMetal2) at 18 places, pairs of shapes
                        on about nine gates: seven in the spine, two inside the west partitions
                        at (1739, 1200) and (1921, 220), found in T11's GDS too
==============  ======  =====================================================================

Netlist and four-state simulations
==================================

::

    sim-scan-pipe     PASS  4 chains of 1756 registers flushed  (47 s)
    sim-scan-top      PASS  27 chains of 60/90/1250/1251/1756 registers flushed  (248 s)
    sim-bist          PASS  APB and TAP runs pass, a stuck bit in macro 6 is reported  (281 s)
    sim-reset-x       PASS  no control output of the RTL or the netlists is X or Z after minimum resets  (41 s)
    sim-blend         PASS  read to write-back at most 3 clocks against 5, 4 pipes  (182 s)

The top's BIST-workload run of T13 drew 194.4 mW against 210.4 mW at the
render, so the render is the top's peak; IR drop 0.346% at the BIST run.
