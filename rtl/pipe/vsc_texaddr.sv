// ============================================================================
// vsc_texaddr.sv : footprint, neighbour slots and read request build
// ============================================================================

module vsc_texaddr
  import vsc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         sample_valid,
  output logic                         sample_ready,
  input  logic [2:0]                   sample_kind,
  input  logic [SAMPLE_DATA_WIDTH-1:0] sample_data,

  input  logic                         neighbour_valid,
  input  logic [7:0]                   neighbour_resident,
  input  logic [31:0]                  neighbour_slot,
  output logic                         demand_valid,
  output logic [2:0]                   demand_neighbour,
  output logic [15:0]                  reference_add,

  output logic                         brick_end,
  input  logic                         brick_end_ready,
  output logic                         volume_accept,
  input  logic                         volume_ready,

  output logic                         queue_push,
  output logic [83:0]                  queue_entry,
  input  logic                         queue_full,

  output logic                         idle
);

  // --------------------------------------------------------------------------
  // Input buffer
  // --------------------------------------------------------------------------
  // Two entries keep sample_ready a registered level at one token a clock.
  localparam int TOKEN_WIDTH = 3 + SAMPLE_DATA_WIDTH;

  logic                         head_valid;
  logic                         head_empty;
  logic                         buffer_full;
  logic                         head_pop;
  logic [TOKEN_WIDTH-1:0]       head_token;
  logic [1:0]                   buffer_count;
  logic [2:0]                   head_kind;
  logic [SAMPLE_DATA_WIDTH-1:0] head_data;

  vsc_fifo #(
    .WIDTH (TOKEN_WIDTH),
    .DEPTH (2)
  ) u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (sample_valid),
    .push_data ({sample_kind, sample_data}),
    .pop       (head_pop),
    .head_data (head_token),
    .empty     (head_empty),
    .full      (buffer_full),
    .count     (buffer_count)
  );

  assign sample_ready = !buffer_full;
  assign head_valid   = !head_empty;
  assign head_kind    = head_token[TOKEN_WIDTH-1 -: 3];
  assign head_data    = head_token[SAMPLE_DATA_WIDTH-1:0];
  assign idle         = head_empty;

  // --------------------------------------------------------------------------
  // Volume dimensions
  // --------------------------------------------------------------------------
  logic [11:0] volume_dims;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      volume_dims <= '0;
    end else if (volume_accept) begin
      volume_dims <= head_data[11:0];
    end
  end

  // --------------------------------------------------------------------------
  // Footprint per axis
  // --------------------------------------------------------------------------
  // Axis fields: [1:0] base block in the brick, [2] two blocks, [3] second
  // block in the next brick, [4] voxel bit of offset 0, [5] of offset 1.
  // The far face clamps v1 to v0, so offset 1 reads the same voxel.
  logic [6:0]  voxel_index [3];
  logic [7:0]  fraction    [3];
  logic [5:0]  axis_field  [3];
  logic [2:0]  two_blocks;
  logic [2:0]  cross_brick;

  assign voxel_index[0] = head_data[14:8];
  assign voxel_index[1] = head_data[29:23];
  assign voxel_index[2] = head_data[44:38];
  assign fraction[0]    = head_data[22:15];
  assign fraction[1]    = head_data[37:30];
  assign fraction[2]    = head_data[52:45];

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      logic [6:0] last_voxel;
      logic       at_far_face;

      last_voxel        = {volume_dims[4*axis +: 4], 3'b111};
      at_far_face       = (voxel_index[axis] == last_voxel);
      two_blocks[axis]  = voxel_index[axis][0] && !at_far_face;
      cross_brick[axis] = two_blocks[axis] && (voxel_index[axis][2:1] == 2'b11);

      axis_field[axis] = {at_far_face || !voxel_index[axis][0],
                          voxel_index[axis][0],
                          cross_brick[axis],
                          two_blocks[axis],
                          voxel_index[axis][2:1]};
    end
  end

  // --------------------------------------------------------------------------
  // Neighbour bricks needed
  // --------------------------------------------------------------------------
  logic [7:0]  needed;
  logic [7:0]  missing;
  logic [15:0] slots_used;

  always_comb begin
    slots_used = '0;
    for (int d = 0; d < 8; d++) begin
      needed[d] = ((3'(d) & ~cross_brick) == 3'b000);
      if (needed[d]) begin
        slots_used[neighbour_slot[4*d +: 4]] = 1'b1;
      end
    end
  end

  assign missing = needed & ~neighbour_resident;

  logic [2:0] first_missing;

  always_comb begin
    first_missing = '0;
    for (int d = 7; d >= 0; d--) begin
      if (missing[d]) begin
        first_missing = 3'(d);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Token handling
  // --------------------------------------------------------------------------
  logic is_sample;
  logic is_passed;
  logic sample_go;
  logic passed_go;

  assign is_sample = head_valid && (head_kind == TOKEN_SAMPLE);
  assign is_passed = head_valid && ((head_kind == TOKEN_TILE_START) ||
                                    (head_kind == TOKEN_TILE_END) ||
                                    (head_kind == TOKEN_TABLE_WRITE));

  assign sample_go = is_sample && neighbour_valid && (missing == '0) && !queue_full;
  assign passed_go = is_passed && !queue_full;

  assign brick_end     = head_valid && (head_kind == TOKEN_BRICK_END) && brick_end_ready;
  assign volume_accept = head_valid && (head_kind == TOKEN_VOLUME) && volume_ready;

  // The request is registered to keep it off the cache's allocation path.
  // A request left over for one clock finds its brick present and is ignored.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      demand_valid     <= 1'b0;
      demand_neighbour <= '0;
    end else begin
      demand_valid     <= is_sample && neighbour_valid && (missing != '0);
      demand_neighbour <= first_missing;
    end
  end

  assign queue_push    = sample_go || passed_go;
  assign reference_add = sample_go ? slots_used : '0;

  // reserved kinds are dropped
  assign head_pop = sample_go || passed_go || brick_end || volume_accept ||
                    (head_valid && (head_kind > TOKEN_VOLUME));

  // --------------------------------------------------------------------------
  // Queue entry
  // --------------------------------------------------------------------------
  logic [1:0] entry_kind;

  always_comb begin
    case (head_kind)
      TOKEN_TILE_START:  entry_kind = FILTERED_TILE_START;
      TOKEN_TILE_END:    entry_kind = FILTERED_TILE_END;
      TOKEN_TABLE_WRITE: entry_kind = FILTERED_TABLE_WRITE;
      default:           entry_kind = FILTERED_SAMPLE;
    endcase
  end

  always_comb begin
    if (is_sample) begin
      queue_entry = {entry_kind,
                     neighbour_slot,
                     axis_field[2],
                     axis_field[1],
                     axis_field[0],
                     fraction[2],
                     fraction[1],
                     fraction[0],
                     head_data[7:0]};
    end else begin
      queue_entry = {entry_kind, 42'b0, head_data[39:0]};
    end
  end

  logic unused_count;
  assign unused_count = ^buffer_count;

endmodule
