// ============================================================================
// vsc_sram_2p512x32.sv : tile buffer SRAM, two-port 512 x 32, with BIST
// ============================================================================

module vsc_sram_2p512x32 (
  input  logic        clk,

  // functional port A
  input  logic        a_read_enable,
  input  logic        a_write_enable,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_write_data,
  output logic [31:0] a_read_data,

  // functional port B
  input  logic        b_read_enable,
  input  logic        b_write_enable,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_write_data,
  output logic [31:0] b_read_data,

  // BIST, one port under test at a time
  input  logic        bist_en,
  input  logic        bist_port_b,
  input  logic        bist_enable,
  input  logic        bist_write_enable,
  input  logic        bist_read_enable,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data
);

  logic bist_enable_a;
  logic bist_enable_b;

  // BIST port select
  assign bist_enable_a = bist_enable & ~bist_port_b;
  assign bist_enable_b = bist_enable & bist_port_b;

  // Both ports switch to their BIST pins together. The port not under test
  // keeps its memory enable low, so it neither reads nor writes.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_read_enable | a_write_enable),
    .A_WEN       (a_write_enable),
    .A_REN       (a_read_enable),
    .A_ADDR      (a_addr),
    .A_DIN       (a_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_enable_a),
    .A_BIST_WEN  (bist_write_enable),
    .A_BIST_REN  (bist_read_enable),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({32{bist_data}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_read_enable | b_write_enable),
    .B_WEN       (b_write_enable),
    .B_REN       (b_read_enable),
    .B_ADDR      (b_addr),
    .B_DIN       (b_write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (b_read_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_enable_b),
    .B_BIST_WEN  (bist_write_enable),
    .B_BIST_REN  (bist_read_enable),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  ({32{bist_data}}),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule
