=================================
Riverton-VSC Integration Notes
=================================

1 Block
=======

Riverton-VSC is delivered as the hard macro ``vsc_top``, which contains four
placements of the hardened partition ``vsc_pipe``, in IHP SG13G2. The top's
die is 4,769.28 x 2,706.48 um, larger than the planned 3,500 x 2,220 um, and
the top's sign-off limits hold it at that size. AXI4 is on the north edge,
commands on the west
edge, the tile stream on the east edge, and APB, JTAG, test, clock and reset on
the south edge. Port definitions and behaviour are given in the Riverton-VSC
Interface Specification. Sizes, budgets and reset lengths are derived in the
Riverton-VSC Specification.

2 Clocks
========

The block needs three clocks from the chip, asynchronous to each other. The
table below gives their sources and periods.

====== ============================== ======== ======================================
Clock  Source                         Period   Notes
====== ============================== ======== ======================================
clk    Core clock of the renderer     8.51 ns  Shared with the AXI4 memory controller,
                                               the command processor and the display
                                               compositor. Must run during rst_n.
pclk   APB clock of the host bus      20 ns    Must run during presetn.
tck    JTAG clock of the chip TAP     50 ns    Must run during trst_n.
====== ============================== ======== ======================================

In scan shift every clock is driven at 40 ns. All three clocks enter at the
south end of the spine. The core-domain skew across both levels is held to
0.7 ns inside the block, and the chip's clock tree must present ``clk`` to
the block pin with the insertion delay stated in the Liberty view.

Near the die centre ``clk`` feeds the root clock gates listed below, each a
scan-enabled ``sg13g2_slgcp_1`` behind the wrapper ``vsc_clock_gate``. Every
gated branch carries its own latency from its root, so an idle block stops
its whole tree. The enables and their timing are given in the Riverton-VSC
Specification, section 3.2.

===================================== ===================================================
Gate                                  Clocks
===================================== ===================================================
``u_clkrst.g_gate[N].u_gate``         Partition ``u_pipeN``, through its trunk
``u_clkrst.g_gate[N].u_link_gate``    Boundary registers of ``u_pipeN`` in the top
``u_clkrst.u_walk_gate``              ``u_walk``
``u_clkrst.u_setup_gate``             ``u_setup``
``u_clkrst.u_fetch_gate``             ``u_fetch``
``u_clkrst.u_drain_gate``             ``u_drain``
===================================== ===================================================

The command port register, ``u_cmd``, ``u_regs``, ``u_mbist`` and the gate
enables run on the free clock, so the APB registers can be read while the
other units are stopped. ``test_mode`` holds every root gate open and
``scan_en`` is their test enable. A BIST run opens the pipe and link
gates only.

The interfaces on ``clk`` are registered at the block's ports. The input and
output delays that the block was timed with are listed below, and the chip's
timing must not exceed them.

=============== ================= ============
Interface       Ports             Delay
=============== ================= ============
AXI4 read       m_axi_*           4.6 ns
Command stream  cmd_*             3.0 ns
Tile stream     tile_*            3.8 ns
APB3            apb_*             8 of 20 ns
JTAG            jtag_*            10 of 50 ns
Scan            scan_*            10 of 40 ns in shift; 4.0 ns of clk in func and bist
                                  (test_mode and scan_en 1.0 ns, chain 33 8.0 ns of pclk,
                                  chain 34 10.0 ns of tck)
=============== ================= ============

3 Resets
========

All resets are active low, asserted asynchronously and released through
two-stage synchronizers inside the block. The minimum low times, with the
clocks running, are given in the Riverton-VSC Specification, section 9.1.

======= ============================================= ===========================================
Reset   Source                                        Shared with
======= ============================================= ===========================================
rst_n   Core reset of the renderer                    AXI4 memory controller, command processor,
                                                      display compositor
presetn APB bus reset                                 APB bus
trst_n  JTAG reset of the chip TAP                    Chip TAP chain
======= ============================================= ===========================================

