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

<img src="runs/r5_vsc_pipe_route.png" width="360" alt="vsc_pipe routed, run R5">

*The routed partition (run R5): cache banks on the north and south edges,
transfer table and tile SRAM at the port end (east), logic between them.*

**Status: not signed off.** Both levels are complete in RTL and pass their
testbench, coverage and mutant checks. The partition was rebuilt from the
committed files to GDS (run R6) and run through a whole sign-off run: 25
checks pass, setup misses by 0.135 ns on 4 endpoints and 5 slew pins are
over. Gate-level simulation failed there on a testbench start-up fault, and
passed all 22 items when run again after the fix. A repair trial on that
database (run R7) met setup (+0.014 ns) and slew at sign-off's slack and
electrical checks, and its step is now in the flow. The top (run T8) is
placed at -0.839 ns, through its tree and global route with no overflow,
and its detailed route reached 0 violations; it was in antenna repair at
this commit, has no GDS or sign-off run yet, and is over its size. Figures below are from commit `17e97f0`; each names the run in
`runs/runs.csv` that made it.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, OCV | 8.51 ns | pipe routed, sign-off: setup -0.135 ns (4 endpoints) at slow with maximum RC, hold met at every corner (+0.100 ns) | run R6 |
| | | pipe trial with useful skew: setup +0.014 ns, hold +0.100 ns, slew met (slack and electrical checks only) | run R7 |
| | | top after global route: WNS -1.051 ns (30 endpoints), flow figure | run T8 |
| Placed WNS before routing | at least -0.43 ns | pipe met (R3, R4, R6); top -0.164 ns (22 endpoints, none below -0.43 ns) | runs R6, T10 |
| Throughput, benchmark | at least 1.6 samples per clock | 1.184 measured (12,097 clocks); 1.279 model estimate of the earlier RTL | `+test=workload`, runs/throughput.rst |
| Partition utilization | 53% | 53% placed, 58% routed with tree and repair buffers | runs R4, R5 |
| Cells, partition | 17,000 planned, 34,000 locked | 42,337 at synthesis | run R4 |
| Cells, top | 13,000 planned, 26,000 locked | 48,732 logic cells at synthesis | run T10 |
| Scan chains | about 1,200 flops | top 1,185; pipe 1,756 | runs T4, R4 |
| Coverage | 90% of lines and branches | pipe 99.27% / 98.77% (sign-off run of R6); top 99.57% / 99.35% (function run on the RTL of fef0bdb) | `make bench-pipe`, `make bench` |
| Mutants | 26 of 30, 14 of 20 | pipe 26 / 19 (sign-off run of R6); top 28 / 19 | `make bench-pipe`, `make bench` |
| Channels between partitions | at most 40 um | 37.8 um | run T4 |
| Blend loop | at most 5 clocks | 3 clocks, RTL assertion in every run and the netlist monitor on the placed partition | `rtl/pipe/vsc_blend.sv`, doc/integration.rst section 9 |
| Power, IR drop | peak at the larger of render and BIST; IR at most 1.0% | pipe: render 39.3 mW, BIST 49.8 mW (the peak), idle 0.015 mW; IR drop 0.159% at the BIST peak | sign-off runs of R5 |
| Skew, idle power, EM, trunks | see specification | own scripts not yet run on final databases | |
| DRC, LVS | clean | pipe clean | sign-off run of R6 |

## What is closed and what is open

Closed:

- Specification, interface, integration notes and the design-review table
  (`doc/`), with the protocol models of the brick cache and the blend
  pipeline (`model/murphi/`, `make model`).
- The bit-exact reference model, its cycle estimate and the generated cases
  (`model/`, `tests/cases/`).
- The complete RTL of both levels and the self-checking testbench. All
  eleven runs pass under `signoff run --only lock,design,bench,coverage,mutants`
  at both levels, and CI runs all five checks.
- Constraints for the modes `func`, `shift` and `bist`, and the flow from
  synthesis to GDS with stage keys, a two-round repair stage on the routed
  database at sign-off's RC corners, and hand-off views (`make views`).
- The partition rebuilt from the committed files to GDS (run R6, which
  repeats R5's figures through its second repair round) and run through
  `signoff` whole in every mode at slow, typical and fast: DRC, LVS,
  equivalence, power, IR drop, antenna, hold and capacitance pass.
- The top's long paths in the walker and setup engine cut in the RTL (runs
  F1 to F4), the top's placement repaired in the flow, and the flow's
  `scan_en` budget set below the partitions' own: placed WNS -1.53 ns (T5)
  became -0.839 ns (T8), and 1,224 endpoints below -0.43 ns became 4.
- The top's mutant check at 28 of 30, with a dense-slice case and a check
  that every macro clock stops in quiet windows (`tb/mutants.rst`).
- Scan chains stitched by location, nine core-clock chains at the top of
  1,185 flops at most (run T4).
- The project's own sign-off scripts (`make signoff-own`, `make signoff-sim`,
  doc/integration.rst sections 8 and 9), each seen to fail on a bad input.

