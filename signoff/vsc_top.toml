# ============================================================================
# vsc_top.toml : sign-off configuration of the top level
# ============================================================================

include  = "signoff/vsc_top.limits.toml"
design   = "design.json"
patience = 6

# ----------------------------------------------------------------------------
# Views from the flow
# ----------------------------------------------------------------------------
[files]
synth = "build/flow/vsc_top/results/ihp-sg13g2/vsc_top/base/1_2_yosys.v"
odb   = "build/flow/vsc_top/results/ihp-sg13g2/vsc_top/base/6_final.odb"
gds   = "build/flow/vsc_top/results/ihp-sg13g2/vsc_top/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/sdc/vsc_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/vsc_top.shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["flow/sdc/vsc_top.bist.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/vsc_tb_sram_pkg.sv", "tb/models/vsc_tb_bist_enable_check.sv", "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/vsc_tb_sram_pkg.sv", "tb/models/vsc_tb_bist_enable_check.sv", "tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/vsc_tb_sram_pkg.sv", "tb/models/vsc_tb_bist_enable_check.sv", "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "vsc_pipe"
lef  = "build/flow/vsc_pipe/results/ihp-sg13g2/vsc_pipe/base/vsc_pipe.lef"
gds  = "build/flow/vsc_pipe/results/ihp-sg13g2/vsc_pipe/base/6_final.gds"
lib  = { slow = "build/flow/vsc_pipe/results/ihp-sg13g2/vsc_pipe/base/vsc_pipe_slow.lib", typical = "build/flow/vsc_pipe/results/ihp-sg13g2/vsc_pipe/base/vsc_pipe_typ.lib", fast = "build/flow/vsc_pipe/results/ihp-sg13g2/vsc_pipe/base/vsc_pipe_fast.lib" }

# ----------------------------------------------------------------------------
# Test structures added after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement"

# ----------------------------------------------------------------------------
# Scan ports outside shift mode
# ----------------------------------------------------------------------------
# In func and bist the scan ports are timed only through the idle scan muxes;
# the SDC gives them half the core period, which this entry holds.
[[timing.port]]
name      = ["scan_*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