``rst_n`` must reach the memory controller, the command processor and the
display compositor together with the block. A burst or a tile cut short by a
core reset is then dropped on both sides. In ``test_mode`` the raw reset ports
bypass the synchronizers, so the chip's test controller drives them directly.

4 Power
=======

The block has one core supply pair, VDD and VSS, at 1.2 V nominal. Each rail
has six taps on TopMetal2, three evenly spaced on each of the north and south
edges, and the chip's grid must connect to all twelve. The block's IR budget
is 1.6% at its peak power, 1.0% inside the partitions and 0.6% at the top,
counted from the taps. The chip's own drop up to the taps is outside this
budget. Peak power is the larger of the benchmark render with brick fills and
the all-macro BIST run, and both are reported in the sign-off reports.

5 Hand-off views
================

5.1 Top
-------

``make views`` builds the views below for ``vsc_top``. The same set is built
for ``vsc_pipe`` for reference.

=========== ============================================================
View        Content
=========== ============================================================
GDS         Layout with the partitions placed, IHP SG13G2 layers
LEF         Abstract with pins, Metal1 to Metal5 and TopMetal1 blockages,
            and the TopMetal2 supply taps
Liberty     Timing models at slow (1.08 V, 125 C), typical (1.20 V, 25 C)
            and fast (1.32 V, -40 C), with the port budgets of section 2
Netlist     Verilog netlist after scan insertion and routing
SPEF        Extracted parasitics of the top at slow, typical and fast
SDC         Constraints for the modes func, shift and bist
=========== ============================================================

Figures in these views that rest on an abstract or typical-only SRAM model are
estimates, and the sign-off reports mark them so.

5.2 Partition
-------------

The top is built on the partition's LEF, Liberty and GDS. Every partition
port lies on the east edge, a short side, between the keep-outs of the tile
SRAM and the transfer table, and each of the four placements turns that edge
to the spine. ``flow/scripts/pins_pipe.tcl`` places the ports in the groups
below, from south to north, each over its share of that band.

============== ================================================================ =====
Group          Ports                                                            Share
============== ================================================================ =====
Clock          ``clk``
Test and BIST  ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[5:0]``,         10%
               ``scan_out[5:0]``, ``bist_*``
Drain          ``drain_*``                                                      20%
Fetch and fill ``fetch_*``, ``fill_valid``, ``fill_data[127:0]``,               30%
               ``fill_slot[3:0]``, ``fill_beat[4:0]``
Work           ``work_*``, ``poly_*``, ``pipe_idle``, ``demand_count``,         40%
               ``fill_count``
============== ================================================================ =====

The clock pin is drawn for the top's trunk, which arrives at double width and
double spacing. ``clk`` is on Metal3, 1.00 x 0.40 um, twice the layer's
minimum width, on the first track above the tile SRAM's keep-out. Metal3
obstructions on both sides keep every other net 0.42 um off it, twice the
minimum spacing, along the pin and for 4 um inside the partition, and the
other ports start 2 um further north. The net from the pin to the root buffer
takes a double width and spacing rule (``clock_pin``) just before global
routing, because the tree builder replaces an earlier rule with its own
spacing-only one. In trial P3 the abstract gives the pin as
``RECT 1957.4 271.54 1958.4 271.94`` on Metal3.

The detailed router draws a net with a rule at default width within three
track pitches of an instance pin. It does so for the last 3.5 um into the
partition's root buffer (trial P3) and at the top's end of each trunk, at
``u_pipeN/clk``. The top's flow therefore encodes every trunk path that the
router left narrow again at full width after its last repair round
(``flow/scripts/trunk_widen.tcl``), and puts no antenna diode on a trunk. On
a copy of run T13 that step widened 11 of 13 narrow paths. The two it left,
at the east partitions, reached a trunk diode that lay 0.28 um from a spine
net. In run T19 the step first widened three paths at ``u_pipe3/clk``, one
of them 0.24 um into the partition's abstract, which sign-off read as a
Metal3 short; it now counts each partition's outline as an obstruction.
After T19's fourth repair round the router had drawn every trunk path at
its rule, and the own trunk check passed on all four trunks (double width,
spacing at least 2.36 times the minimum). In the release (run T22) a
repair round rerouted ``u_pipe3``'s trunk and left it open, 17.6 um of
Metal3 undrawn between the gate and the pin. The flow now follows each
trunk from the gate to the pin after every repair round and after the
last repair stage (``trunk_guard.tcl``), and the own trunk check does the
same on the final database; in run T24 all four trunks are whole.

