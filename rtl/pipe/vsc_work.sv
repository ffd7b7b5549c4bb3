// ============================================================================
// vsc_work.sv : work and polygon queues, brick announce
// ============================================================================

module vsc_work
  import vsc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // work items, registered at the partition edge
  input  logic                       work_valid,
  input  logic [2:0]                 work_kind,
  input  logic [WORK_DATA_WIDTH-1:0] work_data,
  output logic                       work_ready,

  // polygon descriptors, registered at the partition edge
  input  logic                       poly_valid,
  input  logic [POLY_DATA_WIDTH-1:0] poly_data,
  output logic                       poly_ready,

  // announce stream to u_cache
  output logic                       announce_valid,
  input  logic                       announce_ready,
  output logic                       announce_volume,
  output logic [11:0]                announce_brick,
  output logic [7:0]                 announce_mask,
  output logic [11:0]                announce_dims,

  // work items to u_raster
  output logic                       item_valid,
  output logic [2:0]                 item_kind,
  output logic [WORK_DATA_WIDTH-1:0] item_data,
  input  logic                       item_pop,

  // polygons to u_raster
  output logic                       polygon_valid,
  output logic [POLY_DATA_WIDTH-1:0] polygon_data,
  input  logic                       polygon_pop,

  // brick use flags to u_cache, one a brick in brick order
  output logic                       use_valid,
  output logic                       use_used,
  input  logic                       use_pop,

  output logic                       idle
);

  // ----------------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------------
  // A boundary queue raises ready while it has room for IN_FLIGHT more beats,
  // the most that the sender can launch before it sees ready fall.
  // POLY_DEPTH keeps eight descriptors beyond those four. The setup engine
  // serves all pipes and holds while the current pipe's ready is low, so a
  // shallow polygon queue in one pipe starves the other three.
  localparam int IN_FLIGHT    = 4;
  localparam int INPUT_DEPTH  = 6;
  localparam int RASTER_DEPTH = 4;
  localparam int POLY_DEPTH   = 12;
  localparam int USE_DEPTH    = 8;

  localparam int WORK_WIDTH   = 3 + WORK_DATA_WIDTH;
  localparam int INPUT_COUNT  = $clog2(INPUT_DEPTH + 1);
  localparam int POLY_COUNT   = $clog2(POLY_DEPTH + 1);

  // ----------------------------------------------------------------------------
  // Boundary work queue
  // ----------------------------------------------------------------------------
  logic [WORK_WIDTH-1:0]  input_head;
  logic                   input_empty;
  logic                   input_full;
  logic [INPUT_COUNT-1:0] input_count;
  logic                   transfer;

  vsc_fifo #(
    .WIDTH (WORK_WIDTH),
    .DEPTH (INPUT_DEPTH)
  ) u_input_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (work_valid),
    .push_data ({work_kind, work_data}),
    .pop       (transfer),
    .head_data (input_head),
    .empty     (input_empty),
    .full      (input_full),
    .count     (input_count)
  );

  // ----------------------------------------------------------------------------
  // Announce and transfer to the raster queue
  // ----------------------------------------------------------------------------
  logic [2:0]                 head_kind;
  logic [19:0]                head_fields;
  logic                       head_announces;
  logic                       raster_full;

  assign head_kind      = input_head[WORK_WIDTH-1 -: 3];
  assign head_fields    = input_head[19:0];
  assign head_announces = (head_kind == WORK_BRICK) || (head_kind == WORK_VOLUME);

  // BRICK and VOLUME reach u_cache as they leave this queue, ahead of the raster.
  assign announce_valid  = !input_empty && head_announces && !raster_full;
  assign announce_volume = (head_kind == WORK_VOLUME);
  assign announce_brick  = head_fields[11:0];
  assign announce_mask   = head_fields[19:12];
  assign announce_dims   = head_fields[11:0];

  assign transfer = !input_empty && !raster_full && (!head_announces || announce_ready);

  // ----------------------------------------------------------------------------
  // Raster queue
  // ----------------------------------------------------------------------------
  logic [WORK_WIDTH-1:0]   raster_head;
  logic                    raster_empty;

  vsc_fifo #(
    .WIDTH (WORK_WIDTH),
    .DEPTH (RASTER_DEPTH)
  ) u_raster_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (transfer),
    .push_data (input_head),
    .pop       (item_pop),
    .head_data (raster_head),
    .empty     (raster_empty),
    .full      (raster_full),
    /* verilator lint_off PINCONNECTEMPTY */
    .count     ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign item_valid = !raster_empty;
  assign item_kind  = raster_head[WORK_WIDTH-1 -: 3];
  assign item_data  = raster_head[WORK_DATA_WIDTH-1:0];

  // ----------------------------------------------------------------------------
  // Boundary polygon queue
  // ----------------------------------------------------------------------------
  logic                  poly_empty;
  logic                  poly_full;
  logic [POLY_COUNT-1:0] poly_count;

  vsc_fifo #(
    .WIDTH (POLY_DATA_WIDTH),
    .DEPTH (POLY_DEPTH)
  ) u_poly_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (poly_valid),
    .push_data (poly_data),
    .pop       (polygon_pop),
    .head_data (polygon_data),
    .empty     (poly_empty),
    .full      (poly_full),
    .count     (poly_count)
  );

  assign polygon_valid = !poly_empty;

  // ----------------------------------------------------------------------------
  // Brick use
  // ----------------------------------------------------------------------------
  // A brick with a polygon that meets the tile sends only such descriptors,
  // and one with none sends a single empty one, so its first descriptor
  // decides. Bricks not yet announced to u_cache are all still in the input
  // queue, so at most INPUT_DEPTH flags wait here.
  logic brick_open;
  logic use_push;
  logic use_empty;
  logic use_full;

  assign use_push = poly_valid && !brick_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      brick_open <= 1'b0;
    end else if (poly_valid) begin
      brick_open <= !poly_data[24];
    end
  end

  vsc_fifo #(
    .WIDTH (1),
    .DEPTH (USE_DEPTH)
  ) u_use_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (use_push),
    .push_data (!poly_data[25]),
    .pop       (use_pop),
    .head_data (use_used),
    .empty     (use_empty),
    .full      (use_full),
    /* verilator lint_off PINCONNECTEMPTY */
    .count     ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign use_valid = !use_empty;

  assign idle = input_empty && raster_empty && poly_empty && use_empty;

  // ----------------------------------------------------------------------------
  // Ready levels
  // ----------------------------------------------------------------------------
  int input_next;
  int poly_next;

  always_comb begin
    input_next = int'(input_count) + int'(work_valid) - int'(transfer);
    poly_next  = int'(poly_count) + int'(poly_valid) - int'(polygon_pop && !poly_empty);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_ready <= 1'b0;
      poly_ready <= 1'b0;
    end else begin
      work_ready <= (INPUT_DEPTH - input_next) >= IN_FLIGHT;
      poly_ready <= (POLY_DEPTH - poly_next) >= IN_FLIGHT;

      // a beat presented to a full queue is lost
      work_overflow : assert (!(work_valid && input_full));
      poly_overflow : assert (!(poly_valid && poly_full));
      use_overflow  : assert (!(use_push && use_full));
    end
  end

endmodule
