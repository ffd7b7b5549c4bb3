// ============================================================================
// vsc_drain.sv : tile stream arbiter, whole tiles round-robin
// ============================================================================

module vsc_drain #(
  parameter int DEPTH = 6
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [3:0]        drain_valid,
  input  logic [3:0][63:0]  drain_data,
  input  logic [3:0]        drain_last,
  input  logic [3:0][15:0]  drain_tile,
  output logic [3:0]        drain_ready,

  output logic              tile_tvalid,
  input  logic              tile_tready,
  output logic [63:0]       tile_tdata,
  output logic              tile_tlast,
  output logic [15:0]       tile_tuser,

  output logic [3:0]        tile_done,
  output logic              drain_idle
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  // --------------------------------------------------------------------------
  // Receive registers and queues
  // --------------------------------------------------------------------------

  logic [3:0]  beat_valid;
  logic [64:0] beat [4];
  logic [15:0] tile_id [4];
  logic [3:0]  queue_empty;
  logic [3:0]  queue_pop;
  logic [64:0] queue_head [4];
  logic [COUNT_WIDTH-1:0] queue_count [4];

  for (genvar p = 0; p < 4; p++) begin : g_receive

    logic [COUNT_WIDTH:0] occupied;

    assign occupied = (COUNT_WIDTH + 1)'(queue_count[p]) + (COUNT_WIDTH + 1)'(beat_valid[p]);

    // Ready promises room for four beats beyond those already counted,
    // which covers the beats the pipe can send before its copy falls.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        beat_valid[p]  <= 1'b0;
        drain_ready[p] <= 1'b0;
      end else begin
        beat_valid[p]  <= drain_valid[p];
        drain_ready[p] <= (occupied + (COUNT_WIDTH + 1)'(4)) <= (COUNT_WIDTH + 1)'(DEPTH);
      end
    end

    // The queue never spans two tiles at a head, so the tile id of the
    // newest beat names the tile at the head when a grant is made.
    always_ff @(posedge clk) begin
      if (drain_valid[p]) begin
        beat[p]    <= {drain_last[p], drain_data[p]};
        tile_id[p] <= drain_tile[p];
      end
    end

    /* verilator lint_off PINCONNECTEMPTY */
    vsc_fifo #(.WIDTH(65), .DEPTH(DEPTH)) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (beat_valid[p]),
      .push_data (beat[p]),
      .pop       (queue_pop[p]),
      .head_data (queue_head[p]),
      .empty     (queue_empty[p]),
      .full      (),
      .count     (queue_count[p])
    );
    /* verilator lint_on PINCONNECTEMPTY */

  end

  // --------------------------------------------------------------------------
  // Tile grant
  // --------------------------------------------------------------------------

  logic        granted;
  logic [1:0]  grant_pipe;
  logic [15:0] grant_tile;
  logic [1:0]  last_pipe;
  logic [1:0]  chosen_pipe;
  logic        any_waiting;
  logic        skid_valid;
  logic        move;
  logic        move_last;

  always_comb begin
    any_waiting = 1'b0;
    chosen_pipe = last_pipe;
    for (int step = 1; step <= 4; step++) begin
      if (!any_waiting && !queue_empty[2'(last_pipe + 2'(step))]) begin
        any_waiting = 1'b1;
        chosen_pipe = 2'(last_pipe + 2'(step));
      end
    end
  end

  // The queues pop on the skid register's occupancy alone. tile_tready
  // arrives late from the east edge, so it drives only the output stage.
  assign move      = granted && !skid_valid && !queue_empty[grant_pipe];
  assign move_last = queue_head[grant_pipe][64];

  for (genvar p = 0; p < 4; p++) begin : g_pop
    assign queue_pop[p] = move && (grant_pipe == 2'(p));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted    <= 1'b0;
      grant_pipe <= 2'd0;
      last_pipe  <= 2'd3;
      grant_tile <= 16'd0;
    end else if (!granted) begin
      if (any_waiting) begin
        granted    <= 1'b1;
        grant_pipe <= chosen_pipe;
        last_pipe  <= chosen_pipe;
        grant_tile <= tile_id[chosen_pipe];
      end
    end else if (move && move_last) begin
      granted <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Skid register
  // --------------------------------------------------------------------------

  // Every beat that moves is copied here. It counts as held only when the
  // output register was full and not taken in the same cycle.
  logic [63:0] skid_data;
  logic        skid_last;
  logic [15:0] skid_user;
  logic [1:0]  skid_pipe;

  always_ff @(posedge clk) begin
    if (move) begin
      skid_data <= queue_head[grant_pipe][63:0];
      skid_last <= move_last;
      skid_user <= grant_tile;
      skid_pipe <= grant_pipe;
    end
  end

  // --------------------------------------------------------------------------
  // Stream output register
  // --------------------------------------------------------------------------

  logic       output_free;
  logic       output_load;
  logic [1:0] output_pipe;

  assign output_free = !tile_tvalid || tile_tready;
  assign output_load = output_free && (skid_valid || move);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_tvalid <= 1'b0;
      tile_tlast  <= 1'b0;
      skid_valid  <= 1'b0;
      tile_done   <= 4'd0;
    end else begin
      tile_done <= 4'd0;
      if (tile_tvalid && tile_tready && tile_tlast) begin
        tile_done[output_pipe] <= 1'b1;
      end

      if (output_free) begin
        tile_tvalid <= skid_valid || move;
        tile_tlast  <= skid_valid ? skid_last : (move && move_last);
        skid_valid  <= 1'b0;
      end else if (move) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_tuser  <= 16'd0;
      output_pipe <= 2'd0;
    end else if (output_load) begin
      tile_tuser  <= skid_valid ? skid_user : grant_tile;
      output_pipe <= skid_valid ? skid_pipe : grant_pipe;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      tile_tdata <= skid_valid ? skid_data : queue_head[grant_pipe][63:0];
    end
  end

  assign drain_idle = (beat_valid == 4'd0) && (queue_empty == 4'hF) && !granted && !skid_valid && !tile_tvalid;

endmodule