The fill port carries ``fill_valid``, ``fill_data[127:0]``, ``fill_slot[3:0]``
and ``fill_beat[4:0]``, and has no ready. ``fill_slot`` and ``fill_beat``
replace ``fill_last``. Each beat is written at {``fill_slot``, ``fill_beat``},
so the bricks of one partition may complete in any order and a burst merged
for several pipes reaches each at its own slot. The partition's SDC and pin
groups name the new ports. Run R12c is the first layout built from this RTL,
and its views are the ones that match the current top.

The partition's views assume the clock figures below, from the sign-off run
of R12c (mode ``func``). The latency is the mean arrival at the registers
from the ``clk`` pin, and the Liberty views carry it as the pin's clock-tree
arcs. The top's tree must reach ``u_pipeN/clk`` that much earlier than its
own registers.

=========================== ========= ========== =========
Figure                      Slow      Typical    Fast
=========================== ========= ========== =========
Clock latency, mean (ns)    2.020     1.309      0.909
Port register skew (ns)     0.221     0.124      0.084
Clock slew, worst (ps)                56.9
=========================== ========= ========== =========

The port register skew is the largest distance of a port register's clock
arrival from the mean. The spread between the earliest and latest register
arrival is 0.504 ns in the same report.

The top's own tree, from its sign-off run of T24 (mode ``func``), is
below. Its registers sit about 2 ns behind the root gates, matched to the
partition's registers behind the pipe gates. After the tree is built, the
flow moves each clock gate's input so that the registers behind it reach
the mean arrival of all the top's registers, and puts a buffer beside any
cluster of registers far from its tree driver.

=========================== ========= ========== =========
Figure (top, run T24)       Slow      Typical    Fast
=========================== ========= ========== =========
Clock latency, mean (ns)    4.206     2.618      1.720
Port register skew (ns)     0.429     0.294      0.207
Clock slew, worst (ps)                127.9
=========================== ========= ========== =========

Both meet the specification (0.5 ns and 150 ps). T24's last repair stage
made the three clock buffers above five ``u_fetch/read_data`` registers
one size stronger (0.521 ns at slow before it). Across both levels the
registers spread over 1.030 ns at slow in T24's flat timing, because its
repair rounds delayed the clock of a few top registers for setup and the
partitions' registers sit earlier than the top's; that stands in the open
items (section 10).

The flow now gives the top two repair rounds, whose only clock changes
are fanout splits, and its last repair stage holds the core-domain window
across the levels. The stage takes each top register's clock arrival at
both corners, midway between early and late, and each partition's window
as its clk pin's arrival plus the shortest and longest paths of its own
tree. The partition's tree is measured from its final database with the
repair extraction's corner scaling (run R14: 1.776 to 2.280 ns at slow,
0.787 to 0.994 ns at fast). The window is 0.65 ns wide, 0.05 ns inside
the limit. A partition before it gets buffers ahead of its root gate, an
early group of top registers a buffer ahead of it, and a late group
stronger buffers up its branch, past its clock gates but not on a
partition's branch, kept only where legalization leaves them within
10 um; a clock gate whose registers stay late has its clock input moved
to a net higher up its branch where every register behind it then lies
inside the window. Useful skew for setup follows, only where the register
stays inside the window at both corners. The stage runs three passes,
each on a fresh extraction. In each, timing is read again from the
extraction after every repair, since a repair times the loads that it
touched with no wire, and only the changed cells are legalized, every
other one locked; the repair rounds before it do the same
(``flow/scripts/eco_changes.tcl``). A sized cell or clock buffer that
legalization carries more than 10 um goes back to its master, place and
orientation as they were when the round or pass took its snapshot of the
cells. Legalization gives a cell the orientation of the row that it lands
in, and a cell put back at its own row with another row's orientation
has its supply pins on the other rails, which stops the final report's
power-grid analysis (PSM-0069). ``make flow-test-put-back`` sizes and
moves cells of the partition's placed database, once as a repair round
legalizes them and once after a first legalization as the last repair
stage's clock changes have, and fails unless those put back have their
own orientation and both supply nets pass ``check_power_grid``; the
rounds and the last repair stage end with the same check on both nets. No finished layout has been signed off with
this stage yet.

