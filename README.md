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

<img src="runs/r12c_vsc_pipe_route.png" width="360" alt="vsc_pipe routed, runs R12c to R14">
<img src="runs/t24_vsc_top_route.png" width="420" alt="vsc_top routed, run T24">

*Left, the routed partition (runs R12c, R13 and R14, the same database):
cache banks on the north and south edges, transfer table and tile SRAM at
the port end (east), logic between them. Right, the routed top (run T24):
the four partitions as blocks, the top's logic in the spine between
them.*

**Status** (RTL of commit `7081e13`, flow of commit `b350584`; every figure names the run that made it):

- RTL: the current RTL holds two mends that the last signed-off top
  layout lacks. The pclk and tck copies of the core reset state pass
  through synchronizers without reset (commit `a040f7e`), so the first
  APB access after `presetn` completes while the core runs. The walker's
  slice test reaches one slice below slice 0 (commit `7081e13`), so a
  slice that meets a brick only at its front corner keeps its sample.
  Their tests (`+test=resets`, the four-state unit bench `tb/unit/`, and
  `corner_touch` in `+test=faces`) fail on the RTL before each mend and
  pass on the current RTL; the top's sign-off bench of run T30 ran them
  on this RTL (17 of 17 bench items).
- Partition: signed off, `SIGNOFF PASS vsc_pipe` (run R14). Its RTL has
  not changed since. Run R16 built it again with the same stage hashes
  and repair readings, and its whole sign-off in T30's `make signoff`
  read `SIGNOFF PASS vsc_pipe` (29 passed) with R14's figures.
- Top on the current RTL: run T30, on the partition's final views, laid
  out to GDS and signed off by the command at `SIGNOFF OPEN vsc_top`
  (28 passed; open: the mutant bar and the throughput goal, both
  pending rows): setup +0.060 ns at slow, hold +0.029 ns at fast. The
  core-domain skew limit is met in its flat timing, 0.668 ns at slow and
  0.385 ns at fast. Three own checks fail on it that no pending row
  gave as a miss: flat setup -0.149 ns at slow (a partition output
  buffer driving a long top wire), flat hold -0.035 ns at fast on three
  AXI4 address outputs, and one minimum-width segment of `u_pipe1`'s
  clock trunk (`runs/t30_vsc_top.rst`). T30 is therefore not taken as
  the signed-off top. The last signed-off top layout stays run T24, on
  the RTL of commit `c0f0a6e`, before both mends; the flow at commit
  `1d1f4e0` rebuilds it from T23's stages.
- `make signoff`: run whole from a fresh clone of commit `0adfd6c`
  (T30, 14:13 to 19:31 UTC on 29 December), through the top's
  final stage, both levels' sign-off, the own scripts and the netlist
  simulations. The build folder was this machine's cache, which held the
  partition's stages of R16 and the top's synthesis and floorplan with
  the same stage keys, so those were not run again. It ends `make
  signoff: FAIL`: besides the listed misses, the three own checks above,
  and the stricter antenna deck reads 40 markers where its row gave 30.
  The final report's power-grid analysis passed on both nets, so the
  stop of commit `22b6496` (PSM-0069) did not recur.
- `runs/signoff.csv`: its `vsc_top` rows are T30's (`--record`), its
  `vsc_pipe` rows R14's, which R15, R16 and T30's partition run repeat.
- Hand-off views: those of release 1.0 (commit `174e36c`,
  `runs/release_1_0.rst`); none has been built from a later layout.
