=================================
Riverton-VSC Integration Notes
=================================

1 Block
=======

Riverton-VSC is delivered as the hard macro ``vsc_top``, which contains four
placements of the hardened partition ``vsc_pipe``, in IHP SG13G2. The trial
placement of the top has a die of 4,769.28 x 2,706.48 um, larger than the
planned 3,500 x 2,220 um, and the die will be sized again once the top logic
has been reduced. AXI4 is on the north edge, commands on the west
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
south end of the spine. ``clk`` feeds the four root gates of the pipes and the
top's own gates near the die centre. The core-domain skew across both levels
is held to 0.7 ns inside the block, and the chip's clock tree must present
``clk`` to the block pin with the insertion delay stated in the Liberty view.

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
Scan            scan_*            10 of 40 ns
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

``make`` builds the views below for ``vsc_top``. The same set is built for
``vsc_pipe`` for reference.

=========== ============================================================
View        Content
=========== ============================================================
GDS         Layout with the partitions placed, IHP SG13G2 layers
LEF         Abstract with pins, Metal1 to Metal5 and TopMetal1 blockages,
            and the TopMetal2 supply taps
Liberty     Timing model at the slow corner (1.08 V, 125 C) and the fast
            corner, with the port budgets of section 2
Netlist     Verilog netlist after scan insertion and routing
SPEF        Extracted parasitics of the top
SDC         Constraints for the modes func, shift and bist
=========== ============================================================

Figures in these views that rest on an abstract or typical-only SRAM model are
estimates, and the sign-off reports mark them so.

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

The block has 20 scan chains at the ``scan_in`` and ``scan_out`` ports,
shifted at 25 MHz with ``test_mode`` and ``scan_en`` high. Chains 0 to 15 are
the pipes' chains, 16 and 17 the top's clk chains, 18 the pclk chain and 19
the tck chain. The pipes' chains hold about 1,760 flops each after the first
synthesis, and the top's clk chains about 5,500 each in its trial placement.
The plan's 1,200 is not met, and the test time must be planned from these
lengths until the cell count falls. Memory BIST is started
through the chip TAP with the MBIST_START instruction or through APB, as
described in the Riverton-VSC Interface Specification, section 7.