The partition has six scan chains, which the top passes to its ports
(section 7).

5.3 Build and read-back
-----------------------

Each level's views are written to ``build/flow/views/NAME/`` from the
level's final database and from its sign-off run in ``build/signoff/NAME/``.
They are built, not committed. The files and their sources are listed below,
where CORNER is slow, typ or fast and MODE is func, shift or bist.

================ ==============================================================
File             Source
================ ==============================================================
NAME.gds         Final GDS of the flow
NAME.lef         ``write_abstract_lef`` on the final database
NAME_CORNER.lib  ``write_timing_model``, in a session of its own for each
                 corner, with that corner alone loaded
NAME.v           Final netlist of the flow
NAME_CORNER.spef Sign-off extraction at slow_1p08V_125C, typ_1p20V_25C or
                 fast_1p32V_m40C
NAME.sdc         The flow's constraints, sourced by the func and bist files
NAME.MODE.sdc    Constraints of the mode, from ``flow/sdc``
SHA256SUMS       Checksums of all of the above
================ ==============================================================

``make views`` fails when the sign-off extraction of any corner is missing.
The extraction and the constraints have a stage key of their own, so new
sign-off parasitics rebuild the views. Note that NAME.sdc sources the
sign-off tool's ``sdc.tcl`` for the reference arrival of the port budgets,
so the SDC files read only where that file is installed.

``make views-check`` reads the views back and writes one log a session to
``build/views-check/``. It checks SHA256SUMS. For each level one OpenROAD
session (``views_abstract.tcl``) reads the LEF and the three Liberty files.
The Liberty pins must equal the LEF pins, VDD and VSS included because the
timing model writes them as plain inputs. Each file's nominal voltage and
temperature must match its corner, and the slowest clock-to-output arc must
fall from slow through typical to fast. For each level, corner and mode one
OpenSTA session (``views_timing.tcl``) reads the netlist, that corner's SPEF
and that mode's SDC, and prints the worst setup and hold slack. At the top,
``u_pipe0`` to ``u_pipe3`` are cells of the partition's Liberty at the same
corner. A read error or warning, a loaded driver without parasitics, a
missing file or a missing report line fails the check. The check does not
judge slack, which is judged by sign-off and by ``flat_timing.tcl``, and the
GDS is checked only against its checksum.

In func mode the check also runs ``flat_timing.tcl`` on the views' netlists
and SPEF at each corner, and prints the top's worst slack through the
partition's Liberty beside the flat figure, in the form below (difference is
Liberty minus flat).

::

    figure views: vsc_top  slow func  hold  liberty   -0.043 ns  flat   -0.092 ns  difference  +0.049 ns

``make views-check-test`` copies the partition's views and fails the check
twice, once with the pin ``drain_last`` removed from the slow Liberty file and
once with the slow SPEF cut to 20 MB.

The check was run on views assembled from the partition's views and sign-off
extraction of run R11, and the top's database, netlist and extraction of run
T13. The top's LEF and Liberty were written from the T13 database in one
OpenROAD session a corner, with the top's sign-off SPEF, and the constraints
were those with which T13 was built. It passed in 14 minutes on one CPU.
The table below gives the top's worst slack in func mode.