- Open: a top layout on the current RTL that passes every own check
  (flat setup and hold, `u_pipe1`'s trunk, the stricter antenna deck's
  new place), the top's mutant bar, the
  throughput goal and the stricter antenna deck (section "What is closed
  and what is open").

`runs/runs.csv` lists every run with its commit, the stage it reached and
its record in `runs/`; each record gives the run's causes, trials and
figures.

The figures below come from the partition's run R14, which repeats R12c's
and R13's databases and sign-off figures exactly, and from the top's run
T24 (its sign-off after the last repair stage, on the RTL of commit
`c0f0a6e`, two RTL changes before the current RTL), the last signed-off
top, where not marked as another run; the figures of run T30, the top on
the current RTL that three own checks fail (Status), stand beside them.
Each figure names its run.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, OCV | 8.51 ns | pipe: setup +0.038 ns at slow with maximum RC, hold +0.049 ns at fast (sign-off) | runs R13 and R12c |
| | | top: setup +0.065 ns at slow with maximum RC, hold +0.026 ns at fast (sign-off of T24; T24a before the last repair stage -0.024 ns; release T22 +0.043 ns and +0.041 ns) | run T24 |
| | | top on the current RTL: setup +0.060 ns at slow, hold +0.029 ns at fast (sign-off of T30) | run T30 |
| | | top and pipes flat (own script, the flow's Liberty): setup +0.038 ns at slow (T22 -0.076 ns on a reset recovery check), hold +0.086 ns at slow and 0.000 ns at fast; T30 with R16 fails: setup -0.149 ns at slow, hold -0.035 ns at fast | T24 with R14, T30 with R16 |
| Placed WNS before routing | at least -0.43 ns | pipe met (R3 on); top -0.02 ns on the release's RTL (T19, T20 and T22, the same placement); top on the current RTL -0.301 ns after three repair passes (T26), T28 the same (T26's placement repeated) | runs R13, T22, T26, T28 |
| Core-domain skew across levels | at most 0.7 ns | T30 with R16, the current RTL: 0.668 ns at slow (`u_walk/brick[13]` at 4.471 ns to `u_pipe1/u_raster/step_y[0][40]` at 5.139 ns), 0.385 ns at fast, met; T24: 1.030 ns at slow, 0.413 ns at fast (own flat timing of T24, from `u_pipe1`'s registers at 3.782 ns to `u_walk/coefficient_selected[0][37]` at 4.813 ns, whose clock two useful-skew delay cells of the repair rounds delayed); best on a signed-off layout 0.740 ns (T22); T26's last repair stage read 0.827 ns at slow at its own extraction (flat timing not run) | T30 with R16, T24 with R14, T22, T26 |
| Throughput, benchmark | at least 1.6 samples per clock | 1.232 measured with merged fills (11,628 clocks; 1.184 before); the cycle model gives 12,097 clocks before merged fills, as the testbench does, and bounds the planned levers at 1.568 | `+test=workload` on commit 5719b85, runs/throughput.rst |
| Partition utilization | 53% (cells and macros over the core at placement) | 53.0% placed; 57.9% routed beside it (own script and sign-off) | runs R13, R12c |
| Cells, partition | 17,000 planned, 34,000 locked | 42,037 at synthesis (39,029 logic cells, 7,267 registers) | run R13 |
| Cells, top | 50,000 corrected estimate, 100,000 locked | 52,696 logic cells, 12,205 registers (sign-off's count of the final netlist; 62,858 synthesis cells); T30 52,756 and 12,205 (62,972 synthesis cells) | runs T24, T30 |
| Scan chains | no pipe chain longer than the top's longest | pipe: six chains of 1,167 or 1,168; top: nine core chains of 1,335 or 1,336, 62 (pclk) and 94 (tck), within the floorplan check's 1,400; all 35 flushed on the final netlists | own scan simulation and floorplan check, T24 with R14 |
| Coverage | 90% of lines and branches | pipe 99.27% / 98.76%; top 99.39% / 99.21% (also on commits `a040f7e` and `6f3aae7`) | sign-off runs R14, T24; `make function` on commits `a040f7e` and `6f3aae7` |
| Mutants | 26 of 30, 14 of 20 | pipe 28 / 19 (R14); top 25 of 30 and 19 of 20 on the current RTL, which misses the first bar (open; survivors traced in `tb/mutants.rst` section 4.4); 26 / 19 on the release's RTL (T22); the same 25 and 19 with the same survivors on commits `a040f7e` and `6f3aae7` (the walker mend with its test) | sign-off runs R14, T24, T22; `make function` on commits `a040f7e` and `6f3aae7` |
| Channels between partitions | at most 40 um | 37.8 um | own script, T24 |
| Blend loop | at most 5 clocks | 3 clocks on the final netlists, 4 pipes; RTL assertion in every bench run | own netlist monitor, T24 with R14 |
| Power, peak | larger of render and BIST | pipe: render 40.1 mW, BIST 49.3 mW, idle 0.015 mW; top: render 209.3 mW, BIST 170.3 mW and idle 166.5 mW, each with the four pipes counted at their render figure (T30: 206.7, 170.5 and 166.6 mW) | sign-off runs R14, T24, T30 |
| IR drop | at most 1.0% pipe, 0.6% top | pipe 0.131% render, 0.124% BIST; top 0.380% render, 0.276% BIST (T30: 0.358% and 0.304%) | sign-off runs R14, T24, T30 |
| Idle power | at most 15% of the benchmark's standard-cell power | 3.5% (6.23 mW idle of 175.79 mW; T30 3.7%, 6.32 of 173.15 mW; T22 3.0%; 20.4% in T13, before the root gates) | own script, T24 and T30 with R14's partition |
| Current density | at most 50% of the DC limit at 1.25 x peak | 27.8% worst (top Metal1, VSS, render; T30 17.9%, top Metal1, VSS, BIST), partition 17.2% | own script, T24 with R14, T30 with R16 |
| Clock trunks | double width and spacing, from root gate to pin | all four joined from root gate to pin at double width and at least 2.36 times the minimum spacing (release T22 had `u_pipe3`'s open); T30 fails: `u_pipe1`'s trunk has one Metal3 segment at minimum width at the partition's pin | own script and sign-off, T24, T30 |
| Clock skew at the top's port registers | at most 0.5 ns (3% or 500 ps with macros) | 0.429 ns at slow, none over (T24a before the last repair stage: 0.521 ns on five registers); clock slew at typical 127.9 ps against 150; T30 0.331 ns and 129.6 ps | runs T24, T30 |
| Sign-off | SIGNOFF PASS | pipe: SIGNOFF PASS, 29 checks (R14; R15, R16 and T30's partition run the same); top: SIGNOFF OPEN, 29 checks pass (T24): every check passes but the mutant bar and the throughput goal, both open in `signoff/pending`; T30 the same two open, 28 pass (`record` not compared as it wrote); release 1.0's T22 failed on its open trunk | sign-off runs |
| DRC, LVS | clean | pipe clean (R14); top clean (T24, T30) | sign-off runs |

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
  BIST-refusal, long-tile-list, wake-up and reset-release tests, all pass
  (`signoff run --only lock,design,bench`: 17 of 17 bench items on commit
  `6f3aae7`), with coverage and mutants at both levels (`tb/mutants.rst`).
- Constraints for the modes `func`, `shift` and `bist`, the flow from
  synthesis to GDS with stage keys, repair rounds on the routed database
  at sign-off's RC corners, and hand-off views with a read-back check
  (`make views`, `make views-check`; section 5.3 of the integration notes).
- The partition on the current RTL: every check of its whole `signoff
  run` passes (`SIGNOFF PASS vsc_pipe`, runs R12c, R13 and R14), with the
  BIST and idle-window power runs.
- Release 1.0: one `make signoff` of commit `174e36c` from a fresh clone
  with an empty build folder (`runs/release_1_0.rst`), then `make views`
  and `make views-check` on its databases. The netlist simulations (scan
  through all 35 chains, BIST from APB and TAP with an injected fault, the
  four-state reset check and the blend loop) pass on its final netlists,
  and the supply maps at both peaks are in `runs/` (`own_t22_*`,
  `own_r12c_*`).
- The core reset state in pclk and tck, in RTL (commits `c0f0a6e` and
  `a040f7e`): the state reaches the APB bridge and the TAP through
  two-stage synchronizers without reset, the register file's read
  response and the BIST status word keep their value through a core
  reset, the TAP keeps a start that the core has taken on record until its
  outcome shows, and a left-over TAP start writes code 4 once. The
  four-state unit bench (`tb/unit/`, `make unit`: reset phases around pclk
  and tck edges, `presetn` pulsed at six pclk phases and `trst_n` at four
  tck phases, the held-data rule) and `+test=resets` (an access in the
  first pclk cycle after `presetn` with the core running and after a late
  `presetn` release, each complete within 16 pclk with PSLVERR 0;
  MBIST_STATUS code 4 after a core reset at every delay from 0 to 720 ns
  after Update-DR) fail on the RTL before each mend and pass on the
  current RTL. Specification 9.1 and Interface Specification 6.3 and 8.3
  state the behaviour. Commit `c0f0a6e`'s part is in T24's layout; commit
  `a040f7e`'s is in no signed-off layout.
- The walker's slice test below slice 0, in RTL (commit `7081e13`): a
  brick is visited, and a reach-mask sub-box marked, when
  `floor(kmax) >= -1` and `floor(kmin) <= K`. The reference model holds
  the same rule; the generated cases and the benchmark's walk (272 visits,
  1,005 mask bits) are unchanged by it. `corner_touch` in `+test=faces`,
  a view whose slice 0 meets brick (1, 1, 1) only at voxel (8, 8, 8), ends
  `BENCH FAIL tile 0101 of pipe 2` on the walker before the mend (pixel
  (9, 9) 00000000 against D2A54B1E) and passes now; the generator checks
  the pixel from the blend rule apart from the model. Specification 4.1
  states the test and 5.4 its rounding argument. It is in no signed-off
  layout.
- The specification and interface document state the resynchronized core
  reset state, the window in which a core reset after an APB BIST start
  reads code 0 at the TAP (296 ns after the write, `+test=apb_abort_window`),
  the lone tile's 131 clocks (`+test=tile_timing`), the ready and
  `pipe_idle` semantics of the boundary channels, and STATUS[4:3] during a
  run.
- `make signoff` fails when an own script or netlist simulation fails or
  cannot run (commit `fee0d73`): `signoff-verdicts` runs every own step
  and every simulation with `make -k`, reads the command's verdicts, and
  exits non-zero naming what failed. Seen failing on a missing database
  and on a missing netlist, and passing on T24's.
- The final stage's power-grid stop (PSM-0069 on VDD) of commit
  `22b6496`: cells and clock buffers that the repairs on the routed top
  put back keep their own orientation (commits `c07f0d8` and `b350584`),
  the repair rounds and last repair stage end with `check_power_grid` on
  both nets, and `make flow-test-put-back` fails on the earlier flow. Run
  T30's `make signoff` from a fresh clone ran through the top's final
  stage (both nets connected), both levels' sign-off, the own scripts
  and the netlist simulations.

Open (every measured miss stands in `signoff/pending` with its figure):

- The top on the current RTL is not signed off (pending row
  `layout.vsc_top.current_rtl`). Run T30 passes every check of the
  command but the two listed below, and fails three own checks: flat
  setup -0.149 ns at slow at `u_clkrst.fetch_linger[0]`, on a path from
  `u_pipe3/drain_valid` whose partition output buffer (`sg13g2_buf_1`)
  drives 0.328 pF of top wire, where the top's sign-off through the
  partition's Liberty reads +0.060 ns; flat hold -0.035 ns at fast on
  `m_axi_araddr[17..19]`, whose minimum output delay counts from the
  flat mean arrival, which the last repair stage's window buffers before
  the partitions put later; and a minimum-width Metal3 segment of
  `u_pipe1`'s clock trunk at the partition's pin, which trunk widening
  (after the repair rounds only) does not see after the last repair
  stage (pending rows `signoff_own.vsc_top.flat_timing` and
  `signoff_own.vsc_top.clock_trunks`; `runs/t30_vsc_top.rst` section
  4). Trial T31 put the three repairs into the last repair stage
  (commit `22a33ac`, reverted): flat setup +0.031 ns by the stage's own
  extraction (an estimate), but three partition inputs then missed hold
  flat at fast (-0.096 ns), the trunk stayed narrow, and the pin buffers
  chained from pass to pass (`runs/t30_vsc_top.rst` section 7). Until a layout of the current RTL
  passes, T24 is the top's signed-off layout, on the RTL of commit
  `c0f0a6e`, without the mend of commit `a040f7e` or `7081e13`.
- The top's sign-off on T24 and on T30 leaves two checks open: the mutant bar (25 of
  30 against 26 on the current RTL and on T24's; survivors 4 and 9 change
  no output within the view limits, 12 and 19 act only on clock gates that
  the bench cannot see, 21 only inside a window that the interface
  specification leaves open; `tb/mutants.rst` sections 3.3, 3.4 and 4.4;
  no test at the ports was found for 12, 19 or 21) and the throughput
  goal below. Every other check passes.
- `make signoff` of commit `0adfd6c` from a fresh clone (run T30) ends
  `make signoff: FAIL` on the three own checks above besides the listed
  misses. Its build folder held the partition's stages and the top's
  synthesis and floorplan with the same stage keys (R16 and T30's first
  start); a run from an empty build folder takes the partition's 2 h
  47 min more.
- The hand-off views (`make views`, `make views-check`) were not built
  from any layout after release 1.0's; T30's fails the own checks above.
- The top's repair rounds do without the resizer's buffering and buffer
  removal moves, which stopped T23's first round (RSZ-0074) and T24's
  first try of it (Signal 11 in `Resizer::stitchTrees`).
- Core-domain skew across the levels (own flat timing): met on T30 with
  R16, 0.668 ns at slow and 0.385 ns at fast against 0.7. T24, the
  signed-off top, reads 1.030 ns at slow (0.413 ns at fast), set by a
  register whose clock its repair rounds delayed for setup; the top's
  repair rounds no longer take useful skew, and the last repair stage
  holds every clock change to the limit at both corners.
- Throughput 1.232 against 1.6 after three attempts; the model's bound of
  the planned levers is 1.568, set by the fill writes' bank clocks.
- The stricter antenna deck (own check): 40 markers of rule Ant.b at four
  places, ten each, on T30: T24's three, near (600, 400), (1600, 650)
  and (1600, 1150) um, and one new near (1987, 2114) um at the partition
  edge beside the spine, not traced (T24 30; T22 50 at five, T20 38, T19
  58, T13 100); that the three older places are the partition's gates
  was not checked.
- The partition's per-slot beat assertion of the design review's finding
  R12 is written and tested (branch `wt-rtl3`) but not merged, since it
  changes the partition's synthesis inputs and so its netlist's internal
  names. The antenna repair below the cumulative limit waits on branch
  `wt-antmargin`.
- CI: `make ci` runs coverage and the mutants of both levels, the unit
  benches and the put-back test. CI passed on commit `0adfd6c` in
  1,114 s (18.6 minutes; `22b6496` 1,395 s) on its fifteen CPUs, within
  the 20 aimed at and the 180 allowed; one generated C++ file of the
  top's bench (8.75 MB) compiles on one thread for about 17.6 minutes of
  a run. The top's mutant draw misses its bar (above), so CI reads that
  check as open.

## Sign-off runs

Run T30, the top on the current RTL (`runs/t30_vsc_top.rst`): `make
signoff` of commit `0adfd6c` in a fresh clone, 14:13 to 19:31 UTC on 29
December. The partition's whole run (CPUs 12 to 14) and the top's (CPUs
0 to 9, BIST and idle-window runs beside it) ended:

    SIGNOFF PASS vsc_pipe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN vsc_top (not signed off): 28 passed; open: mutants, goals; not applicable: frozen, rebuilt, faults, record

and the own scripts and netlist simulations:

| Own check | T30 with R16 |
|---|---|
| netlist simulations | pass: 35 chains flushed; BIST from APB and TAP with a stuck bit reported; no X after minimum resets; blend loop at most 3 clocks |
| floorplan and scan, utilization and channels, idle power, current density, supply maps | pass: chains at most 1,336; channel 37.8 um; idle 6.32 mW, 3.7% of 173.15 mW; 17.9% of the DC limit at worst; worst IR at 1.25 x peak 5.53 mV |
| flat timing | fail: setup -0.149 ns at slow, hold -0.035 ns at fast; core-domain skew 0.668 ns at slow and 0.385 ns at fast, met |
| clock trunks | fail: `u_pipe1`'s trunk, one Metal3 segment at minimum width at the partition's pin |
| stricter antenna deck | fail: 40 markers of rule Ant.b at four places (T24 30 at three) |

After the release, the partition was built again as run R14 from commit
`c0f0a6e` in the project's checkout (the partition's sources and flow are
those of the release) and signed off whole beside the top's new flow:

    SIGNOFF PASS vsc_pipe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

R14 repeats R12c's and R13's databases and figures (`runs/t23_vsc_top.rst`).
Run R15, the same partition built again on this machine from commit
`ba21540`, repeats them too and signed off with the same line and figures
(`runs/t28_vsc_top.rst`, section 7).

The top's run T24 (`runs/t24_vsc_top.rst`), flow of commit `1d1f4e0`, was
signed off in the project's checkout: `make signoff-top` (whole run with
`--record` on CPUs 0 to 9, BIST and idle-window runs beside it, 22:51 to
00:02 UTC on 26 and 27 December), then, after the three pending rows of
release 1.0's open trunk were removed, the whole run once more with its
own output folder:

    SIGNOFF FAIL vsc_top (not signed off): 25 passed; failed: routing, lvs, parasitics; open: mutants, goals; not applicable: frozen, rebuilt, faults, record
    SIGNOFF OPEN vsc_top (not signed off): 29 passed; open: mutants, goals; not applicable: frozen, rebuilt, faults

The three failures of the first line are the stale rows alone (`nothing
fails under the pending row`).

| Check | Partition (R14) | Top (T24) |
|---|---|---|
| design, placement, antenna, drc, corners, grid | pass | pass |
| bench, coverage, gatesim, equiv | pass | pass |
| mutants | pass (28 of 30, 19 of 20) | open: 25 of 30 against 26, 19 of 20 |
| structure, crossings, rtl, macros, size, levels | pass | pass |
| routing, lvs, parasitics | pass | pass: every net whole, LVS clean |
| slack | pass (setup +0.038 ns, hold +0.049 ns) | pass (setup +0.065 ns at slow, hold +0.026 ns at fast) |
| clocks | pass (latency 2.02 ns at slow, slew 56.9 ps) | pass: port registers within 0.429 ns of the mean at slow, clock slew 127.9 ps at typical (latency 4.21 ns at slow) |
| electrical | pass | pass |
| power, ir | render 40.1 mW, IR 0.131%; BIST 49.3 mW, IR 0.124%; idle 0.015 mW | render 209.3 mW with the pipes, IR 0.380%; BIST 170.3 mW, IR 0.276%; idle 166.5 mW |
| goals | pass | open: 1.232 samples per clock |

The own scripts and netlist simulations on T24 with R14 (`make -j2
signoff-own signoff-sim`, 00:02 to 01:10):

| Own check | T24 with R14 |
|---|---|
| floorplan and scan | pass on both levels, placed and final; top chains at most 1,336 registers (limit 1,400) |
| netlist simulations | pass: 35 chains flushed; BIST from APB and TAP with a stuck bit reported; no X after minimum resets; blend loop at most 3 clocks |
| utilization and channels, idle power, current density, supply maps | pass: channel 37.8 um; idle 6.23 mW, 3.5% of 175.79 mW; 27.8% of the DC limit at worst; worst IR at 1.25 x peak 5.69 mV |
| clock trunks | pass: all four trunks joined from gate to pin at the rule |
| flat timing | fail: core-domain skew 1.030 ns at slow against 0.7 (0.413 ns at fast), set by a register whose clock the repair rounds delayed; setup +0.038 ns, hold +0.086 ns at slow, 0.000 ns at fast |
| stricter antenna deck | fail: 30 markers of rule Ant.b at three places, ten each (T22 50 at five: the partition's three gates, 30, and two top gates); T22's two top gates no longer show |

The release's sign-off runs, all from commit `174e36c` in the release
checkout (`runs/release_1_0.rst`): the partition's whole run with
`--record` (05:08 to 06:37 on three CPUs beside the top's flow, then its
BIST and idle-window runs to 07:03) and the top's whole run with
`--record` (07:05 to 07:51 on ten CPUs, its BIST and idle runs beside
it). `record` found the partition's figures equal to R12c's. The last
lines were:

    SIGNOFF PASS vsc_pipe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL vsc_top (not signed off): 24 passed; failed: routing, lvs, parasitics, electrical; open: goals; not applicable: lock, frozen, rebuilt, faults, record

`lock` is not applicable in a clone outside the project's folder; the
same commit's `signoff run --only lock` in the project's checkout passed
at both levels.

| Check | Partition (R13) | Top (T22) |
|---|---|---|
| design, placement, antenna, drc, corners, grid | pass | pass |
| bench, coverage, mutants, gatesim, equiv | pass | pass |
| structure, crossings, rtl, macros, size, levels | pass | pass |
| routing | pass | fail: one net open, `u_pipe3`'s clock trunk |
| lvs | pass | fail: the same net in two pieces |
| parasitics | pass | fail: the same net with partial parasitics at each corner |
| slack | pass (setup +0.038 ns, hold +0.049 ns) | pass (setup +0.043 ns at slow, hold +0.041 ns) |
| clocks | pass (latency 2.02 ns at slow, slew 56.9 ps) | pass: port registers within 0.310 ns of the mean at slow, clock slew 116.6 ps at typical (latency 4.20 ns at slow) |
| electrical | pass | every item passes; failed only on T20's pending row, now removed |
| power, ir | render 40.1 mW, IR 0.131%; BIST 49.3 mW, IR 0.125%; idle 0.015 mW | render 207.3 mW with the pipes, IR 0.400%; BIST 169.4 mW, IR 0.302%; idle 165.4 mW |
| goals | pass | open: 1.232 samples per clock |

The own scripts (`make signoff-own`) and the netlist simulations (`make
signoff-sim`) ran side by side after the sign-off runs, on the release's
databases (each was seen to fail on a bad input, doc/integration.rst
sections 8 and 9):

| Own check | T22 with R13 |
|---|---|
| netlist simulations | pass: 35 chains flushed; BIST from APB and TAP with a stuck bit reported; no X after minimum resets; blend loop at most 3 clocks |
| utilization and channels, idle power, current density, supply maps | pass: partition 53.0% at placement; channel 37.8 um; idle 5.14 mW, 3.0% of the benchmark's 173.72 mW of standard-cell power; current density 24.0% of the DC limit at worst (top Metal1, BIST), partition 17.2% |
| clock trunks | pass in the release run, but blind to the open `u_pipe3` trunk; the check as changed after the release (commit `34a6550`) fails on T22's database at `u_pipe3` alone |
| flat timing | fail: core-domain skew 0.740 ns at slow against 0.7 (0.335 ns at fast); setup -0.076 ns at slow on a reset recovery check into `u_pipe2`; hold +0.071 ns at slow, +0.041 ns at fast |
| stricter antenna deck | fail: 50 markers of rule Ant.b at five gates (T20 38, T19 58, T13 100): the partition's three, as in R12c (30), and two top gates near (2126, 735) um and (2766, 2270) um (20), which were not traced |

`make views` built the hand-off views from the release's databases, and
`make views-check` read them back: every partition session passed, and
every top session failed on the open trunk's partial annotation
(`VIEWS-CHECK FAIL`). Through the partition's Liberty the top reads setup
+0.043 ns and hold +0.045 ns at slow, where flat timing reads -0.076 ns
(the recovery check into `u_pipe2`) and +0.071 ns; at fast +2.493 ns and
+0.043 ns against +2.445 ns and +0.041 ns.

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
| `make ci` | the test command: model self-test, generated cases up to date, the unit benches, `signoff` design, bench, coverage and mutants at both levels (CPUs 5 to 14), the partition through placement with the floorplan check (CPUs 0 to 4), the put-back test on its placed database, and `signoff --early` on both levels |
| `make flow-test-put-back` | sizes and moves cells of the partition's placed database and legalizes them as the repairs on the routed top do (`flow/scripts/eco_changes.tcl`): 40 as a repair round does, 40 after a first legalization as the last repair stage's clock changes are; fails unless the cells put back keep their own orientation and both supply nets pass `check_power_grid` (`flow/tests/put_back.tcl`, about a minute) |
| `make unit` | the four-state unit benches of the clock-domain crossings and held data (`scripts/unit_sims.sh`, Icarus on the RTL and on generic gates, about 54 s) |
| `make bench`, `make bench-pipe` | `signoff run signoff/vsc_top.toml --only lock,design,bench` (the partition's for `bench-pipe`) |
| `make function`, `make function-pipe` | the same with coverage and mutants, as CI runs them; they also run in each level's whole sign-off |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make model` | the Murphi protocol models (needs the Debian package rumur) |
| `make flow-place-LEVEL`, `flow-cts-LEVEL`, `flow-grt-LEVEL`, `flow-route-LEVEL`, `flow-eco-LEVEL`, `flow-fix-LEVEL`, `flow-final-LEVEL` | a level (`vsc_pipe` or `vsc_top`) through that stage into `build/flow/`; a stage reruns only when the content of its inputs changes. `flow-fix-LEVEL` is the top's last repair stage (`flow/scripts/eco_fix_top.tcl`), which the partition does not take. The top reads the partition's final views, or with `PIPE_VIEWS_FROM=cts` those after its clock tree (run T8), or with `placed` those of its placement (CI) |
| `make views` | GDS, LEF, Liberty and SPEF at slow, typical and fast, netlist and SDC of each mode for both levels, in `build/flow/views/`; the SPEF comes from the sign-off runs in `build/signoff/` |
| `make views-check` | reads the views back (LEF and Liberty in OpenROAD, netlist, SPEF and SDC in OpenSTA, one corner and mode a session) and prints the top's slack through the partition's Liberty beside flat timing; `make views-check-test` shows it failing on bad views |
| `make signoff` | both levels from their sources: `signoff run --record` of each level whole, the power and IR runs at the BIST workload and over the idle window (the partition's three on CPUs 12 to 14 while the top is built on 0 to 11, the top's three side by side), then the own scripts (CPUs 0 to 7, the stricter antenna deck beside the others; among them the floorplan and scan check on both levels' placed and final databases) and the netlist simulations (CPU 12) side by side, and each run's verdict. Release 1.0 took 5 h 28 min for it here from an empty build folder, and the views and their read-back 15 min more; run T30 5 h 18 min with the partition's stages and the top's synthesis and floorplan in the build folder. Each level's flow is pinned to its own thread count (`flow/flow.mk`: five for the partition, twelve for the top), at which its results repeat |

`build/` is the output folder; it may be a link to a cache folder.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/common`, `rtl/pipe`, `rtl/top` | SystemVerilog, one module per file |
| `tb/` | testbench and SRAM models |
| `model/` | reference model, cycle estimate, case generator, Murphi models |
| `tests/cases/` | generated stimulus and expected tiles |
| `flow/` | constraints, OpenROAD-flow-scripts configurations and hooks, floorplan check, the put-back test (`flow/tests/`) |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs, run records and pictures |
