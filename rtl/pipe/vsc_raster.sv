// ============================================================================
// vsc_raster.sv : polygon box traversal and exact brick containment
// ============================================================================

module vsc_raster
  import vsc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // work items in order
  input  logic                         item_valid,
  input  logic [2:0]                   item_kind,
  input  logic [WORK_DATA_WIDTH-1:0]   item_data,
  output logic                         item_pop,

  // polygon descriptors of the current brick
  input  logic                         polygon_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [POLY_DATA_WIDTH-1:0]   polygon_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                         polygon_pop,

  // sample tokens to u_texaddr
  output logic                         sample_valid,
  input  logic                         sample_ready,
  output logic [2:0]                   sample_kind,
  output logic [SAMPLE_DATA_WIDTH-1:0] sample_data,

  output logic                         idle
);

  // The scanner tests four neighbouring pixels of a row each clock and
  // queues every window that holds an inside pixel. The emitter then sends
  // one inside pixel a clock, so outside pixels cost the scanner time only.
  localparam int LANES         = 4;
  localparam int PAYLOAD_WIDTH = 96 + 4 + 4 + LANES;
  localparam int ENTRY_WIDTH   = 1 + 3 + PAYLOAD_WIDTH;

  typedef enum logic [1:0] {
    STATE_ITEM,
    STATE_POLYGON,
    STATE_TRAVERSE,
    STATE_BRICK_END
  } state_t;

  // ============================================================================
  // Scanner
  // ============================================================================
  state_t      state;
  logic [31:0] step_x       [3];
  logic [31:0] step_y       [3];
  logic [31:0] step_x_three [3];
  logic [3:0]  brick        [3];
  logic [31:0] t            [3];
  logic [31:0] t_row        [3];
  logic [3:0]  x;
  logic [3:0]  y;
  logic [3:0]  x_start;
  logic [3:0]  x_end;
  logic [3:0]  y_end;
  logic        polygon_last;
  logic        row_seen_inside;

  logic                     queue_push;
  logic                     queue_full;
  logic [2:0]               push_kind;
  logic                     push_window;
  logic [PAYLOAD_WIDTH-1:0] push_payload;

  // ----------------------------------------------------------------------------
  // Polygon descriptor fields
  // ----------------------------------------------------------------------------
  logic [3:0]  polygon_x0;
  logic [3:0]  polygon_y0;
  logic [3:0]  polygon_x1;
  logic [3:0]  polygon_y1;
  logic        polygon_is_last;
  logic        polygon_empty;
  logic [11:0] polygon_brick;
  logic [31:0] polygon_t0 [3];

  assign polygon_x0      = polygon_data[11:8];
  assign polygon_y0      = polygon_data[15:12];
  assign polygon_x1      = polygon_data[19:16];
  assign polygon_y1      = polygon_data[23:20];
  assign polygon_is_last = polygon_data[24];
  assign polygon_empty   = polygon_data[25];
  assign polygon_brick   = polygon_data[37:26];
  assign polygon_t0[0]   = polygon_data[69:38];
  assign polygon_t0[1]   = polygon_data[101:70];
  assign polygon_t0[2]   = polygon_data[133:102];

  // ----------------------------------------------------------------------------
  // Rest of row outside
  // ----------------------------------------------------------------------------
  // t is monotonic along a row. Once the window start lies outside the brick
  // on an axis whose coordinate does not move toward it, no later pixel of
  // the row can be inside, so the row ends without scanning the remainder.
  logic row_receding;

  always_comb begin
    row_receding = 1'b0;
    for (int axis = 0; axis < 3; axis++) begin
      if (($signed(t[axis][31:19]) < $signed({9'd0, brick[axis]})
           && (step_x[axis][31] || step_x[axis] == 32'd0))
          || ($signed(t[axis][31:19]) > $signed({9'd0, brick[axis]})
              && !step_x[axis][31])) begin
        row_receding = 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Window of four pixels
  // ----------------------------------------------------------------------------
  logic [31:0]      lane_t [LANES][3];
  logic [31:0]      t_next [3];
  logic [4:0]       lane_x [LANES+1];
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_inside;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      lane_t[0][axis] = t[axis];
      lane_t[1][axis] = t[axis] + step_x[axis];
      lane_t[2][axis] = t[axis] + {step_x[axis][30:0], 1'b0};
      lane_t[3][axis] = t[axis] + step_x_three[axis];
      t_next[axis]    = t[axis] + {step_x[axis][29:0], 2'b00};
    end

    for (int lane = 0; lane <= LANES; lane++) begin
      lane_x[lane] = {1'b0, x} + 5'(lane);
    end

    // exact containment, floor(t) >> 3 == brick on every axis
    for (int lane = 0; lane < LANES; lane++) begin
      lane_valid[lane]  = lane_x[lane] <= {1'b0, x_end};
      lane_inside[lane] = lane_valid[lane];
      for (int axis = 0; axis < 3; axis++) begin
        if (lane_t[lane][axis][31:19] != {9'd0, brick[axis]}) begin
          lane_inside[lane] = 1'b0;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Row end
  // ----------------------------------------------------------------------------
  // Along a row the inside pixels of a convex polygon are contiguous, so an
  // outside pixel after an inside one ends the row.
  logic [LANES-1:0] inside_seen;
  logic             outside_after_inside;
  logic             row_done;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      inside_seen[lane] = row_seen_inside || ((lane_inside & LANES'((1 << (lane + 1)) - 1)) != '0);
    end
  end

  always_comb begin
    outside_after_inside = row_seen_inside && lane_valid[0] && !lane_inside[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (inside_seen[lane-1] && lane_valid[lane] && !lane_inside[lane]) begin
        outside_after_inside = 1'b1;
      end
    end

    row_done = row_receding || outside_after_inside || (lane_x[LANES] > {1'b0, x_end});
  end

  // ----------------------------------------------------------------------------
  // Scanner control
  // ----------------------------------------------------------------------------
  logic traverse_step;
  logic polygon_done;
  logic view_write;
  logic emitter_empty;

  assign traverse_step = (state == STATE_TRAVERSE) && !queue_full;

  // The emitter steps t with the view, so a view write waits for it to empty.
  assign view_write = (state == STATE_ITEM) && item_valid && (item_kind == WORK_VIEW) && emitter_empty;
  assign polygon_done  = traverse_step && row_done && (y == y_end);

  always_comb begin
    item_pop     = 1'b0;
    polygon_pop  = 1'b0;
    queue_push   = 1'b0;
    push_window  = 1'b0;
    push_kind    = TOKEN_SAMPLE;
    push_payload = '0;

    unique case (state)
      STATE_ITEM: begin
        if (item_valid) begin
          unique case (item_kind)
            WORK_TABLE: begin
              push_kind    = TOKEN_TABLE_WRITE;
              push_payload = PAYLOAD_WIDTH'({item_data[31:0], item_data[39:32]});
              queue_push   = !queue_full;
              item_pop     = !queue_full;
            end
            WORK_TILE_START: begin
              push_kind    = TOKEN_TILE_START;
              push_payload = PAYLOAD_WIDTH'(item_data[15:0]);
              queue_push   = !queue_full;
              item_pop     = !queue_full;
            end
            WORK_TILE_END: begin
              push_kind    = TOKEN_TILE_END;
              queue_push   = !queue_full;
              item_pop     = !queue_full;
            end
            WORK_VOLUME: begin
              push_kind    = TOKEN_VOLUME;
              push_payload = PAYLOAD_WIDTH'(item_data[11:0]);
              queue_push   = !queue_full;
              item_pop     = !queue_full;
            end
            WORK_VIEW: begin
              item_pop = view_write;
            end
            default: begin
              item_pop = 1'b1;
            end
          endcase
        end
      end

      STATE_POLYGON: begin
        polygon_pop = polygon_valid;
      end

      STATE_TRAVERSE: begin
        push_window  = 1'b1;
        push_payload = {t[2], t[1], t[0], y, x, lane_inside};
        queue_push   = traverse_step && (lane_inside != '0);
      end

      STATE_BRICK_END: begin
        push_kind  = TOKEN_BRICK_END;
        queue_push = !queue_full;
      end

      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= STATE_ITEM;
      polygon_last    <= 1'b0;
      row_seen_inside <= 1'b0;
    end else begin
      unique case (state)
        STATE_ITEM: begin
          if (item_valid && item_kind == WORK_BRICK) begin
            state <= STATE_POLYGON;
          end
        end

        STATE_POLYGON: begin
          if (polygon_valid) begin
            polygon_last    <= polygon_is_last;
            row_seen_inside <= 1'b0;
            if (!polygon_empty) begin
              state <= STATE_TRAVERSE;
            end else if (polygon_is_last) begin
              state <= STATE_BRICK_END;
            end

            // descriptors must follow the brick order of the work items
            polygon_brick_order : assert (polygon_brick == {brick[2], brick[1], brick[0]});
          end
        end

        STATE_TRAVERSE: begin
          if (traverse_step) begin
            row_seen_inside <= inside_seen[LANES-1] && !row_done;
            if (polygon_done && polygon_last) begin
              state <= STATE_BRICK_END;
            end else if (polygon_done) begin
              state <= STATE_POLYGON;
            end
          end
        end

        STATE_BRICK_END: begin
          if (!queue_full) begin
            state <= STATE_ITEM;
          end
        end

        default: begin
          state <= STATE_ITEM;
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // View steps and brick
  // ----------------------------------------------------------------------------
  // The three-step multiple is registered because every view item is followed
  // by at least a brick item before its first polygon.
  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      step_x_three[axis] <= step_x[axis] + {step_x[axis][30:0], 1'b0};
    end

    if (view_write) begin
      unique case (item_data[36:32])
        5'd3:    step_x[0] <= item_data[31:0];
        5'd4:    step_x[1] <= item_data[31:0];
        5'd5:    step_x[2] <= item_data[31:0];
        5'd6:    step_y[0] <= item_data[31:0];
        5'd7:    step_y[1] <= item_data[31:0];
        5'd8:    step_y[2] <= item_data[31:0];
        default: begin
        end
      endcase
    end

    if (state == STATE_ITEM && item_valid && item_kind == WORK_BRICK) begin
      brick[0] <= item_data[3:0];
      brick[1] <= item_data[7:4];
      brick[2] <= item_data[11:8];
    end
  end

  // ----------------------------------------------------------------------------
  // Scan position and texture coordinate
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (state == STATE_POLYGON && polygon_valid) begin
      x       <= polygon_x0;
      y       <= polygon_y0;
      x_start <= polygon_x0;
      x_end   <= polygon_x1;
      y_end   <= polygon_y1;
      for (int axis = 0; axis < 3; axis++) begin
        t[axis]     <= polygon_t0[axis];
        t_row[axis] <= polygon_t0[axis];
      end
    end else if (traverse_step) begin
      if (row_done) begin
        x <= x_start;
        y <= y + 4'd1;
        for (int axis = 0; axis < 3; axis++) begin
          t[axis]     <= t_row[axis] + step_y[axis];
          t_row[axis] <= t_row[axis] + step_y[axis];
        end
      end else begin
        x <= lane_x[LANES][3:0];
        for (int axis = 0; axis < 3; axis++) begin
          t[axis] <= t_next[axis];
        end
      end
    end
  end

  // ============================================================================
  // Window queue
  // ============================================================================
  logic [ENTRY_WIDTH-1:0] queue_head;
  logic                   queue_empty;
  logic                   queue_pop;

  vsc_fifo #(
    .WIDTH (ENTRY_WIDTH),
    .DEPTH (2)
  ) u_window_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (queue_push),
    .push_data ({push_window, push_kind, push_payload}),
    .pop       (queue_pop),
    .head_data (queue_head),
    .empty     (queue_empty),
    .full      (queue_full),
    /* verilator lint_off PINCONNECTEMPTY */
    .count     ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // ============================================================================
  // Emitter
  // ============================================================================
  logic                     emit_valid;
  logic                     emit_window;
  logic [2:0]               emit_kind;
  logic [PAYLOAD_WIDTH-1:0] emit_payload;
  logic [LANES-1:0]         emit_mask;
  logic                     emit_last;
  logic                     emit_load;
  logic                     sample_taken;

  // ----------------------------------------------------------------------------
  // Next inside pixel of the window
  // ----------------------------------------------------------------------------
  logic [1:0]       lane;
  logic [LANES-1:0] mask_left;
  logic [31:0]      emit_t_base [3];
  logic [31:0]      emit_t      [3];
  logic [31:0]      lane_step   [3];
  logic [3:0]       emit_x;
  logic [3:0]       emit_y;

  assign emit_t_base[0] = emit_payload[43:12];
  assign emit_t_base[1] = emit_payload[75:44];
  assign emit_t_base[2] = emit_payload[107:76];
  assign emit_y         = emit_payload[11:8];
  assign emit_x         = emit_payload[7:4];

  always_comb begin
    lane = 2'd0;
    for (int index = LANES - 1; index >= 0; index--) begin
      if (emit_mask[index]) begin
        lane = 2'(index);
      end
    end

    mask_left       = emit_mask;
    mask_left[lane] = 1'b0;
    emit_last       = !emit_window || (mask_left == '0);

    for (int axis = 0; axis < 3; axis++) begin
      unique case (lane)
        2'd0:    lane_step[axis] = 32'd0;
        2'd1:    lane_step[axis] = step_x[axis];
        2'd2:    lane_step[axis] = {step_x[axis][30:0], 1'b0};
        default: lane_step[axis] = step_x_three[axis];
      endcase
      emit_t[axis] = emit_t_base[axis] + lane_step[axis];
    end

    if (emit_window) begin
      sample_kind = TOKEN_SAMPLE;
      sample_data = {emit_t[2][15:8], emit_t[2][22:16],
                     emit_t[1][15:8], emit_t[1][22:16],
                     emit_t[0][15:8], emit_t[0][22:16],
                     emit_y, emit_x + {2'd0, lane}};
    end else begin
      sample_kind = emit_kind;
      sample_data = emit_payload[SAMPLE_DATA_WIDTH-1:0];
    end
  end

  assign sample_valid = emit_valid;
  assign sample_taken = emit_valid && sample_ready;
  assign emit_load    = !emit_valid || (sample_taken && emit_last);
  assign queue_pop    = emit_load && !queue_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
    end else if (emit_load) begin
      emit_valid <= !queue_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_load) begin
      emit_window  <= queue_head[ENTRY_WIDTH-1];
      emit_kind    <= queue_head[ENTRY_WIDTH-2 -: 3];
      emit_payload <= queue_head[PAYLOAD_WIDTH-1:0];
      emit_mask    <= queue_head[LANES-1:0];
    end else if (sample_taken) begin
      emit_mask    <= mask_left;
    end
  end

  assign emitter_empty = queue_empty && !emit_valid;

  assign idle = (state == STATE_ITEM) && emitter_empty;

endmodule
