// ============================================================================
// vsc_cmd.sv : command FIFO, decoder and per-pipe work queues
// ============================================================================

module vsc_cmd
  import vsc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   cmd_valid,
  output logic                   cmd_ready,
  input  logic [63:0]            cmd_data,

  input  logic                   bist_hold,
  input  logic                   pipes_idle,
  input  logic [3:0]             tile_done,
  input  logic                   walk_idle,
  input  logic                   setup_idle,

  output logic [3:0]             queue_valid,
  input  logic [3:0]             queue_ready,
  output logic [3:0][2:0]        queue_kind,
  output logic [3:0][39:0]       queue_data,

  output logic [27:0][31:0]      view_words,
  output logic                   view_update,
  output logic [31:0]            volume_base,
  output logic [11:0]            volume_dims,
  output logic                   volume_update,

  output logic [15:0]            frame_count,
  output logic [15:0]            error_count,
  output logic                   cmd_empty,
  output logic [3:0]             queue_busy
);

  localparam int COMMAND_DEPTH = 2;
  localparam int QUEUE_DEPTH   = 2;
  localparam int QUEUE_WIDTH   = 43;

  // ----------------------------------------------------------------------------
  // Command FIFO
  // ----------------------------------------------------------------------------
  logic        command_push;
  logic        command_pop;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] command;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        command_empty;
  logic        command_full;
  logic [1:0]  command_count;

  assign command_push = cmd_valid && cmd_ready;

  vsc_fifo #(
    .WIDTH (64),
    .DEPTH (COMMAND_DEPTH)
  ) u_command_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (command_push),
    .push_data (cmd_data),
    .pop       (command_pop),
    .head_data (command),
    .empty     (command_empty),
    .full      (command_full),
    .count     (command_count)
  );

  // Ready is registered, so it looks one cycle ahead at the FIFO count.
  logic [1:0] command_count_next;

  always_comb begin
    command_count_next = command_count;
    if (command_push && !command_full) begin
      command_count_next = command_count_next + 2'd1;
    end
    if (command_pop && !command_empty) begin
      command_count_next = command_count_next - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= !bist_hold && (command_count_next < 2'(COMMAND_DEPTH));
    end
  end

  // ----------------------------------------------------------------------------
  // Decode
  // ----------------------------------------------------------------------------
  logic [3:0]  opcode;
  logic [4:0]  view_index;
  logic [1:0]  tile_pipe;
  logic        is_view;
  logic        is_volume;
  logic        is_table;
  logic        is_tile;
  logic        is_frame_end;
  logic        is_reserved;

  assign opcode       = command[63:60];
  assign view_index   = command[36:32];
  assign tile_pipe    = command[49:48];
  assign is_view      = (opcode == OPCODE_VIEW);
  assign is_volume    = (opcode == OPCODE_VOLUME);
  assign is_table     = (opcode == OPCODE_TABLE);
  assign is_tile      = (opcode == OPCODE_TILE);
  assign is_frame_end = (opcode == OPCODE_FRAME_END);
  assign is_reserved  = !(is_view || is_volume || is_table || is_tile || is_frame_end);

  // ----------------------------------------------------------------------------
  // Per-pipe work queues
  // ----------------------------------------------------------------------------
  logic [3:0]                   queue_push;
  logic [QUEUE_WIDTH-1:0]       queue_entry;
  logic [3:0][QUEUE_WIDTH-1:0]  queue_head;
  logic [3:0]                   queue_empty;
  logic [3:0]                   queue_full;
  logic [3:0][1:0]              tiles_queued;
  logic [3:0]                   queue_pop;

  for (genvar p = 0; p < PIPE_COUNT; p++) begin : g_queue
    vsc_fifo #(
      .WIDTH (QUEUE_WIDTH),
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (queue_push[p]),
      .push_data (queue_entry),
      .pop       (queue_pop[p]),
      .head_data (queue_head[p]),
      .empty     (queue_empty[p]),
      .full      (queue_full[p]),
      /* verilator lint_off PINCONNECTEMPTY */
      .count     ()
      /* verilator lint_on PINCONNECTEMPTY */
    );

    assign queue_valid[p] = !queue_empty[p];
    assign queue_kind[p]  = queue_head[p][42:40];
    assign queue_data[p]  = queue_head[p][39:0];
    assign queue_pop[p]   = queue_valid[p] && queue_ready[p];
    assign queue_busy[p]  = !queue_empty[p];

    // tiles waiting, at most two a pipe
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tiles_queued[p] <= '0;
      end else begin
        case ({queue_push[p] && is_tile, queue_pop[p] && (queue_kind[p] == WORK_TILE_START)})
          2'b10:   tiles_queued[p] <= tiles_queued[p] + 2'd1;
          2'b01:   tiles_queued[p] <= tiles_queued[p] - 2'd1;
          default: tiles_queued[p] <= tiles_queued[p];
        endcase
      end
    end
  end

  always_comb begin
    queue_entry = '0;
    if (is_view) begin
      queue_entry = {WORK_VIEW, 3'b000, view_index, command[31:0]};
    end else if (is_volume) begin
      queue_entry = {WORK_VOLUME, 28'd0, command[43:32]};
    end else if (is_table) begin
      queue_entry = {WORK_TABLE, command[39:0]};
    end else if (is_tile) begin
      queue_entry = {WORK_TILE_START, 24'd0, command[47:40], command[39:32]};
    end
  end

  // ----------------------------------------------------------------------------
  // Issue conditions
  // ----------------------------------------------------------------------------
  logic all_queues_room;
  logic no_tiles_queued;
  logic geometry_quiet;
  logic view_forwarded;
  logic frame_pending;
  logic command_fire;

  assign all_queues_room = !(|queue_full);
  assign no_tiles_queued = (tiles_queued == '0);

  // VIEW and VOLUME rewrite registers that the walker and setup read for every
  // tile, so they wait until no earlier tile is queued, walked or set up.
  assign geometry_quiet  = walk_idle && setup_idle && no_tiles_queued;
  assign view_forwarded  = (view_index >= 5'd3) && (view_index <= 5'd8);

  always_comb begin
    command_fire = 1'b0;
    if (!command_empty) begin
      if (is_view) begin
        command_fire = geometry_quiet && (all_queues_room || !view_forwarded);
      end else if (is_volume) begin
        command_fire = geometry_quiet && pipes_idle && all_queues_room;
      end else if (is_table) begin
        command_fire = all_queues_room;
      end else if (is_tile) begin
        command_fire = !queue_full[tile_pipe] && (tiles_queued[tile_pipe] != 2'd2);
      end else if (is_frame_end) begin
        command_fire = !frame_pending;
      end else begin
        command_fire = 1'b1;
      end
    end
  end

  assign command_pop = command_fire;

  always_comb begin
    queue_push = '0;
    if (command_fire) begin
      if ((is_view && view_forwarded) || is_volume || is_table) begin
        queue_push = 4'b1111;
      end else if (is_tile) begin
        queue_push[tile_pipe] = 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // View and volume registers
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      view_words    <= '0;
      view_update   <= 1'b0;
      volume_base   <= '0;
      volume_dims   <= '0;
      volume_update <= 1'b0;
    end else begin
      view_update   <= 1'b0;
      volume_update <= 1'b0;
      if (command_fire && is_view && (view_index < 5'd28)) begin
        view_words[view_index] <= command[31:0];
        view_update            <= 1'b1;
      end
      if (command_fire && is_volume) begin
        volume_base   <= command[31:0];
        volume_dims   <= command[43:32];
        volume_update <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Frame and error counters
  // ----------------------------------------------------------------------------
  logic [3:0][7:0] tiles_outstanding;
  logic [3:0][7:0] frame_remaining;
  logic            frame_drained;

  assign frame_drained = (frame_remaining == '0);

  for (genvar p = 0; p < PIPE_COUNT; p++) begin : g_outstanding
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tiles_outstanding[p] <= '0;
        frame_remaining[p]   <= '0;
      end else begin
        case ({queue_push[p] && is_tile, tile_done[p]})
          2'b10:   tiles_outstanding[p] <= tiles_outstanding[p] + 8'd1;
          2'b01:   tiles_outstanding[p] <= tiles_outstanding[p] - 8'd1;
          default: tiles_outstanding[p] <= tiles_outstanding[p];
        endcase

        if (command_fire && is_frame_end) begin
          frame_remaining[p] <= tiles_outstanding[p] - 8'(tile_done[p]);
        end else if (tile_done[p] && (frame_remaining[p] != '0)) begin
          frame_remaining[p] <= frame_remaining[p] - 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_pending <= 1'b0;
      frame_count   <= '0;
      error_count   <= '0;
    end else begin
      if (command_fire && is_frame_end) begin
        frame_pending <= 1'b1;
      end else if (frame_pending && frame_drained) begin
        frame_pending <= 1'b0;
        frame_count   <= frame_count + 16'd1;
      end

      if (command_fire && is_reserved && (error_count != 16'hFFFF)) begin
        error_count <= error_count + 16'd1;
      end
    end
  end

  assign cmd_empty = command_empty && (&queue_empty);

endmodule