====== ====== ================ ========== ==========
Corner Check  Through Liberty  Flat       Difference
====== ====== ================ ========== ==========
slow   setup  -1.925 ns        -1.925 ns  0.000 ns
slow   hold   -0.043 ns        -0.092 ns  +0.049 ns
typ    setup  1.628 ns         1.728 ns   -0.100 ns
typ    hold   -0.064 ns        -0.077 ns  +0.013 ns
fast   setup  2.520 ns         2.594 ns   -0.074 ns
fast   hold   -0.092 ns        -0.107 ns  +0.015 ns
====== ====== ================ ========== ==========

The two differences that were traced, with ``report_checks`` on the same
views, come from the port budgets and not from the partition's model. The
budgets count from the register nearest the mean
clock arrival, and with the partitions as Liberty cells their registers
leave the mean. At slow the reference moved from a register in ``u_pipe0``
at 4.22 ns to one in ``u_setup`` at 4.42 ns, so the worst flat hold path
(``m_axi_arready`` to ``u_fetch``, -0.09 ns) reads +0.11 ns through the
Liberty. At typical the worst setup path in both runs starts at
``tile_tready``, whose budget counts from 3.10 ns flat and from 3.20 ns
through the Liberty. The fast differences were not traced. Timing of the top
netlist on the partition's Liberty therefore sees port budgets up to 0.2 ns
away from those of the flat analysis, which is the one that sign-off and
``flat_timing.tcl`` judge.

6 Host duties
=============

The block relies on the host for the following.

* Send VIEW words 0 to 27 before the first TILE of a view. The view must stay
  within the limits of the Riverton-VSC Specification, section 5.4.
* Send VOLUME for every new volume, even at an unchanged address, because the
  cache is tagged by brick coordinates only. Replace the volume in memory only
  after ``FRAME_COUNT`` shows that every tile of the old volume has drained.
* Load the transfer table with 256 TABLE commands after every core reset and
  after every BIST run. A run leaves zeros in the table.
* Send VOLUME and VIEW words 0 to 27 again after every core reset, before the
  next TILE. The reset clears the view and volume registers and every pipe's
  volume dimensions.
* Start BIST only when ``STATUS[2]`` shows the block idle, and read
  ``STATUS[4:3]`` and ``BIST_FAIL`` at the end. A start while the block is busy
  is refused with a status code and can be repeated.
* Retry an APB access that ends with PSLVERR once a read of ``STATUS``
  completes without PSLVERR.
* Place the brick data 512-byte aligned at base + 512*(bx + NBx*(by + NBy*bz)),
  with the brick layout of the Riverton-VSC Interface Specification,
  section 5.2.
* Keep the tile sink able to take beats. The blend stalls when both tile
  buffers of a pipe are full, and the command stream then stops at that pipe's
  next TILE.

7 Test
======

The block has 35 scan chains at the ``scan_in`` and ``scan_out`` ports,
shifted at 25 MHz with ``test_mode`` and ``scan_en`` high. Chains 0 to 23 are
the pipes' chains, six a pipe, with chain 6p + c holding chain c of
``u_pipe<p>``, 24 to 32 the top's clk chains, 33 the pclk
chain and 34 the tck chain. The pipes' chains hold 1,167 or 1,168 flops each
in run R12c, and the top's clk chains 1,334 or 1,335 in runs T19 and T20, so
the top's chains set the shift length. Memory BIST is started
through the chip TAP with the MBIST_START instruction or through APB, as
described in the Riverton-VSC Interface Specification, sections 6.1 and 7.

8 Own sign-off scripts
======================

The targets that ``signoff`` does not measure are checked by the scripts in
``scripts/signoff/``. ``make signoff-own`` runs them in the order below after
the sign-off runs of both levels. It runs every script, whatever the ones
before it gave, prints a summary of all seven and fails if any failed. Each script writes its log to
``build/signoff-own/`` and prints one ``pass`` or ``FAIL`` line per limit. A
missing input, a missing report section or a line that cannot be read is a
failure.

The scripts, their inputs and their limits are listed below. ``NAME`` is
``vsc_top`` or ``vsc_pipe`` and ``OUT`` is a level's sign-off folder,
``build/signoff/NAME``.

