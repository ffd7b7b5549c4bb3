// ============================================================================
// RM_IHPSG13_2P_512x32_c2_bm_bist.sv : behavioural model, 512x32 two-port SRAM
// ============================================================================

`timescale 1ns/1ps

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  import vsc_tb_sram_pkg::*;

  localparam int WORDS = 512;
  localparam int BITS  = 32;

  logic [BITS-1:0] memory [WORDS];
  logic [BITS-1:0] read_data [2];
  string           path;
  int              index;
  bit              faulty;
  int              epoch_seen;

  // last access of each port, for the same-address check
  realtime         access_time  [2];
  logic [8:0]      access_addr  [2];
  bit              access_write [2];
  bit              access_read  [2];

  assign A_DOUT = read_data[0];
  assign B_DOUT = read_data[1];

  // ----------------------------------------------------------------------------
  // Power-up contents
  // ----------------------------------------------------------------------------
  initial begin
    path  = $sformatf("%m");
    index = macro_index(path, 3);
    macro_paths.push_back(path);
    macro_indices.push_back(index);
    for (int i = 0; i < WORDS; i++)
      memory[i] = $urandom;
    read_data[0] = $urandom;
    read_data[1] = $urandom;
    access_time[0] = -1.0;
    access_time[1] = -1.0;
  end

  // ----------------------------------------------------------------------------
  // One access on one port
  // ----------------------------------------------------------------------------
  // The macro has no conflict handling. When the other port used the same
  // address on the same edge and either side wrote, the read data and the
  // written word are inverted, so that a design relying on them fails the
  // image check.
  task automatic access(input int port, input logic enable, input logic write,
                        input logic read, input logic [8:0] addr,
                        input logic [BITS-1:0] data, input logic [BITS-1:0] mask,
                        input bit bist);
    int  other;
    bit  clash;
    logic [BITS-1:0] word;
    follow_fault();
    other = 1 - port;
    if (!enable || !(write || read))
      return;
    clash = access_time[other] == $realtime && access_addr[other] == addr
            && (write || access_write[other]);
    access_time[port]  = $realtime;
    access_addr[port]  = addr;
    access_write[port] = write;
    access_read[port]  = read;

    if (write) begin
      memory[addr] = (memory[addr] & ~mask) | (data & mask);
      // a coupled fault also writes the same bit of the word at addr ^ 1
      if (faulty && fault_coupled && mask[fault_bit])
        memory[addr ^ 1][fault_bit] = data[fault_bit];
    end
    if (clash) begin
      collisions++;
      if (write && access_write[other])
        memory[addr] = ~memory[addr];
      if (access_read[other])
        read_data[other] <= ~memory[addr];
    end

    if (read) begin
      word = memory[addr];
      if (faulty && !fault_coupled)
        word[fault_bit] = fault_value;
      if (clash)
        word = ~word;
      // Nonblocking, so that capture flops on this edge still see the old word.
      read_data[port] <= word;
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
  // Port A
  // ----------------------------------------------------------------------------
  always @(posedge A_CLK)
    if (!A_BIST_EN)
      access(0, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM, 1'b0);

  always @(posedge A_BIST_CLK)
    if (A_BIST_EN)
      access(0, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM, 1'b1);

  // ----------------------------------------------------------------------------
  // Port B
  // ----------------------------------------------------------------------------
  always @(posedge B_CLK)
    if (!B_BIST_EN)
      access(1, B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_BM, 1'b0);

  always @(posedge B_BIST_CLK)
    if (B_BIST_EN)
      access(1, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM, 1'b1);

  // ----------------------------------------------------------------------------
  // BIST_EN changes only with the port's enables low one cycle either side
  // ----------------------------------------------------------------------------
  vsc_tb_bist_enable_check u_check_a (
    .clk        (A_CLK),
    .bist_en    (A_BIST_EN),
    .functional (A_MEN),
    .enabled    (A_MEN || A_BIST_MEN)
  );

  vsc_tb_bist_enable_check u_check_b (
    .clk        (B_CLK),
    .bist_en    (B_BIST_EN),
    .functional (B_MEN),
    .enabled    (B_MEN || B_BIST_MEN)
  );

endmodule
