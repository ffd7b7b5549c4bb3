// ============================================================================
// RM_IHPSG13_1P_256x32_c2_bm_bist.sv : behavioural model, 256x32 one-port SRAM
// ============================================================================

`timescale 1ns/1ps

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  import vsc_tb_sram_pkg::*;

  localparam int WORDS = 256;
  localparam int BITS  = 32;

  logic [BITS-1:0] memory [WORDS];
  logic [BITS-1:0] read_data;
  string           path;
  int              index;
  bit              faulty;
  int              epoch_seen;

  assign A_DOUT = read_data;

  // ----------------------------------------------------------------------------
  // Power-up contents
  // ----------------------------------------------------------------------------
  initial begin
    path  = $sformatf("%m");
    index = macro_index(path, 2);
    macro_paths.push_back(path);
    macro_indices.push_back(index);
    for (int i = 0; i < WORDS; i++)
      memory[i] = $urandom;
    read_data = $urandom;
  end

  // ----------------------------------------------------------------------------
  // One access: masked write, then read (write-through returns the new word)
  // ----------------------------------------------------------------------------
  task automatic access(input logic enable, input logic write, input logic read,
                        input logic [7:0] addr, input logic [BITS-1:0] data,
                        input logic [BITS-1:0] mask, input bit bist);
    follow_fault();
    if (enable && write) begin
      memory[addr] = (memory[addr] & ~mask) | (data & mask);
      // a coupled fault also writes the same bit of the word at addr ^ 1
      if (faulty && fault_coupled && mask[fault_bit])
        memory[addr ^ 1][fault_bit] = data[fault_bit];
    end
    if (enable && read) begin
      logic [BITS-1:0] word;
      word = memory[addr];
      if (faulty && !fault_coupled)
        word[fault_bit] = fault_value;
      // Nonblocking, so that capture flops on this edge still see the old word.
      read_data <= word;
      if (bist)
        bist_reads++;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Fault selection follows the testbench
  // ----------------------------------------------------------------------------
  // Also called at every access, because a gated clock can miss a change.
  task automatic follow_fault();
    if (fault_epoch != epoch_seen) begin
      epoch_seen = fault_epoch;
      faulty     = fault_active && fault_selects(path, index) && fault_bit < BITS;
      if (faulty) begin
        fault_claims++;
        fault_claimed_index = index;
      end
    end
  endtask

  // every edge of the pipe's gated clock is counted for the root gate check
  always @(posedge A_CLK) begin
    follow_fault();
    count_clock_edge(index);
  end

  // ----------------------------------------------------------------------------
  // Functional and BIST ports
  // ----------------------------------------------------------------------------
  always @(posedge A_CLK)
    if (!A_BIST_EN)
      access(A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM, 1'b0);

  always @(posedge A_BIST_CLK)
    if (A_BIST_EN)
      access(A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM, 1'b1);

  // ----------------------------------------------------------------------------
  // BIST_EN changes only with both enables low one cycle either side
  // ----------------------------------------------------------------------------
  vsc_tb_bist_enable_check u_check (
    .clk        (A_CLK),
    .bist_en    (A_BIST_EN),
    .functional (A_MEN),
    .enabled    (A_MEN || A_BIST_MEN)
  );

endmodule
