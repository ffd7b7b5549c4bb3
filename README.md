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

<img src="runs/r3_vsc_pipe_place.png" width="360" alt="vsc_pipe after detailed placement, run R3">

*The partition after detailed placement (run R3): cache banks on the north and
south edges, transfer table and tile SRAM at the port end (east).*

**Status: not signed off.** The design is complete in RTL and passes its
testbench; the partition is placed at timing, the top is placed far from
timing and over its size. Figures below are from commit `21ddd8c`; each names the run in `runs/runs.csv` that made it.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, OCV | 8.51 ns | pipe placed WNS +0.07 ns (flow estimate, ideal clock) | run R3 |
| | | top placed WNS -10.91 ns | run T3 |
| Placed WNS before routing | at least -0.43 ns | pipe met; top missed | runs R3, T3 |
| Throughput, benchmark | at least 1.6 samples per clock | 1.159 measured; 1.279 model estimate | `+test=workload`, runs/throughput.rst |
| Partition utilization | 53% | 53% | run R3 |
| Cells, partition | 17,000 planned, 34,000 locked | 42,337 at synthesis | run R3 |
| Cells, top | 13,000 planned, 26,000 locked | 75,713 at synthesis | run T3 |
| Top die | about 3,500 x 2,220 um | 4,769 x 2,706 um | run T3 |
| Channels between partitions | at most 40 um | 37.8 um | runs T2, T3 |
| Blend loop | at most 5 clocks | 3 clocks by design; the RTL assertion held in every testbench run of a build with `--assert` (not yet on a netlist) | `rtl/pipe/vsc_blend.sv` |
| Skew, idle power, IR drop, EM, trunks, DRC, LVS | see specification | not run yet | |

## What is closed and what is open

Closed:

- Specification, interface, integration notes and the design-review table
  (`doc/`), with the protocol models of the brick cache and the blend
  pipeline (`model/murphi/`, `make model`).
- The bit-exact reference model, its cycle estimate and the generated cases
  (`model/`, `tests/cases/`).
- The complete RTL of both levels, and the self-checking testbench: all
  eleven runs pass under `signoff run --only lock,design,bench`, and the
  top's mutant check catches 26 of 30 drawn over all modules and 19 of 20 in
  control logic.
- Constraints for the modes `func`, `shift` and `bist`, and the flow through
  detailed placement of both levels, with scan replacement and stitching;
  `signoff --early` passes at both levels.

Open (every measured miss stands in `signoff/pending` with its figure):

- Benchmark throughput below 1.6 samples per clock (runs/throughput.rst).
- The top is over five times its planned size and misses timing by 10.91 ns
  at placement (run T3): the walker's scan step, 7.35 ns unplaced, carries
  long wires across the wide spine. The walker and setup engine need a
  smaller architecture.
- The pipe's scan chains hold about 1,756 flops each against the plan's
  about 1,200.
- The partition-level mutant check catches 24 of 30, against 26.
- Coverage, clock trees, routing, GDS, hand-off views and every sign-off
  check after placement have not run yet, nor the project's own checks for
  flat timing, skew, idle power, current density, trunks, chain flush and
  four-state reset.

## Use

The tools are those of the machine: Yosys, OpenROAD and
OpenROAD-flow-scripts, Verilator, Icarus Verilog, KLayout and the IHP SG13G2
PDK. The project also needs the installed `signoff` command, which is its
sign-off: only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command (about 45 minutes here): model self-test, generated cases up to date, `signoff` design, bench and mutants at both levels, the partition through placement with the floorplan check, and `signoff --early` on both levels |
| `make bench` | `signoff run signoff/vsc_top.toml --only lock,design,bench,mutants` |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make model` | the Murphi protocol models (needs the Debian package rumur) |
| `make flow-place-vsc_pipe`, `make flow-place-vsc_top` | synthesis, floorplan and placement of a level into `build/flow/` |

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
