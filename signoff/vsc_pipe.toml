# ============================================================================
# vsc_pipe.toml : sign-off configuration of the slice pipe partition
# ============================================================================

include = "signoff/vsc_pipe.limits.toml"
design  = "designs/vsc_pipe.json"
patience = 4

# ----------------------------------------------------------------------------
# Views from the flow
# ----------------------------------------------------------------------------
[files]
synth = "build/flow/vsc_pipe/results/ihp-sg13g2/vsc_pipe/base/1_2_yosys.v"
odb   = "build/flow/vsc_pipe/results/ihp-sg13g2/vsc_pipe/base/6_final.odb"
gds   = "build/flow/vsc_pipe/results/ihp-sg13g2/vsc_pipe/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/sdc/vsc_pipe.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/vsc_pipe.shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["flow/sdc/vsc_pipe.bist.sdc"]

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

# ----------------------------------------------------------------------------
# Test structures added after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement"

# ----------------------------------------------------------------------------
# Port budgets of the partition, derived in its SDC from the top's timing
# ----------------------------------------------------------------------------
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.6]
driver    = "sg13g2_buf_4"
load_ff   = 20.0
