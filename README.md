# Riverton-VSC

Riverton-VSC is the slice compositor of a 3D ultrasound renderer. It
composites view-aligned slices of a bricked 8-bit volume into 16 x 16 pixel
RGBA8 tiles: the top level (`vsc_top`) takes slice commands, walks each tile's
bricks front to back, sets up the slice polygons and fetches bricks over a
128-bit AXI4 read master, and four copies of one hardened partition
(`vsc_pipe`, `u_pipe0` to `u_pipe3`) rasterize, filter trilinearly from a
16-brick cache, classify and blend front to back. Finished tiles leave on a
64-bit AXI4-Stream. APB3 registers, a JTAG TAP and a March C- memory BIST over
all 16 SRAM macros complete it. The target is IHP SG13G2 at 117.5 MHz
(8.51 ns).

<img src="runs/r12c_vsc_pipe_route.png" width="360" alt="vsc_pipe routed, run R12c">
<img src="runs/t20_vsc_top_route.png" width="420" alt="vsc_top routed, run T20">

*Left, the routed partition (run R12c): cache banks on the north and south
edges, transfer table and tile SRAM at the port end (east), logic between
them. Right, the routed top (run T20): the four partitions as blocks, the
top's logic in the spine between them.*

**Status: closure in progress; release 1.0 is not yet made. The partition
passes every check of `signoff run` (run R12c). The top, run T20 on the
current RTL, passes 27 checks of its whole sign-off, among them slack
(setup +0.072 ns at slow, hold +0.015 ns at fast), clocks (port registers
within 0.355 ns of the mean, clock slew 121.2 ps at typical), DRC and LVS.
It is not signed off: one driver is over its capacitance limit (344.2 fF
against 300 fF), because the routed-database repair stopped after its first
round, and the throughput goal stays open (1.232 against 1.6 samples per
clock). Of the own checks, flat timing (core-domain skew 1.282 ns at slow
against 0.7, and one scan-input hold path at -0.006 ns), one trunk segment
at `u_pipe3` and the stricter antenna deck still fail.**

Since the first full pass the RTL of both levels has changed for
throughput and idle power, and the flows for the misses of that pass:

- Merged fills: the partition's fill port carries a slot and a beat index,
  and the AXI4 master merges requests of several pipes for one brick into
  one burst. The benchmark measures 1.232 samples per clock (11,628
  clocks; 1.184 before), against 1.6. The cycle model matches the
  testbench to the clock and bounds any schedule of the three planned
  levers at 1.568 (`runs/throughput.rst`).
- Root clock gates for the top's walker, setup engine, AXI4 master, tile
  drain and each pipe's link registers, so that the top's tree stops at
  idle.
- The partition (run R12c, `runs/r12_vsc_pipe.rst`): six scan chains, a
  clock pin twice the minimum width with twice the spacing kept clear,
  diodes in front of the SRAM inputs up to the fanout limit, one definition
  of utilization, and repair rounds on the routed database whose new
  buffers are no weaker than `sg13g2_buf_4` and whose later rounds keep
  the first round's hold margin. Setup +0.038 ns at slow, hold +0.049 ns
  at fast, at sign-off.
- The top's flow: wire values fitted to sign-off's extraction, a setup
  margin for the rest, rebuffer chains removed after the tree, leaf clock
  buffers moved to their registers, repair rounds on the routed top that
  touch only failing paths, trunk widening and diodes at every partition
  pin. Run T17 took all of it from synthesis; its global route read
  -3.54 ns on the clock-gate enables of `u_cmd`, and its detailed routing
  held near 255 violations (`runs/t17_vsc_top.rst`).
