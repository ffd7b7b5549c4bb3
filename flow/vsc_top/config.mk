# ==============================================================================
# config.mk : vsc_top settings for OpenROAD-flow-scripts
# ==============================================================================

LEVEL_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT   := $(abspath $(LEVEL_DIR)/../..)
LIB_DIR   := $(FLOW_HOME)/platforms/ihp-sg13g2/lib

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export PLATFORM           = ihp-sg13g2
export DESIGN_NAME        = vsc_top
export DESIGN_NICKNAME    = vsc_top
export VERILOG_FILES     ?= $(PROJECT)/rtl/common/vsc_pkg.sv \
                             $(filter-out %/vsc_pkg.sv,$(sort $(wildcard $(PROJECT)/rtl/common/*.sv))) \
                             $(sort $(wildcard $(PROJECT)/rtl/top/*.sv))
export SDC_FILE           = $(PROJECT)/flow/sdc/vsc_top.sdc
export LEVEL_SDC          = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang

# ------------------------------------------------------------------------------
# Partition views and corners
# ------------------------------------------------------------------------------
# vsc_pipe comes in as a hard block through its abstract views (see
# flow.mk for the stage they come from), one timing view per corner.

PIPE_VIEWS ?= $(PROJECT)/build/flow/vsc_pipe/results/ihp-sg13g2/vsc_pipe/base

export ADDITIONAL_LEFS = $(PIPE_VIEWS)/vsc_pipe.lef
# The GDS is always the routed partition's, whichever stage gave the views.
PIPE_GDS ?= $(PROJECT)/build/flow/vsc_pipe/results/ihp-sg13g2/vsc_pipe/base/6_final.gds
export ADDITIONAL_GDS  = $(PIPE_GDS)
export ADDITIONAL_LIBS = $(PIPE_VIEWS)/vsc_pipe_slow.lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(PIPE_VIEWS)/vsc_pipe_slow.lib
export FAST_LIB_FILES = $(LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(PIPE_VIEWS)/vsc_pipe_fast.lib
export LIB_FILES      = $(SLOW_LIB_FILES)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_SCRIPT            = $(PROJECT)/flow/scripts/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export SYNTH_BLACKBOXES        = vsc_pipe
export ABC_AREA                = 1
export ABC_CLOCK_PERIOD_IN_PS  = 8510
export CLOCK_GATE_MIN_FLOPS    = 8

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Two columns of two partitions (1,958.40 x 1,315.44 um each) meet a
# vertical spine of top logic. The first top synthesis gives 59,073 cells of
# 988,293 um2 without the ABC buffers and 11,183 flops, which scan and
# placement repair take to about 1,300,000 um2. At 60% in the spine that is
# 2,170,000 um2 over the core height of 2,668.68 um (two partitions and one
# 37.80 um channel, 706 rows), so the spine is 812.16 um wide. A margin of
# about 20 um on every side holds the ports and the supply taps.
export DIE_AREA           = 0 0 4769.28 2706.48
export CORE_AREA          = 20.16 18.90 4749.12 2687.58
export MAKE_TRACKS        = $(PROJECT)/flow/scripts/tracks.tcl
export FASTROUTE_TCL      = $(PROJECT)/flow/scripts/routing_layers_top.tcl
export REMOVE_ABC_BUFFERS = 1
export LAYER_PARASITICS_FILE = $(PROJECT)/flow/scripts/rc_top.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/scripts/scan_replace.tcl
export IO_CONSTRAINTS     = $(PROJECT)/flow/scripts/pins_top.tcl

export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/scripts/macros_top.tcl
export MACRO_KEEPOUT       = 2
export MACRO_PLACE_HALO    = $(MACRO_KEEPOUT) $(MACRO_KEEPOUT)
export MACRO_CHANNEL       = 40
export TAPCELL_TCL         = $(PROJECT)/flow/scripts/rows.tcl
export PDN_TCL             = $(PROJECT)/flow/scripts/pdn_top.tcl
export POST_PDN_TCL        = $(PROJECT)/flow/scripts/taps_top.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export IO_PLACER_H                   = Metal3 Metal5
export IO_PLACER_V                   = Metal2 Metal4
export PLACE_DENSITY                 = 0.60

# The first timing-driven iteration of global placement did not finish its
# repair_design pass over 71,771 nets in eight minutes, so the top places
# for wirelength and routability and leaves repair to the resize step.
export GPL_TIMING_DRIVEN             = 0
export GPL_ROUTABILITY_DRIVEN        = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(PROJECT)/flow/scripts/place_settings.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT)/flow/scripts/scan_stitch.tcl
# Nine chains on the core clock, one on pclk and one on tck. The floorplan
# check holds their length.
export SCAN_CHAINS                   = 24:clk 25:clk 26:clk 27:clk 28:clk 29:clk 30:clk 31:clk 32:clk \
                                       33:pclk 34:tck
export POST_GLOBAL_PLACE_TCL         = $(PROJECT)/flow/scripts/capture_flops.tcl
export POST_DETAIL_PLACE_TCL         = $(PROJECT)/flow/scripts/place_repair_top.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The Liberty fanout limit of 8 binds the tree too, so leaf clusters hold at
# most eight sinks. The tree builder delays the top's registers to meet the
# partitions' registers, whose latency it reads as max_clock_tree_path from
# the views, so the views must come from a partition whose own tree is built.
#
# Tree trials from run T17's placement (final partition views): buffers
# every 100 um, as T17 had them, put the top's registers at 4.4 to 5.3 ns at
# slow, since a sg13g2_buf_16 costs about 0.12 ns a stage on any length;
# every 300 um took 0.6 ns off (3.7 to 4.6 ns) and 700 of the 5,047 clock
# buffers, and every 600 um nearly doubled the hold buffers (1,976). With
# sg13g2_buf_8 in place of sg13g2_buf_16 the tree's buffers take half the
# area (about 100,000 um2 of the spine's 1.6 mm2 of cells), the hold repair
# 1,039 buffers in place of 1,195, and setup after the tree's repair reads
# -0.964 ns in place of -1.094 ns. sg13g2_buf_4 was offered as well and not
# chosen.
export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   = 60
export CTS_BUF_DISTANCE       = 300
export CTS_BUF_LIST           = sg13g2_buf_8
# clock_gate_push.tcl copies inferred clock gates with little enable slack
# to the leaves of their trees when CLOCK_GATE_PUSH_SLACK is set. It is left
# off: in the tree trial with a limit of 1.0 ns it copied 63 gates to 476
# leaves, and the tree's repair then ended at -1.064 ns and -161.8 ns of TNS,
# against -1.002 ns and -27.4 ns without it, since every enable then drives
# up to sixteen gates. The enables' worst paths began at u_fetch's request
# flags, which the RTL now registers at the source (fetch_idle).
export PRE_CTS_TCL            = $(PROJECT)/flow/scripts/clock_top.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT)/flow/scripts/post_cts_top.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Layer adjustments come from FASTROUTE_TCL at the floorplan. The abstracts
# carry no antenna values, so a diode is fixed beside every partition pin
# before global routing, and after detailed routing the router repairs
# again with a 10% margin for the pins' own Metal1 (antenna_top.tcl).

export MIN_ROUTING_LAYER            = Metal2
export MAX_ROUTING_LAYER            = Metal5
# With the wire values of rc_top.tcl, run T13's global route read -1.48 ns
# where sign-off read -1.80 ns. The rest is the router's detours and
# diodes, so every repair of the top keeps that much setup in hand.
export SETUP_SLACK_MARGIN           = 0.30
export HOLD_SLACK_MARGIN            = 0.05
# Run T11 repaired slew and capacitance to the limits themselves, and
# sign-off's extraction of the routed top then found 345 slew and 168
# capacitance pins over (worst 882.6 fF against 600 on an output buffer,
# and 4.17 ns of slew behind a diode-laden net), against 45 in the flow's
# own final report. Every repair_design of the top holds 20% inside them.
export SLEW_MARGIN                  = 20
export CAP_MARGIN                   = 20
export PRE_GLOBAL_ROUTE_TCL         = $(PROJECT)/flow/scripts/antenna_top.tcl
export POST_DETAIL_ROUTE_TCL        = $(PROJECT)/flow/scripts/antenna_top.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export ECO_DATA_REPAIR              = paths

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------
# Decap cells break rule M1.b beside the rails, so only fill cells are used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
