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

# ----------------------------------------------------------------------------
# Power workload
# ----------------------------------------------------------------------------
# Power and IR are judged over the benchmark render. The all-macro BIST run
# and the idle window are second runs with other values of these entries.
[vars]
workload   = "test=workload"
power_from = "render_start_ns"
power_to   = "render_end_ns"

[power]
workload = "$workload"
from_ns  = "$power_from"
to_ns    = "$power_to"

# ----------------------------------------------------------------------------
# Coverage exclusions, code that no input reaches
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "vsc_blend"
text   = ["entry_go = 1'b1;"]
reason = "u_classify ends every TABLE_WRITE token, so no token of kind 3 reaches the blend"

[[coverage.exclude]]
module = "vsc_raster"
text   = ["end else if (polygon_is_last) begin"]
reason = "the setup sets last on every empty descriptor, so the arm for an empty descriptor that is not last is never taken"

[[coverage.exclude]]
module = "vsc_fetch"
text   = ["default: begin"]
reason = "the stage register only takes its five named values, so the default arm is never taken"

# ----------------------------------------------------------------------------
# Constant outputs and unread inputs (interface, AXI4 read master, APB
# registers and command formats)
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["m_axi_arburst", "m_axi_arlen", "m_axi_arsize"]
reason = "every read is one 512-byte brick: INCR bursts of 32 beats of 16 bytes, so burst type, length and size are fixed"

[[allow]]
what   = "unread_input"
names  = ["apb_penable", "apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]",
          "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
          "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
          "apb_pwdata[30]", "apb_pwdata[31]",
          "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]"]
reason = "the bridge takes an access from its first cycle with psel high, whatever penable says; the two writable registers (BIST_CONTROL, CONTROL) hold bit 0 alone; command bits 59:50 are unused by every opcode"

# ----------------------------------------------------------------------------
# Clock-domain crossings (specification section 3.3)
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request", "u_regs.acknowledge", "u_tap.start_request", "u_tap.status_request", "u_mbist.tap_start_acknowledge", "u_mbist.tap_status_acknowledge"]
reason = "request and acknowledge levels of the four-phase handshakes, APB to core and back, and TAP to core and back (specification section 3.3), each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn", "trst_n"]
reason = "each domain's reset is asserted asynchronously and released through a two-stage synchronizer of its own (specification section 3.3; interface, resets)"

[[crossing]]
scheme = "reset"
from   = ["u_clkrst.u_core_reset.stage2"]
to     = ["u_clkrst.u_core_state_pclk.stage1", "u_clkrst.u_core_state_pclk.stage2", "u_clkrst.u_core_state_tck.stage1", "u_clkrst.u_core_state_tck.stage2"]
reason = "the core reset clears a capture pair in pclk and in tck asynchronously; each pair's output passes through a two-stage synchronizer of its receiving clock (u_clkrst.u_core_active_pclk, u_clkrst.u_core_active_tck) before the APB bridge or the TAP uses it (specification section 3.3, core reset state to pclk and tck)"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.request_address", "u_apb.request_data", "u_apb.request_write"]
reason = "APB address, data and direction are loaded in pclk in the setup phase, before the request rises, and held until the bridge has seen the acknowledge, and the core reads them only on the synchronized request (specification section 3.3, held data)"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.response_data"]
reason = "the read response is loaded in clk in the clock that raises the acknowledge and held until the next request is taken, with no reset, so a core reset leaves it unchanged while the bridge can still sample the acknowledge high; the APB bridge loads it only on the synchronized acknowledge, two or more pclk edges later (specification section 3.3, held data)"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.tap_status_data"]
reason = "the BIST status is loaded in clk in the clock that raises the status acknowledge and held while it is high, with no reset, so a core reset leaves it unchanged while the TAP can still sample the acknowledge high; the TAP loads it and reads its start-in-progress bit only on the synchronized acknowledge (specification section 3.3, held status)"