- Run T19 (`runs/t19_vsc_top.rst`) fixed T17's causes, found in tree
  trials from T17's placement: `u_fetch` registers `fetch_idle` at the
  source (287 of the 300 worst paths after the tree ran from its request
  flags through `pipes_quiet` into `u_cmd`'s gate enables); the tree puts
  a buffer every 300 um in place of every 100 um and uses `sg13g2_buf_8`
  (registers 0.6 ns earlier, half the buffer area); the tree builder's
  own double-spaced rule is off (T17's last Metal2 violations sat on those
  nets); the nets behind `test_mode` get one repair with its case analysis
  lifted; and the top takes the partition's four repair rounds. Global
  route read -0.362 ns (T17 -3.54), detailed routing was clean in 20
  minutes (T17 did not finish in 3.5 hours), and sign-off reads setup
  +0.206 ns at slow and hold +0.011 ns at fast.
- Run T20 (`runs/t20_vsc_top.rst`) fixed T19's two clock misses after the
  tree: registers far from their tree driver get a buffer beside them, and
  each clock gate's input is moved, by a chain of buffers in front or to a
  net higher up its branch, until the registers behind it reach the mean
  arrival (`flow/scripts/clock_balance_top.tcl`). Port registers sit
  within 0.355 ns of the mean at slow (T19 0.602) and the clock slew is
  121.2 ps at typical (T19 368.9 on 22 pins). Its second repair round
  stopped in an incremental global route (GRT-0116), so T20 took one round
  and left one driver over its capacitance limit.
- The own flat timing read the kit's standard-cell Liberty (revision
  0.1.4, with input capacitance ranges) where the flow and the sign-off
  read the platform's (0.1.3). With the platform's, as now, the partition's
  `u_cache/have_far` reads +0.038 ns as in its sign-off, not -0.374 ns; by
  the kit's later revision that path misses by 0.374 ns at slow, which
  stays a listed weakness of the whole flow.

