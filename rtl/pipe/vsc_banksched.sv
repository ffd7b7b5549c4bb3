// ============================================================================
// vsc_banksched.sv : cache bank reads, fill writes and BIST compare
// ============================================================================

module vsc_banksched
  import vsc_pkg::*;
#(
  parameter int OUTPUT_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         queue_valid,
  input  logic [83:0]  queue_entry,
  output logic         queue_pop,
  output logic [15:0]  reference_release,

  input  logic         fill_valid,
  input  logic [127:0] fill_data,
  input  logic [8:0]   fill_address,

  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_compare,
  input  logic         bist_clear,
  output logic [1:0]   bist_fail,

  input  logic         output_taken,

  output logic         read_valid,
  output logic         read_last,
  output logic [1:0]   read_kind,
  output logic [39:0]  read_data,
  output logic [1:0]   read_cycle,
  output logic [9:0]   read_axis,
  output logic [63:0]  bank0_word,
  output logic [63:0]  bank1_word,

  output logic         idle
);

  // read cycle of a footprint block: the pair axis is the first axis with two
  // blocks, and the remaining two-block axes number the cycles
  function automatic logic [1:0] block_cycle(input logic [1:0] index_zy, input logic [2:0] two);
    logic [1:0] cycle;

    cycle = 2'd0;
    if (two[0]) begin
      case (two[2:1])
        2'b11:   cycle = index_zy;
        2'b01:   cycle = {1'b0, index_zy[0]};
        2'b10:   cycle = {1'b0, index_zy[1]};
        default: cycle = 2'd0;
      endcase
    end else if (two[1] && two[2]) begin
      cycle = {1'b0, index_zy[1]};
    end
    return cycle;
  endfunction

  // ==========================================================================
  // Current request
  // ==========================================================================
  localparam int FLIGHT_WIDTH = $clog2(OUTPUT_DEPTH + 1);

  logic                    current_valid;
  logic [83:0]             current_entry;
  logic [1:0]              cycle_index;
  logic [FLIGHT_WIDTH-1:0] in_flight;

  logic [1:0]  current_kind;
  logic        current_sample;
  logic [1:0]  block   [3];
  logic [2:0]  two;
  logic [2:0]  cross_brick;
  logic [2:0]  low;
  logic [2:0]  high;
  logic [3:0]  slot    [8];
  logic        parity;
  logic [1:0]  last_cycle;

  assign current_kind   = current_entry[83:82];
  assign current_sample = (current_kind == FILTERED_SAMPLE);

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      block[axis] = current_entry[32 + 6*axis +: 2];
      two[axis]   = current_entry[34 + 6*axis];
      cross_brick[axis] = current_entry[35 + 6*axis];
      low[axis]   = current_entry[36 + 6*axis];
      high[axis]  = current_entry[37 + 6*axis];
    end
    for (int d = 0; d < 8; d++) begin
      slot[d] = current_entry[50 + 4*d +: 4];
    end
  end

  assign parity = block[0][0] ^ block[1][0] ^ block[2][0];

  always_comb begin
    case (two)
      3'b011, 3'b101, 3'b110: last_cycle = 2'd1;
      3'b111:                 last_cycle = 2'd3;
      default:                last_cycle = 2'd0;
    endcase
  end

  // ==========================================================================
  // Issue
  // ==========================================================================
  // Fill beats and BIST own both banks for their cycle. Issue also waits for
  // room in the filter's output buffer, because nothing after the banks stalls.
  logic issue;
  logic finish;
  logic advance;
  logic is_last;

  assign is_last   = !current_sample || (cycle_index == last_cycle);
  assign issue     = current_valid && !fill_valid && !bist_en &&
                     (in_flight != FLIGHT_WIDTH'(OUTPUT_DEPTH));
  assign finish    = issue && is_last;
  assign advance   = !current_valid || finish;
  assign queue_pop = advance && queue_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      cycle_index   <= '0;
    end else if (advance) begin
      current_valid <= queue_valid;
      cycle_index   <= '0;
    end else if (issue) begin
      cycle_index   <= cycle_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      current_entry <= queue_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + FLIGHT_WIDTH'(finish) - FLIGHT_WIDTH'(output_taken);
    end
  end

  assign idle = !current_valid && (in_flight == '0);

  // slots released once the last read of a sample has issued
  always_comb begin
    reference_release = '0;
    if (finish && current_sample) begin
      for (int d = 0; d < 8; d++) begin
        if ((3'(d) & ~cross_brick) == 3'b000) begin
          reference_release[slot[d]] = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Read addresses
  // ==========================================================================
  logic [8:0] read_address [2];
  logic [1:0] read_bank;

  always_comb begin
    read_address[0] = '0;
    read_address[1] = '0;
    read_bank       = '0;
    for (int k = 0; k < 8; k++) begin
      logic [2:0] index;
      logic [1:0] coordinate [3];
      logic [2:0] neighbour;
      logic       bank_select;

      index     = 3'(k);
      neighbour = index & cross_brick;
      bank_select      = parity ^ index[0] ^ index[1] ^ index[2];
      for (int axis = 0; axis < 3; axis++) begin
        coordinate[axis] = block[axis] + 2'(index[axis]);
      end

      if (((index & ~two) == 3'b000) && (block_cycle(index[2:1], two) == cycle_index)) begin
        read_bank[bank_select]    = 1'b1;
        read_address[bank_select] = read_address[bank_select] |
                             {slot[neighbour], coordinate[2], coordinate[1], coordinate[0][1]};
      end
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================
  // Beat m carries blocks 2m and 2m+1, which sit at word m of opposite banks.
  // Bank 0 takes the low block when block 2m has even parity, m[1] ^ m[3].
  logic        fill_swap;
  logic [63:0] bank_write_data [2];
  logic [63:0] bank_read_data  [2];
  logic        bank_read_enable[2];

  assign fill_swap          = fill_address[1] ^ fill_address[3];
  assign bank_write_data[0] = fill_swap ? fill_data[127:64] : fill_data[63:0];
  assign bank_write_data[1] = fill_swap ? fill_data[63:0]   : fill_data[127:64];

  assign bank_read_enable[0] = issue && current_sample && read_bank[0];
  assign bank_read_enable[1] = issue && current_sample && read_bank[1];

  vsc_sram_1p512x64 u_bank0 (
    .clk               (clk),
    .enable            (fill_valid || bank_read_enable[0]),
    .write_enable      (fill_valid),
    .read_enable       (bank_read_enable[0]),
    .addr              (fill_valid ? fill_address : read_address[0]),
    .write_data        (bank_write_data[0]),
    .read_data         (bank_read_data[0]),
    .bist_en           (bist_en),
    .bist_enable       (bist_men),
    .bist_write_enable (bist_wen),
    .bist_read_enable  (bist_ren),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data)
  );

  vsc_sram_1p512x64 u_bank1 (
    .clk               (clk),
    .enable            (fill_valid || bank_read_enable[1]),
    .write_enable      (fill_valid),
    .read_enable       (bank_read_enable[1]),
    .addr              (fill_valid ? fill_address : read_address[1]),
    .write_data        (bank_write_data[1]),
    .read_data         (bank_read_data[1]),
    .bist_en           (bist_en),
    .bist_enable       (bist_men),
    .bist_write_enable (bist_wen),
    .bist_read_enable  (bist_ren),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data)
  );

  // capture flops at the macro pin edge, nothing in front of them
  logic [63:0] bank0_capture;
  logic [63:0] bank1_capture;

  always_ff @(posedge clk) begin
    bank0_capture <= bank_read_data[0];
    bank1_capture <= bank_read_data[1];
  end

  assign bank0_word = bank0_capture;
  assign bank1_word = bank1_capture;

  // ==========================================================================
  // Read pipeline, aligned with the capture flops
  // ==========================================================================
  logic        access_valid;
  logic        access_last;
  logic [1:0]  access_kind;
  logic [39:0] access_data;
  logic [1:0]  access_cycle;
  logic [9:0]  access_axis;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      access_valid <= issue;
      read_valid   <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_last  <= is_last;
    access_kind  <= current_kind;
    access_data  <= current_entry[39:0];
    access_cycle <= cycle_index;
    access_axis  <= {parity, high, low, two};

    read_last    <= access_last;
    read_kind    <= access_kind;
    read_data    <= access_data;
    read_cycle   <= access_cycle;
    read_axis    <= access_axis;
  end

  // ==========================================================================
  // BIST compare
  // ==========================================================================
  logic [1:0] compare_delay;
  logic [1:0] expect_delay;
  logic [1:0] mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_delay <= '0;
      expect_delay  <= '0;
    end else begin
      compare_delay <= {compare_delay[0], bist_compare};
      expect_delay  <= {expect_delay[0], bist_data};
    end
  end

  assign mismatch[0] = (bank0_capture != {64{expect_delay[1]}});
  assign mismatch[1] = (bank1_capture != {64{expect_delay[1]}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (bist_clear) begin
      bist_fail <= '0;
    end else if (compare_delay[1]) begin
      bist_fail <= bist_fail | mismatch;
    end
  end

endmodule