Open (every measured miss stands in `signoff/pending` with its figure):

- The partition's canonical database misses setup by 0.135 ns on 4
  endpoints of the cache's far-victim search and slew on 5 pins (run R6).
  The trial R7 on that database gave the four registers a later clock
  (they launch with 4.6 ns to spare) and isolated the weak drivers, and
  then passed sign-off's slack (+0.014 ns), electrical, antenna and routing
  checks (`runs/r7_vsc_pipe_trial.rst`). That step is now the flow's third
  repair round; the flow has not been run from the start with it, nor the
  whole sign-off on R7.
- Benchmark throughput below 1.6 samples per clock (runs/throughput.rst).
- The top's size, 49,019 logic cells against 39,000, and its placed timing,
  -0.839 ns on 4 endpoints (run T8). The worst is a setup-engine register
  placed 900 um from its adder, beside its many loads.
- The pipe's scan chains hold 1,756 flops each against the plan's 1,200.
- The top's detailed route reached 0 violations (run T8, about 4.5 hours
  on seven threads) and was in the router's antenna repair at this commit
  (243 antenna violations, then 24 after the first repair). It has no
  final database, GDS or sign-off run yet, and runs no routed-database
  repair (`ECO_ROUNDS_vsc_top`).
- Not run: the top's whole `signoff run`, flat timing and skew across the
  levels, and the own scripts on final databases.
- CI time: `make ci` from a fresh clone of commit 2baa2cd passed in 18
  minutes on this machine (ten CPUs, with the partition's flow on the other
  five), within the aimed 20; earlier machines took 26 to 37 minutes. The
  mutant checks are its longest parts.

## Sign-off runs

The partition's whole `signoff run` on run R6's database
(`runs/signoff_vsc_pipe_r6.rst`) ended SIGNOFF FAIL with 25 checks passed,
slack and electrical open (listed in `signoff/pending`) and gatesim
failed; gatesim alone then passed on the same database after a testbench
fix. The top has not been run whole: it is not routed.

| Check | Verdict | Figure |
|---|---|---|
| lock, design, size, structure, placement, routing, parasitics, corners, grid, macros | pass | |
| bench, coverage, mutants, rtl | pass | mutants 26 of 30, 19 of 20 |
| gatesim | fail, then pass | every item failed at 4 ns from seed 3 and all ones, on the walker's assertions (resets held low from time 0 in the testbench); after the fix, `--only gatesim` passed all 22 items |
| equiv, crossings, sdc, constrained, exceptions, clocks | pass | equivalence with scan_en and test_mode at 0 |
| power, ir | pass | render 39.3 mW; second runs (on R5) at the BIST workload 49.8 mW, IR 0.159%, and over the idle window 0.015 mW |
| drc, lvs, antenna | pass | SRAMs as the kit's black boxes in LVS |
| record | written | runs/signoff.csv |
| slack | open | setup -0.135 ns at slow in func and bist, 4 endpoints in `u_cache`; hold +0.100 ns |
| electrical | open | slew on 5 pins at slow in every mode, worst 2.634 ns against 2.507 ns |

The own scripts (`make signoff-own`, `make signoff-sim`) have run on trial
and placed databases only, and each was seen to fail on a bad input
(doc/integration.rst sections 8 and 9). The four-state reset check passes on
the RTL.

## RTL freeze

The RTL is frozen from commit `cdacbb9`, after the last changes that the
runs called for: the setup engine's registered write-back (run T4) and the
TAP's typed next state (the four-state reset check). A later RTL change
needs a reason from a report, a review or a failing test, recorded in its
commit. The walker and setup engine were changed after the freeze for the
placement timing of run T5 (`runs/timing_top_rtl.rst`, commit `fef0bdb`),
and the setup engine's edge rows once more for the placement timing of run
T8 (`runs/t10_vsc_top_place.rst`, commit `02940db`). The outlines below came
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
| `make ci` | the test command (four parts side by side; 18 minutes from a fresh clone of commit 2baa2cd on ten CPUs, 26 to 37 minutes on earlier machines): model self-test, generated cases up to date, `signoff` design, bench, coverage and mutants at both levels, the partition through placement with the floorplan check, and `signoff --early` on both levels |
| `make bench` | `signoff run signoff/vsc_top.toml --only lock,design,bench,coverage,mutants` |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make model` | the Murphi protocol models (needs the Debian package rumur) |
| `make flow-place-LEVEL`, `flow-cts-LEVEL`, `flow-grt-LEVEL`, `flow-route-LEVEL`, `flow-eco-LEVEL`, `flow-final-LEVEL` | a level (`vsc_pipe` or `vsc_top`) through that stage into `build/flow/`; a stage reruns only when the content of its inputs changes. The top reads the partition's final views, or with `PIPE_VIEWS_FROM=cts` those after its clock tree (run T8), or with `placed` those of its placement (CI) |
| `make views` | GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF and SDC of both levels, in `build/flow/views/` |
| `make signoff` | `signoff run` of both levels whole, the power and IR runs at the BIST workload and over the idle window, then the own scripts and netlist simulations |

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
