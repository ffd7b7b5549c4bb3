// ============================================================================
// vsc_voxsel.sv : footprint voxel select from the two banks
// ============================================================================

module vsc_voxsel
  import vsc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        read_valid,
  input  logic        read_last,
  input  logic [1:0]  read_kind,
  input  logic [39:0] read_data,
  input  logic [1:0]  read_cycle,
  input  logic [9:0]  read_axis,
  input  logic [63:0] bank0_word,
  input  logic [63:0] bank1_word,

  output logic        voxel_valid,
  output logic [1:0]  voxel_kind,
  output logic [39:0] voxel_data,
  output logic [63:0] voxels
);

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

  // --------------------------------------------------------------------------
  // Per-voxel source
  // --------------------------------------------------------------------------
  logic [2:0] two;
  logic [2:0] low;
  logic [2:0] high;
  logic       parity;
  logic       read_sample;

  assign two         = read_axis[2:0];
  assign low         = read_axis[5:3];
  assign high        = read_axis[8:6];
  assign parity      = read_axis[9];
  assign read_sample = read_valid && (read_kind == FILTERED_SAMPLE);

  logic [7:0] voxel_load;
  logic [7:0] voxel_byte [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [2:0]  offset;
      logic [2:0]  index;
      logic [2:0]  byte_index;
      logic [63:0] word;

      offset     = 3'(k);
      index      = offset & two;
      byte_index = (offset & high) | (~offset & low);
      word       = (parity ^ index[0] ^ index[1] ^ index[2]) ? bank1_word : bank0_word;

      voxel_load[k] = read_sample && (block_cycle(index[2:1], two) == read_cycle);
      voxel_byte[k] = word[8*byte_index +: 8];
    end
  end

  // --------------------------------------------------------------------------
  // Voxel registers
  // --------------------------------------------------------------------------
  // held across the read cycles of a footprint
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (voxel_load[k]) begin
        voxels[8*k +: 8] <= voxel_byte[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      voxel_valid <= 1'b0;
    end else begin
      voxel_valid <= read_valid && (read_last || (read_kind != FILTERED_SAMPLE));
    end
  end

  always_ff @(posedge clk) begin
    voxel_kind <= read_kind;
    voxel_data <= read_data;
  end

endmodule