The partition's figures below come from run R12c, built with the flow of
commit `3cb3f01` and signed off at commit `494156c`; the top's come from
run T20 (RTL of commit `8328a23`, flow of commit `3032444`, sign-off run
at commit `bc7d7fe`), where not marked as T19 or T13. Each figure names
its run.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, OCV | 8.51 ns | pipe: setup +0.038 ns at slow with maximum RC, hold +0.049 ns at fast (sign-off) | run R12c |
| | | top: setup +0.072 ns at slow with maximum RC, hold +0.015 ns at fast (sign-off; T19 +0.206 ns and +0.011 ns; T13 -1.803 ns and -0.043 ns) | run T20 |
| | | top and pipes flat (own script, the flow's Liberty): setup +0.038 ns at slow, hold -0.006 ns at slow on one scan input of `u_setup` (`scan_in[25]`, timed from the flat mean arrival, which the partitions pull earlier), +0.031 ns at fast; with the kit's later Liberty the partition's `u_cache/have_far` reads -0.374 ns | T20 with R12c |
| Placed WNS before routing | at least -0.43 ns | pipe met (R3 on); top -0.02 ns (T19 and T20, the same placement; -0.066 ns in T13) | runs R12c, T13, T19, T20 |
| Core-domain skew across levels | at most 0.7 ns | 1.282 ns at slow (from `u_pipe2`'s registers at 3.511 ns to `u_walk/sum_wait` at 4.792 ns), 0.463 ns at fast (own flat timing; T19 1.098 ns, T13 0.734 ns) | T20 with R12c |
| Throughput, benchmark | at least 1.6 samples per clock | 1.232 measured with merged fills (11,628 clocks; 1.184 before); the cycle model gives 12,097 clocks before merged fills, as the testbench does, and bounds the planned levers at 1.568 | `+test=workload` on commit 5719b85, runs/throughput.rst |
| Partition utilization | 53% (cells and macros over the core at placement) | 53.2% placed in P3 and R12; 57.9% routed beside it (R12c sign-off) | runs P3, R12c |
| Cells, partition | 17,000 planned, 34,000 locked | 42,037 at synthesis (39,029 logic cells, 7,267 registers) | run R12c |
| Cells, top | 50,000 corrected estimate, 100,000 locked | 52,829 logic cells, 12,197 registers (sign-off's count of the final netlist; 62,952 synthesis cells) | runs T19, T20 |
| Scan chains | no pipe chain longer than the top's longest | pipe: six chains of 1,167 or 1,168, flushed on R12c's final netlist; top: nine core chains of 1,334 or 1,335 stitched in T19, 60 (pclk) and 90 (tck) | own scan simulation, R12c; T19 placement log |
| Coverage | 90% of lines and branches | pipe 99.27% / 98.76% (R12c); top 99.59% / 99.38% (T19) | sign-off runs |
| Mutants | 26 of 30, 14 of 20 | pipe 27 / 19 (R12c); top 26 / 19 on the current RTL | sign-off runs; `tb/mutants.rst` |
| Channels between partitions | at most 40 um | 37.8 um | own script, T20 |
| Blend loop | at most 5 clocks | 3 clocks on the final netlists, 4 pipes; RTL assertion in every bench run | own netlist monitor, T19 with R12c |
| Power, peak | larger of render and BIST | pipe: render 40.1 mW, BIST 49.3 mW, idle 0.015 mW (R12c); top: render 204.9 mW, BIST 169.3 mW and idle 165.3 mW, each with the four pipes counted at their render figure (T20) | sign-off runs |
| IR drop | at most 1.0% pipe, 0.6% top | pipe 0.131% render, 0.125% BIST (R12c); top 0.388% render, 0.316% BIST (T20) | sign-off runs |
| Idle power | at most 15% of the benchmark's standard-cell power | 2.9% (5.03 mW idle of 171.39 mW; T19 3.1%; 20.4% in T13, before the root gates) | own script, T20 with R12c |
| Current density | at most 50% of the DC limit at 1.25 x peak | 23.7% worst (top Metal1, BIST), partition 17.2% | own script, T20 with R12c |
| Clock trunks | double width and spacing | three trunks met from root gate to pin; `u_pipe3`'s has 1.9 um of Metal3 at minimum width at its pin, where the widening step would not come closer to the partition's outline (T19 met on all four) | own script, T20 |
| Clock skew at the top's port registers | at most 0.5 ns (3% or 500 ps with macros) | 0.355 ns at slow, none over; clock slew at typical 121.2 ps against 150 (T19: 0.602 ns, 138 of 362 over; 368.9 ps on 22 pins) | run T20 |
| Sign-off | SIGNOFF PASS | pipe: SIGNOFF PASS, 29 checks (R12c); top: SIGNOFF FAIL, 27 checks pass; electrical fails on one pin (344.2 fF against 300 fF), clocks failed only on its two pending rows, since removed, goals open (T20) | sign-off runs |
| DRC, LVS | clean | pipe clean (R12c); top clean (T20) | sign-off runs |

## What is closed and what is open

Closed:

- Specification, interface, integration notes and the design review
  (`doc/`), with the review of the merged fills and root gates (section 7)
  and of the plan's revision (section 8), and the protocol models of the
  brick cache, extended for merged fills, and of the blend pipeline
  (`model/murphi/`, `make model`).
- The bit-exact reference model, the cycle model rebuilt from the RTL
  (12,097 clocks, as the testbench), and the generated cases (`model/`,
  `tests/cases/`).
- The RTL of both levels with merged fills and the top's root clock gates,
  and the self-checking testbench: twelve runs, among them the merged-fill,
  BIST-refusal, long-tile-list, wake-up and reset-release tests, all pass,
  with coverage and mutants at both levels (top: 26 of 30 and 19 of 20 on
  the current RTL, `tb/mutants.rst`).
- Constraints for the modes `func`, `shift` and `bist`, the flow from
  synthesis to GDS with stage keys, repair rounds on the routed database
  at sign-off's RC corners, and hand-off views with a read-back check
  (`make views`, `make views-check`; the check ran on the views of the
  first full pass, section 5.3 of the integration notes).
- The partition on the current RTL (run R12c): every check of its whole
  `signoff run` passes (`SIGNOFF PASS vsc_pipe: 29 passed`), with the BIST and idle-window
  power runs.

Open (every measured miss stands in `signoff/pending` with its figure):

- The top is not signed off. Run T20's whole sign-off
  (`runs/t20_vsc_top.rst`) passes 27 checks, among them slack (setup
  +0.072 ns, hold +0.015 ns), clocks, routing, DRC, LVS, equivalence,
  gate-level simulation, power and IR. `electrical` fails on one pin,
  `fanout15668/X` at 344.2 fF against 300 fF at slow: the routed-database
  repair isolates such a driver in its second round, which stopped in T20
  because its incremental global route of 77 nets ended congested
  (GRT-0116) on a database that detailed routing had left clean. `clocks`
  failed only because its two pending rows had nothing under them; they
  are removed.
- Flat core-domain skew 1.282 ns at slow against 0.7 (T19 1.098): the
  partitions' registers sit earlier than the top's (`u_pipe2` earliest at
  3.511 ns), and a few top registers far from their branch arrive late
  (`u_walk/sum_wait` at 4.792 ns). Trials from the same placement that also
  move the partitions' root gates and clock the late registers from higher
  up their branch put the top within 4.23 to 4.75 ns and the partition pins
  within 0.01 ns of each other in the placement estimate, about 0.57 ns of
  flat skew when scaled to extraction (an estimate, not a routed run;
  `runs/t20_vsc_top.rst` section 6). They are in the flow from commit
  `9dda009` for the next build of both levels, together with the repair
  rounds' global route allowed to end congested and the top's four rounds,
  which change the partition's repair key as well; T20 and R12c were built
  before them. Trial T21 took the top with them from T20's placement
  through four repair rounds (all clean, setup +0.026 ns and hold
  +0.019 ns by the flow's extraction, no narrow trunk path); the own flat
  script on its extraction read 0.779 ns of skew and hold +0.067 ns. It
  was neither finished nor signed off (`runs/t20_vsc_top.rst` section 9).
- Flat hold -0.006 ns at slow on `u_setup/offset_product[0][138]`'s scan
  input, from the port `scan_in[25]`, whose budget counts from the flat
  mean arrival that the partitions pull earlier; the top's own sign-off
  reads +0.047 ns at slow.
- `u_pipe3`'s clock trunk has 1.9 um of Metal3 at minimum width at its pin,
  where `trunk_widen.tcl` would not come closer to the partition's outline;
  the partition keeps its pin's surroundings clear, so the step may treat
  the outline there as free.
- Throughput 1.232 against 1.6 after three attempts; the model's bound of
  the planned levers is 1.568, set by the fill writes' bank clocks.
- The stricter antenna deck (own check) marks gates of two causes on T19
  (`runs/antenna_top_t19.rst`): five gates whose long lower-metal wire
  reaches its driver one layer up and which the router's 10% margin never
  covered, since the kit gives each metal only a cumulative limit, and one
  SRAM input whose diodes sit 47 um off. A repair below the cumulative
  limit, tried on copies of T19's and R12c's databases, left no net over
  180; it changes both levels' backends and waits on branch
  `wt-antmargin`.
- Release 1.0: `make signoff` from a clean checkout with an empty build
  folder has not been run. Both levels from their sources take about seven
  hours on this machine (the partition about 2 h 50 min at its pinned five
  threads, the top about 2 h 40 min, its sign-off runs and the own checks
  about 1 h 20 min), and the partition's sign-off runs beside the top's
  flow.
- The partition's per-slot beat assertion of the design review's finding
  R12 is written and tested (branch `wt-rtl3`: the bench passes with it
  and fails on a copy that swaps two beat labels), but not merged, since
  it changes the partition's synthesis inputs: a synthesis with it gives
  a netlist with other internal names, so the partition would be built
  again. It joins the next partition build.
- CI: `.ci/run` from a fresh clone of commit `3861e7c` with an empty
  HOME, pinned to five CPUs, took 11.9 minutes (716 s) and ended rc 0
  (12.6 minutes at commit `bc7d7fe` beside the sign-off runs; 44 minutes at
  commit `f0930b2`, before CI ran the benches alone). Coverage and the
  mutants run in each level's whole sign-off and in `make function`. Later
  commits change only `runs/` and this file.

## Sign-off runs

The partition's whole `signoff run --record` on run R12c
(`runs/r12_vsc_pipe.rst`) ended `SIGNOFF PASS vsc_pipe: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record` (10:40, 63 minutes on five threads). A first whole run on the
same database passed every check but `record`, whose figures were still
those of R11 (1.184 samples per clock, 3.56 m of wire), so the figures were
recorded again. The top's last whole run is that of T20's final database
(`signoff run signoff/vsc_top.toml --record`, 23:20 to 00:01 on ten
CPUs, at commit `bc7d7fe`; `runs/t20_vsc_top.rst`), with its BIST and
idle-window power runs beside it.

| Check | Partition (R12c) | Top (T20) |
|---|---|---|
| lock, design, placement, routing, parasitics, corners, grid, antenna, drc | pass | pass |
| bench, coverage, mutants, gatesim, equiv | pass | pass |
| structure, crossings, rtl, macros, lvs, size, levels | pass | pass |
| slack | pass (setup +0.038 ns, hold +0.049 ns) | pass (setup +0.072 ns at slow, hold +0.015 ns at fast) |
| clocks | pass (latency 2.02 ns at slow, slew 56.9 ps) | failed only on its two pending rows, since removed: port registers within 0.355 ns of the mean at slow, clock slew 121.2 ps at typical (latency 4.09 ns at slow) |
| electrical | pass | fail: `fanout15668/X` 344.2 fF against 300 fF at slow |
| power, ir | render 40.1 mW, IR 0.131%; BIST 49.3 mW, IR 0.125%; idle 0.015 mW | render 204.9 mW with the pipes, IR 0.388%; BIST 169.3 mW, IR 0.316%; idle 165.3 mW |
| goals | pass | open: 1.232 samples per clock |

The own scripts ran on T20's final database with R12c's (each was seen to
fail on a bad input, doc/integration.rst sections 8 and 9), step by step
after the sign-off runs, not as one `make signoff-own`:

| Own check | T20 with R12c |
|---|---|
| netlist simulations (`sim-scan-top`, `sim-scan-pipe`, `sim-bist`, `sim-reset-x`, `sim-blend`) | pass: 35 chains flushed; BIST from APB and TAP with a stuck bit reported; no X after minimum resets; blend loop at most 3 clocks |
| utilization and channels, idle power, current density, supply maps | pass: channel 37.8 um; idle 5.03 mW, 2.9% of the benchmark's 171.39 mW of standard-cell power; current density 23.7% of the DC limit at worst (top Metal1, BIST), partition 17.2% |
| clock trunks | fail: `u_pipe3`'s trunk has 1.9 um of Metal3 at minimum width at its pin; the other three pass |
| flat timing | fail: core-domain skew 1.282 ns at slow against 0.7 (0.463 ns at fast); hold -0.006 ns at slow on one scan input; setup +0.038 ns |
| stricter antenna deck | fail: 38 markers, the partition's three gates (30) and one top gate (8) (T19 58, T13 100) |

The top's hand-off views were built from T20 (`make flow-views-vsc_top`)
and `make views-check` read them back with R12c's (`VIEWS-CHECK PASS`,
00:50). Through the partition's Liberty the top reads setup +0.072 ns and
hold +0.047 ns at slow, where flat timing reads +0.038 ns and -0.006 ns;
at fast +2.494 ns and +0.015 ns against +2.477 ns and +0.031 ns.

## RTL freeze

The RTL is frozen from commit `cdacbb9`, after the last changes that the
runs called for: the setup engine's registered write-back (run T4) and the
TAP's typed next state (the four-state reset check). A later RTL change
needs a reason from a report, a review or a failing test, recorded in its
commit. The walker and setup engine were changed after the freeze for the
placement timing of run T5 (`runs/timing_top_rtl.rst`, commit `fef0bdb`),
and the setup engine's edge rows once more for the placement timing of run
T8 (`runs/t10_vsc_top_place.rst`, commit `02940db`). Nine register arrays
of the setup engine were packed for the RTL comparison of run T11's
sign-off (commit `de0ffba`), and the engine's parameter arrays and nested
selects rewritten so that the four-state reset check's simulator can
build it (commit `68dda10`); neither changes a function, and the bench's
12,097 clocks are unchanged. After the first full pass the RTL changed
for its misses, each commit naming its reason: the fill port with slot
and beat index and merged fills (the architecture, section 13.2; commits
82d344a and d63367b), fetch on first use and its removal (7b15090,
09d4841: it measured 1.183 against 1.232), the top's root clock gates
(section 13.3; 029bebd), six partition chains (0d9bd2b), the design
review's findings of section 7 (805a2d7 to a2134b7), the tile stream's
ready registered at the port (trial T16; 58ee46a), the AXI4 master's
arrays rewritten for the four-state check's simulator (no function
changed), and `fetch_idle` registered inside the AXI4 master from the
next state of its request flags and burst counts (the tree trials before
run T19; 8328a23; the same value in every cycle, held by an assertion). The outlines below came
from 53% utilization at the partition's placement and join the locked
limits.

| Level | Die (um) | Core (um) | Die area (um2) | Core area (um2) |
|---|---|---|---|---|
| `vsc_pipe` | 1,958.40 x 1,315.44 | 1,938.24 x 1,292.76 | 2,576,158 | 2,505,679 |
| `vsc_top` | 4,769.28 x 2,706.48 | 4,728.96 x 2,668.68 | 12,907,961 | 12,620,081 |

## Use

The tools are those of the machine: Yosys, OpenROAD and
OpenROAD-flow-scripts, Verilator, Icarus Verilog, KLayout and the IHP SG13G2
PDK. The project also needs the installed `signoff` command, which is its
sign-off: only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command (four parts side by side; 11.9 minutes from a fresh clone of commit 3861e7c on five CPUs, rc 0): model self-test, generated cases up to date, `signoff` design and bench at both levels, the partition through placement with the floorplan check, and `signoff --early` on both levels |
| `make bench`, `make bench-pipe` | `signoff run signoff/vsc_top.toml --only lock,design,bench` (the partition's for `bench-pipe`), as CI runs them |
| `make function`, `make function-pipe` | the same with coverage and mutants, which also run in each level's whole sign-off |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make model` | the Murphi protocol models (needs the Debian package rumur) |
| `make flow-place-LEVEL`, `flow-cts-LEVEL`, `flow-grt-LEVEL`, `flow-route-LEVEL`, `flow-eco-LEVEL`, `flow-final-LEVEL` | a level (`vsc_pipe` or `vsc_top`) through that stage into `build/flow/`; a stage reruns only when the content of its inputs changes. The top reads the partition's final views, or with `PIPE_VIEWS_FROM=cts` those after its clock tree (run T8), or with `placed` those of its placement (CI) |
| `make views` | GDS, LEF, Liberty and SPEF at slow, typical and fast, netlist and SDC of each mode for both levels, in `build/flow/views/`; the SPEF comes from the sign-off runs in `build/signoff/` |
| `make views-check` | reads the views back (LEF and Liberty in OpenROAD, netlist, SPEF and SDC in OpenSTA, one corner and mode a session) and prints the top's slack through the partition's Liberty beside flat timing; `make views-check-test` shows it failing on bad views |
| `make signoff` | both levels from their sources: `signoff run --record` of each level whole, the power and IR runs at the BIST workload and over the idle window (the partition's three on CPUs 12 to 14 while the top is built on 0 to 11, the top's three side by side), then the own scripts and netlist simulations, and each run's verdict. Each level's flow is pinned to its own thread count (`flow/flow.mk`: five for the partition, twelve for the top), at which its results repeat |

`build/` is the output folder; it may be a link to a cache folder.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/common`, `rtl/pipe`, `rtl/top` | SystemVerilog, one module per file |
| `tb/` | testbench and SRAM models |
| `model/` | reference model, cycle estimate, case generator, Murphi models |
| `tests/cases/` | generated stimulus and expected tiles |
| `flow/` | constraints, OpenROAD-flow-scripts configurations and hooks, floorplan check |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs, run records and pictures |
