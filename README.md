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

<img src="runs/r11_vsc_pipe_route.png" width="360" alt="vsc_pipe routed, run R11">

*The routed partition (run R11): cache banks on the north and south edges,
transfer table and tile SRAM at the port end (east), logic between them.*

**Status: the partition is signed off; the top is not.** Both levels are
complete in RTL, pass their testbench, coverage and mutant checks, and have
been taken from synthesis to GDS and through `signoff run` whole in every
mode.

- The partition (run R11, built from the committed flow with four repair
  rounds on the routed database) is signed off: `SIGNOFF PASS vsc_pipe: 28
  passed`, setup +0.041 ns at slow with maximum RC, hold +0.095 ns at fast.
- The top (run T13: the partition's final views, the tree's wide clock
  buffers split, slew and capacitance repaired 20% inside their limits,
  register arrays that every reading names alike) is routed to GDS from
  the committed files and run through `signoff` whole: 25 checks pass,
  among them DRC, LVS, the RTL comparison, equivalence, gate-level
  simulation, power and IR drop. Open: setup -1.803 ns at slow (584
  endpoints; -3.077 ns in run T11), hold -0.043 ns at fast (16 scan
  inputs), 26 slew and 31 capacitance pins, clock slew on 7 pins, size and
  throughput, each on the pending list: `SIGNOFF OPEN vsc_top: 25 passed`
  (`runs/t13_vsc_top.rst`).
- The own scripts ran on T13 and R11 (`runs/own_signoff_t13.rst`; on T11
  and R9 in `runs/own_signoff_t11.rst`): flat timing, core-domain skew
  (0.734 ns against 0.7), idle power (20.4%), clock trunks and the stricter
  antenna deck (100 markers on about nine gates) fail; the netlist
  simulations, current density and supply maps pass.

Figures below are from commit `e8f5f5d`; each names the run in
`runs/runs.csv` that made it.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, OCV | 8.51 ns | pipe: setup +0.041 ns at slow with maximum RC, hold +0.095 ns at fast (sign-off) | run R11 |
| | | top: setup -1.803 ns (584 endpoints), hold met at slow, -0.043 ns at fast (sign-off) | run T13 |
| | | top and pipes flat (own script): setup -1.925 ns, hold -0.092 ns at slow, -0.107 ns at fast | T13 with R11 |
| Placed WNS before routing | at least -0.43 ns | pipe met (R3 on); top -0.164 ns (T11), -0.066 ns (T13) | runs R11, T11, T13 |
| Core-domain skew across levels | at most 0.7 ns | 0.734 ns at slow, 0.340 ns at fast (own flat timing; 1.000 ns in T11) | T13 with R11 |
| Throughput, benchmark | at least 1.6 samples per clock | 1.184 measured (12,097 clocks); 1.279 model estimate of the earlier RTL | `+test=workload`, runs/throughput.rst |
| Partition utilization | 53% | 53% placed, 58.4% routed with tree and repair buffers | run R11 |
| Cells, partition | 17,000 planned, 34,000 locked | 42,333 at synthesis (39,315 logic cells) | run R11 |
| Cells, top | 13,000 planned, 26,000 locked | 48,694 logic cells at synthesis | run T13 |
| Scan chains | about 1,200 flops | top 1,250 to 1,251 (clk), 60 (pclk), 90 (tck); pipe 1,756; all 27 flushed on the final netlists | own scan simulation, T13 with R11 |
| Coverage | 90% of lines and branches | pipe 99.27% / 98.77% (R11); top 99.57% / 99.35% | sign-off runs |
| Mutants | 26 of 30, 14 of 20 | pipe 26 / 19 (R11); top 28 / 19 (T13) | sign-off runs |
| Channels between partitions | at most 40 um | 37.8 um | own script, T13 |
| Blend loop | at most 5 clocks | 3 clocks on the final netlists, 4 pipes; RTL assertion in every bench run | own netlist monitor, T13 with R11 |
| Power, peak | larger of render and BIST | pipe: render 39.3 mW, BIST 49.8 mW (R11), idle 0.014 mW (R9); top: render 210.4 mW with the four pipes (T13) | sign-off runs |
| IR drop | at most 1.0% pipe, 0.6% top | pipe 0.158% render, 0.159% BIST (R11); top 0.383% (T13) | sign-off runs |
| Idle power | at most 15% of the benchmark's standard-cell power | 20.4% (36.6 mW of the top's 53.1 mW are idle; 21.5% in T11) | own script, T13 with R11 |
| Current density | at most 50% of the DC limit at 1.25 x peak | 24.0% worst (pipe Metal1); top 5.4% | own script, T13 with R11 |
| Clock trunks | double width and spacing | met along the trunks, not in the last micrometres at the partition's minimum-width clock pin | own script, T13 |
| Sign-off | SIGNOFF PASS | pipe: SIGNOFF PASS, 28 checks (R11); top: SIGNOFF OPEN, 25 checks pass, the rest pending (T13) | sign-off runs |
| DRC, LVS | clean | pipe clean (R11); top clean (T13) | sign-off runs |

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
  synthesis to GDS with stage keys, repair rounds on the routed database
  at sign-off's RC corners, and hand-off views (`make views`).