=================== ============================================== ===========================================
Script              Reads                                          Limit
=================== ============================================== ===========================================
flat_timing.tcl     both levels' ``OUT/layout/final.v`` and        Setup and hold slack at least 0 in func,
                    ``OUT/parasitics/CORNER.spef``, the top's      shift and bist at slow and fast. Core
                    SDC of each mode                               skew at most 0.7 ns
utilization.tcl     the partition's ``3_place.odb`` and both       Partition utilization 53 +/- 3% at
                    levels' ``6_final.odb``                        placement; the routed figure is reported.
                                                                   Channels between partitions at most 40 um
idle_power.py       ``report.json`` and ``activity/run.log`` of    Idle standard-cell power at most 15% of
                    ``OUT`` and ``OUT.idle``                       the benchmark's
current_density.py  ``ir/NET.current.csv``, ``report.json`` and    Every supply wire and via at most 50% of
                    ``layout/final.odb`` of ``OUT`` and            its DCCURRENTDENSITY at 1.25 times peak
                    ``OUT.bist``                                   power
supply_maps.py      the same as current_density.py, with           None. Writes the IR-drop and
                    ``ir/NET.voltage.csv``                         current-density maps
clock_trunks.py     the top's ``6_final.odb``                      Width and spacing at least twice the
                                                                   layer minimum on every trunk segment
antenna_strict.sh   the top's ``6_final.gds``, partitions inside   No violation of the kit's antenna ratios,
                                                                   diffusion counted only where it is joined
                                                                   at the layer judged
=================== ============================================== ===========================================

The flat timing reads the top netlist with each ``u_pipeN`` bound to the
partition netlist, and the partition SPEF once for each copy with ``-path``.
One corner is loaded per session, so six sessions run. Skew is the spread of
the clock arrival at every ``clk`` register and SRAM clock pin of the top and
all four partitions, taken midway between the early and late arrival.
Utilization counts cells and macros over the core, without fillers, taps and
end caps, on the placed partition before the clock tree, and the figure after
routing is given beside it. ``flow/scripts/core_utilization.tcl`` holds this
count for both this script and the floorplan check, and a database that
already holds clock tree buffers is refused as the judged one.

The power of a window comes from the sign-off power check itself. Besides the
normal runs, ``current_density.py`` and ``supply_maps.py`` need a run of each
level in ``build/signoff/NAME.bist`` whose power workload is the all-macro
BIST run, and ``idle_power.py`` needs a run in ``build/signoff/NAME.idle``
whose power window is ``idle_start_ns`` to ``idle_end_ns`` of the workload
run. The standard-cell power of the block is the top's clock, sequential and
combinational power plus four times the partition's. If the benchmark run's
window reaches into the idle window, the benchmark power is lower than the
render's, and the idle share printed is an upper bound.

The static solve is linear, so current density at 1.25 times peak is found by
scaling each workload's currents by 1.25 times the peak power over that
workload's power. A metal segment is judged on the width of the supply shape
that holds it, and a via on the sum of the currents through all its cuts, in
mA per cut. The resistors that the solver places inside standard-cell pins
are not supply wires and are left out. The maps are drawn at the same scaled
power and written to ``build/signoff-own/maps/`` as
``NAME.WORKLOAD.ir.png`` and ``NAME.WORKLOAD.density.png``.

The partition abstracts carry no antenna values, so the router's antenna
check at the top cannot see the gate area behind a partition input, nor the
missing diffusion behind a partition output. The kit's antenna deck reads the
whole GDS, but counts a net as protected once any diffusion joins it, even
where only a higher metal joins that diffusion. ``antenna_strict.sh`` makes
a copy of the kit's deck at run time in which a layer's area counts unless
diffusion is already joined at that layer, and fails on any violation. Its
own test, ``make signoff-own-antenna_strict-test``, writes three small
layouts: a gate under a 10 x 10 um Metal1 plate and the same plate with a
diode that only Metal2 joins must fail, and a 1 x 1 um plate must pass. The
kit's own deck passes the second of those.

