# ==============================================================================
# config.mk : vsc_pipe partition settings for OpenROAD-flow-scripts
# ==============================================================================

LEVEL_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT   := $(abspath $(LEVEL_DIR)/../..)
SRAM_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LIB_DIR   := $(FLOW_HOME)/platforms/ihp-sg13g2/lib

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export PLATFORM           = ihp-sg13g2
export DESIGN_NAME        = vsc_pipe
export DESIGN_NICKNAME    = vsc_pipe
export VERILOG_FILES     ?= $(PROJECT)/rtl/common/vsc_pkg.sv \
                             $(filter-out %/vsc_pkg.sv,$(sort $(wildcard $(PROJECT)/rtl/common/*.sv))) \
                             $(sort $(wildcard $(PROJECT)/rtl/pipe/*.sv))
export SDC_FILE           = $(PROJECT)/flow/sdc/vsc_pipe.sdc
export LEVEL_SDC          = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist \
              RM_IHPSG13_1P_256x32_c2_bm_bist \
              RM_IHPSG13_2P_512x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS  = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES  = $(LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES   = $(LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                         $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export LIB_FILES       = $(SLOW_LIB_FILES)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_SCRIPT            = $(PROJECT)/flow/scripts/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export ABC_AREA                = 1
export ABC_CLOCK_PERIOD_IN_PS  = 8510
export CLOCK_GATE_MIN_FLOPS    = 8

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The first placement held 51,773 cells of 826,982 um2 (scan flops, ties,
# port and repair buffers) beside the four macros' 500,343 um2, so 53% of
# the core is 2,504,400 um2. At 1.5:1 that is 1,938.24 x 1,292.76 um
# (4,038 sites by 342 rows). The south edge then holds bank 1 and the tile
# SRAM (1,470 um) with 468 um to spare. A 10 um margin holds the ports.
export DIE_AREA           = 0 0 1958.40 1315.44
export CORE_AREA          = 10.08 11.34 1948.32 1304.10
export MAKE_TRACKS        = $(PROJECT)/flow/scripts/tracks.tcl
export FASTROUTE_TCL      = $(PROJECT)/flow/scripts/routing_layers.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/scripts/scan_replace.tcl
export IO_CONSTRAINTS     = $(PROJECT)/flow/scripts/pins_pipe.tcl

export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/scripts/macros_pipe.tcl
export MACRO_KEEPOUT       = 40
export MACRO_PLACE_HALO    = $(MACRO_KEEPOUT) $(MACRO_KEEPOUT)
export MACRO_CHANNEL       = 160
export TAPCELL_TCL         = $(PROJECT)/flow/scripts/rows.tcl
export PDN_TCL             = $(PROJECT)/flow/scripts/pdn_pipe.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export IO_PLACER_H                   = Metal3
export IO_PLACER_V                   = Metal2
export PLACE_DENSITY                 = 0.60
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(PROJECT)/flow/scripts/place_settings.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT)/flow/scripts/scan_stitch.tcl
export SCAN_CHAINS                   = 0:clk 1:clk 2:clk 3:clk 4:clk 5:clk
export POST_GLOBAL_PLACE_TCL         = $(PROJECT)/flow/scripts/capture_flops.tcl
export POST_DETAIL_PLACE_TCL         = $(PROJECT)/flow/scripts/place_checks.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4
export HOLD_SLACK_MARGIN = 0.05

include $(LEVEL_DIR)/backend.mk
