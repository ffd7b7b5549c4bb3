// ============================================================================
// vsc_filter.sv : trilinear filter, seven lerps in three stages
// ============================================================================

module vsc_filter
  import vsc_pkg::*;
#(
  parameter int OUTPUT_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        voxel_valid,
  input  logic [1:0]  voxel_kind,
  input  logic [39:0] voxel_data,
  input  logic [63:0] voxels,

  output logic        filtered_valid,
  input  logic        filtered_ready,
  output logic [1:0]  filtered_kind,
  output logic [39:0] filtered_data,
  output logic        output_taken
);

  // a + round((b - a) * f / 256), always between a and b
  function automatic logic [7:0] lerp(input logic [7:0] a, input logic [7:0] b, input logic [7:0] f);
    logic signed [8:0]  difference;
    logic signed [17:0] product;
    logic signed [17:0] rounded;

    difference = $signed({1'b0, b}) - $signed({1'b0, a});
    product    = difference * $signed({1'b0, f});
    rounded    = product + 18'sd128;
    return a + 8'(rounded >>> 8);
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1, along x
  // --------------------------------------------------------------------------
  logic        x_valid;
  logic [1:0]  x_kind;
  logic [39:0] x_data;
  logic [7:0]  x_result [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= voxel_valid;
    end
  end

  always_ff @(posedge clk) begin
    x_kind <= voxel_kind;
    x_data <= voxel_data;
    for (int n = 0; n < 4; n++) begin
      x_result[n] <= lerp(voxels[16*n +: 8], voxels[16*n + 8 +: 8], voxel_data[15:8]);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2, along y
  // --------------------------------------------------------------------------
  logic        y_valid;
  logic [1:0]  y_kind;
  logic [39:0] y_data;
  logic [7:0]  y_result [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
    end else begin
      y_valid <= x_valid;
    end
  end

  always_ff @(posedge clk) begin
    y_kind      <= x_kind;
    y_data      <= x_data;
    y_result[0] <= lerp(x_result[0], x_result[1], x_data[23:16]);
    y_result[1] <= lerp(x_result[2], x_result[3], x_data[23:16]);
  end

  // --------------------------------------------------------------------------
  // Stage 3, along z, into the output buffer
  // --------------------------------------------------------------------------
  logic [7:0]  value;
  logic [41:0] result;

  assign value  = lerp(y_result[0], y_result[1], y_data[31:24]);
  assign result = (y_kind == FILTERED_SAMPLE) ? {y_kind, 24'b0, value, y_data[7:0]}
                                              : {y_kind, y_data};

  // The bank scheduler holds a credit for every entry, so a push never finds
  // the buffer full.
  logic                              empty;
  logic                              full;
  logic [41:0]                       head;
  logic [$clog2(OUTPUT_DEPTH+1)-1:0] count;

  vsc_fifo #(
    .WIDTH (42),
    .DEPTH (OUTPUT_DEPTH)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (y_valid),
    .push_data (result),
    .pop       (output_taken),
    .head_data (head),
    .empty     (empty),
    .full      (full),
    .count     (count)
  );

  assign filtered_valid = !empty;
  assign filtered_kind  = head[41:40];
  assign filtered_data  = head[39:0];
  assign output_taken   = filtered_valid && filtered_ready;

  logic unused_status;
  assign unused_status = full ^ (^count);

endmodule