A trunk is every net from a root clock gate in ``u_clkrst`` through repeaters
to the ``clk`` pin of a partition. Spacing is measured to other nets' wires,
supply wires and partition pins on the same layer. Metal1 carries only the
pin access at the gate and is reported, not judged. Via enclosures and cell
obstructions are not judged either.

9 Netlist and four-state simulations
====================================

The simulations below cover the test and reset structures that the sign-off
command does not trace, and the blend loop bound. ``make signoff-sim`` runs them after the sign-off
command, in the order of the table below, stops at the first failure and
prints one summary line per check. Each check writes its logs to
``build/signoff-sim/``. The final netlists are taken from
``SIM_PIPE_NETLIST`` and ``SIM_TOP_NETLIST``, which default to the sign-off
runs' ``build/signoff/vsc_pipe/layout/final.v`` and
``build/signoff/vsc_top/layout/final.v``. A missing or empty netlist fails
the check.

The table lists each check with the design it runs on and its pass condition.

============== ================================= ==========================================
Target         Design                            Pass condition
============== ================================= ==========================================
sim-scan-pipe  partition netlist                 every chain flushes with the traced length
sim-scan-top   top netlist with four partitions  every chain flushes with the traced length
sim-bist       top netlist with four partitions  APB and TAP runs pass, a stuck bit is found
sim-reset-x    RTL, then both netlists           no control output is X or Z after reset
sim-blend      top RTL with four partitions      read to write-back of a pixel within 5 clocks
============== ================================= ==========================================

The netlist simulations use Verilator with zero-delay cell models that Yosys
writes from the kit's typical Liberty at run time. Yosys leaves out the two
latch-based clock gates, so ``sg13g2_slgcp_1`` and ``sg13g2_lgcp_1`` are
modelled in ``tb/netlist/sg13g2_clock_gates.v``. The SRAM macros use the
models in ``tb/models``. Every netlist run starts from random register
contents.

9.1 Scan chain flush
--------------------

``scripts/signoff/sim_chains.py`` traces each chain in the netlist from its
``scan_in`` bit along the SCD pins of the scan flops to its ``scan_out`` bit.
Buffers and inverters are followed, and at the top each partition is entered
through its own scan ports, so chain 6p+c of the top holds chain c of
``u_pipe<p>``. A chain that branches, loops or ends on another port fails the
trace, and so does any register that is on no chain. The number of chains
is the width of the netlist's ``scan_in`` port, which ``scan_out`` must
match, and the flush testbench is built to that width. The expected shift
latency is the register count, because falling-edge registers lead their
chain.

The flush holds ``test_mode`` and ``scan_en`` high and every reset inactive,
and drives ``clk``, ``pclk`` and ``tck`` with one 40 ns clock. Each chain is
loaded with 0011 repeated until the longest chain is full, then with zeros and
a single one, placed two cycles later on each chain so that swapped chains of
equal length fail. Every bit that leaves ``scan_out`` is compared, and the
latency that explains the whole stream is measured and must equal the traced
length.

9.2 Memory BIST
---------------

``tb/netlist/vsc_bist_tb.sv`` releases the resets after their minimum
lengths and runs March C- three times: from ``BIST_CONTROL``, from the
MBIST_START instruction, and from ``BIST_CONTROL`` with a stuck-at-1 bit in
one macro model (``+fault_macro`` and ``+fault_bit``, by default bit 5 of
macro 6, the transfer table of pipe 1). The first two runs must end done,
passed, with status code 1 and no fail flag in both ``STATUS`` and
MBIST_STATUS. The third must report exactly the faulty macro's flag and
passed low on both interfaces. The macro models also check the rule on
``*_BIST_EN`` changes.

9.3 Four-state reset
--------------------

