// ============================================================================
// vsc_sram_1p256x32.sv : transfer table SRAM, 256 x 32, with BIST port
// ============================================================================

module vsc_sram_1p256x32 (
  input  logic        clk,

  // functional port
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [7:0]  addr,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  // BIST port
  input  logic        bist_en,
  input  logic        bist_enable,
  input  logic        bist_write_enable,
  input  logic        bist_read_enable,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data
);

  // The macro selects its BIST pins internally while A_BIST_EN is high.
  // A_BIST_CLK shares the functional clock net so that both modes see one tree.
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable | write_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_enable),
    .A_BIST_WEN  (bist_write_enable),
    .A_BIST_REN  (bist_read_enable),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({32{bist_data}}),
    .A_BIST_BM   ({32{1'b1}})
  );

endmodule
