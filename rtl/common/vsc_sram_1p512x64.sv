// ============================================================================
// vsc_sram_1p512x64.sv : 512x64 single-port SRAM with BIST port
// ============================================================================

module vsc_sram_1p512x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic        read_enable,
  input  logic [8:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        bist_en,
  input  logic        bist_enable,
  input  logic        bist_write_enable,
  input  logic        bist_read_enable,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data
);

  // The macro selects its BIST port internally while A_BIST_EN is high.
  // A_BIST_CLK shares the functional clock net so that both paths see one tree.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_enable),
    .A_BIST_WEN  (bist_write_enable),
    .A_BIST_REN  (bist_read_enable),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({64{bist_data}}),
    .A_BIST_BM   ({64{1'b1}})
  );

endmodule