The RTL of ``vsc_top`` with its partitions runs in Icarus, where every
register starts at X. The same testbench then runs on the final netlists
with the kit's Verilog cell models. All three resets are asserted before the
first clock edge and released after exactly their minimum lengths (4 clk,
5 pclk and 4 tck cycles). The inputs stay idle, with ``tile_tready`` high and
``jtag_tms`` high. From the last release on, for 64 clk cycles, each control
output is sampled on every falling edge of clk, pclk and tck and must be
0 or 1. An RTL assertion that fails also fails the check.

The control outputs are those that a receiver samples in every cycle.
Payload is qualified by a valid, a ready or the shift mode and is only
counted in the log. In the netlists ``scan_out`` carries the last register
of each chain, which may be a data register without reset.

================================================ =========================================
Output                                           Kind
================================================ =========================================
m_axi_arvalid, m_axi_rready                      control, AXI4 handshake
cmd_ready                                        control, command stream handshake
tile_tvalid                                      control, AXI4-Stream handshake
apb_pready, apb_pslverr                          control, sampled by the APB master
jtag_tdo                                         control, no output enable at the block
m_axi_araddr, m_axi_arid, m_axi_arlen,           payload, qualified by m_axi_arvalid
m_axi_arsize, m_axi_arburst
tile_tdata, tile_tlast, tile_tuser               payload, qualified by tile_tvalid
apb_prdata                                       payload, qualified by apb_pready
scan_out[34:0]                                   payload, read by the tester only in shift
================================================ =========================================

9.4 Blend loop
--------------

The final netlist no longer holds the RTL assertion on the blend loop, so the
loop is measured at the tile SRAM pins. ``tb/netlist/vsc_blend_monitor.sv`` is
bound to every ``RM_IHPSG13_2P_512x32_c2_bm_bist`` instance and runs with the
self-checking testbench's ``+test=workload`` on the top RTL around four
copies of the partition's netlist. For each port B write it counts the clocks
since the last port A read of the same word, which is the blend read of that
pixel because the drain reads only the other buffer. Every write must follow
a read within 5 clocks, each of the four macros must see writes, and the
workload must pass. Judging starts at the first cycle with both ports idle,
because the random start can write before reset has acted.

9.5 Results
-----------

The checks ran on the final netlists of runs R14 and T24 (the current RTL)
with ``make signoff-sim`` and printed the summary lines below (run times
with the simulations on one CPU beside a sign-off run).

============== ========================================================= ==========
Target         Result                                                    Run time
============== ========================================================= ==========
sim-scan-pipe  6 chains of 1,167 or 1,168 registers flushed               84 s
sim-scan-top   35 chains of 62, 94, 1,167, 1,168, 1,335 and 1,336        440 s
               registers flushed
sim-bist       APB and TAP runs pass, the stuck bit in macro 6 is         521 s
               reported
sim-reset-x    No control output of the RTL or the netlists is X or Z     54 s
               after minimum resets
sim-blend      Read to write-back at most 3 clocks against 5, 4 pipes     351 s
============== ========================================================= ==========

10 Open items
=============

The block is not yet signed off at the top. Each open item stands in the
project's pending list with its figure, and the table below repeats them as
last measured. Run T24 (the top, commit c0f0a6e's RTL with the flow of
commit 1d1f4e0) with run R14 (the partition) meets setup (+0.065 ns at
slow), hold (+0.026 ns), the clock, electrical, routing, LVS and DRC
checks at the top, and passes every check in the partition. The current
RTL (commits a040f7e and 7081e13) has no signed-off top layout: run T26
reached GDS and missed setup and the core-domain window at its last
repair stage's extraction.

=============================== ==================================================== ========
Item                            Last figure                                          Run
=============================== ==================================================== ========
Top layout on the current RTL   none signed off; T26 setup -0.501 ns at slow         T26
Mutants, top                    25 of 30 caught against 26                           T24
Throughput                      1.232 samples per clock against 1.6                  bench
Core-domain skew, flat          1.030 ns at slow against 0.7 ns (0.413 ns at fast)   T24
Stricter antenna deck           30 markers at three places (T22 50 at five)          T24
=============================== ==================================================== ========