- The partition signed off: run R11 from the committed flow to GDS and
  through `signoff` whole in every mode at slow, typical and fast,
  `SIGNOFF PASS vsc_pipe: 28 passed` (the BIST-workload run: 49.8 mW, IR
  drop 0.159%).
- Both levels routed to GDS and run through `signoff` whole (R11, and
  T11 and T13 at the top), with the BIST and idle-window power runs; the
  own scripts and netlist simulations on the final databases of T11 and
  R9.
- Scan chains stitched by location and flushed on the final netlists: 27
  chains through the top and the four partitions.

Open (every measured miss stands in `signoff/pending` with its figure):

- The top's setup (-1.803 ns), hold at typical and fast (-0.043 ns), slew
  (26 pins), capacitance (31 pins) and clock slew (7 pins) in run T13,
  with their causes in `runs/t13_vsc_top.rst`.
- Flat timing and core-domain skew across the levels (0.734 ns against
  0.7 ns at slow), idle power (20.4% against 15%: the top's clock tree runs
  while idle, and its latency-balancing chains of `sg13g2_buf_16`), the
  clock trunks' last micrometres at the partition's clock pin, and 100
  markers of the stricter antenna deck on about nine gates, seven in the
  spine and two inside the west partitions.
- Benchmark throughput below 1.6 samples per clock (runs/throughput.rst).
- The top's size, 48,694 logic cells (T13) against 39,000; the partition's
  chains of 1,756 flops against the plan's 1,200; its routed utilization
  of 58.4% against 53%.
- The top runs no repair round on its routed database: trial T12 reached
  -0.364 ns by resizing, but rerouting its 6,941 changed nets did not end
  in three hours (`runs/t12_vsc_top_trial.rst`).
- CI time: `.ci/run` (which calls `make ci`) from a fresh clone of commit
  09795e6 with an empty HOME passed in 24 minutes (1,438 s) pinned to five
  CPUs while the top's flow held the other ten; from commit 2baa2cd it
  took 18 minutes on ten CPUs. The aim is 20 minutes; the mutant checks
  are its longest parts.

## Sign-off runs

The partition's whole `signoff run` on run R11 (`runs/r11_vsc_pipe.rst`)
ended `SIGNOFF PASS vsc_pipe: 28 passed` at its second run; the first
failed only on two pending rows under which nothing failed any more. The
top's whole run on run T13 (`runs/t13_vsc_top.rst`), repeated once the
four rows of T11 that no longer failed were removed, ended `SIGNOFF OPEN
vsc_top: 25 passed`; T11's column shows what T13 mended.

| Check | Partition (R11) | Top (T13) | Top (T11) |
|---|---|---|---|
| lock, design, placement, routing, parasitics, corners, grid, antenna, drc | pass | pass | pass |
| bench, coverage, mutants, gatesim, equiv | pass | pass | pass |
| structure, crossings | pass | pass | fail for want of `[[allow]]` and `[[crossing]]` entries |
| rtl | pass | pass | fail: registers paired with the wrong memory words |
| macros, lvs | pass | pass | fail: laid out with the partition's tree-stage LEF |
| levels | | pass | fail: the partition's report then said FAIL |
| slack | pass (setup +0.041 ns, hold +0.095 ns) | open: setup -1.803 ns, hold -0.043 ns at fast | setup -3.077 ns, hold -0.285 ns |
| clocks | pass | open: clock slew 343.0 ps against 150, 7 pins | 404.8 ps, 44 pins |
| electrical | pass | open: slew 26 pins, capacitance 31 pins; fanout met | slew 345, capacitance 168, fanout 12 pins |
| power, ir | render 39.3 mW, IR 0.158%; BIST 49.8 mW, IR 0.159% | render 210.4 mW with the pipes, IR 0.383% | 212.9 mW, 0.386% |
| size, goals | pass | open: 48,694 logic cells; 1.184 samples per clock | the same |

The BIST-workload run of R11 gave the partition 49.8 mW and an IR drop of
0.159%, the idle-window run of R9 0.015 mW; the top's BIST and idle runs of T13
are in `build/signoff/vsc_top.bist` and `.idle`, for the own idle-power
script.

The own scripts (`make signoff-own`, `make signoff-sim`) ran on the final
databases of T13 and R11 (`runs/own_signoff_t13.rst`) and of T11 and R9
(`runs/own_signoff_t11.rst`); each was seen to fail
on a bad input (doc/integration.rst sections 8 and 9).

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
12,097 clocks are unchanged. The outlines below came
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
| `make ci` | the test command (four parts side by side; 24 minutes from a fresh clone of commit 09795e6 on five CPUs, 18 minutes from commit 2baa2cd on ten): model self-test, generated cases up to date, `signoff` design, bench, coverage and mutants at both levels, the partition through placement with the floorplan check, and `signoff --early` on both levels |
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
