==============================================================
Own sign-off scripts on runs T11 (top) and R9 (partition)
==============================================================

``make signoff-own`` and ``make signoff-sim`` ran on copies of the final
databases and whole sign-off outputs of runs T11 and R9 (the top and
partition layouts of those runs), pinned to CPUs 5 to 9 and 10 to 14::

    make signoff-own SIGNOFF_OUT=build/signoff-t11 SIGNOFF_OWN_OUT=build/signoff-own-t11 \
        SIGNOFF_PIPE_ODB=... SIGNOFF_TOP_ODB=... SIGNOFF_TOP_GDS=...
    make signoff-sim SIM_BUILD=build/signoff-sim-t11 SIM_PIPE_NETLIST=... SIM_TOP_NETLIST=...

The whole set took about an hour, 41 minutes of it the stricter antenna
deck over the top's GDS. Summary: ``SIGNOFF-OWN FAIL at flat_timing
utilization idle_power clock_trunks antenna_strict``; current density and
the supply maps pass; the netlist simulations pass once two faults of the
scripts and the RTL (below) were mended.

Own checks
==========

==============  ======  =====================================================================
step            result  figures
==============  ======  =====================================================================
flat_timing     fail    all levels' final netlists and SPEF, one corner a session, every mode:
                        func and bist setup -3.258 ns at slow (TNS -2,945 ns), +2.272 ns at fast;
                        shift setup +8.159 ns; hold -0.332 ns at slow, -0.236 ns at fast in
                        every mode; core-domain skew 1.000 ns at slow against 0.70, 0.504 ns at fast
utilization     fail    partition 58.4% (56,551 cells, 962,020 um2 with 500,343 um2 of macros,
                        core 2,505,679 um2) against 50 to 56%; channels 37.80 um against 40 (pass)
idle_power      fail    21.5% against 15%: the top's standard cells 39.2 mW idle of 55.6 mW at the
                        benchmark; each partition 0.014 mW idle of 31.7 mW
current_density pass    worst 24.0% of the technology LEF's DC limit (partition, Metal1 VDD at the
                        benchmark, 1.25 x peak); the top's worst 5.9% (Via3 and Via4 VSS, BIST)
supply_maps     pass    IR and current-density maps of both levels at both workloads; the top's
                        largest drop 5.8 mV at 1.25 x the benchmark's power
clock_trunks    fail    each trunk has 3 or 4 minimum-width segments, and the second one a minimum
                        spacing, in the last micrometres at the partition's minimum-width clock pin
antenna_strict  fail    84 markers of Ant.b (Metal3 to TopMetal2) at 18 places (pairs of shapes,
                        about nine gates; seven in the spine, two inside the west partitions)
==============  ======  =====================================================================

The top's idle power, from the idle run's instance powers: 4,018 clock
buffers draw 16.2 mW, 20,590 register clock pins 9.4 mW, and the 423
``sg13g2_buf_16`` that the tree builder chained to meet the partitions'
internal latency 9.1 mW. The top's units have no clock gating at idle
beyond their register enables.

The maps ``own_t11_vsc_top_bench_ir.png`` and
``own_t11_vsc_pipe_bist_ir.png`` (reduced copies) show the top's drop at
the benchmark and the partition's at the BIST run.

Netlist and four-state simulations
==================================

::

    sim-scan-pipe     PASS  4 chains of 1756 registers flushed  (59 s)
    sim-scan-top      PASS  27 chains of 60/90/1250/1251/1756 registers flushed  (284 s)
    sim-bist          PASS  APB and TAP runs pass, a stuck bit in macro 6 is reported  (323 s)
    sim-reset-x       PASS  no control output of the RTL or the netlists is X or Z after minimum resets  (53 s)
    sim-blend         PASS  read to write-back at most 3 clocks against 5, 4 pipes  (212 s)

Two faults were found and mended on the way, each by a commit of its own:

- ``sim-scan-top`` first failed with 6,404 registers on no chain: its
  script traced 20 chains, while the top has had 27 since its chains were
  split by clock domain. The tracer now holds its count to the netlist's
  ``scan_in`` and ``scan_out`` widths, and fails on a mismatch (seen with
  20).
- ``sim-reset-x`` first failed because Icarus could not build the RTL:
  the setup engine's unpacked parameter arrays (and, after the packing of
  its register arrays, its packed parameter arrays and nested variable
  selects) are beyond Icarus. The engine now uses plain vectors and
  single-level selects there; the bench passes unchanged and the reset
  check passes on T11's netlists with the new RTL.

The reset and blend checks ran on the RTL of commit 68dda10 with the
netlists of T11 and R9; the netlists themselves predate that RTL change,
which renames registers and changes no function (the bench's 12,097 clocks
are unchanged).
