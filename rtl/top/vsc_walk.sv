// ============================================================================
// vsc_walk.sv : front-to-back brick walk and reach masks per pipe
// ============================================================================

module vsc_walk
  import vsc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   brick_only,

  input  logic [3:0]             queue_valid,
  output logic [3:0]             queue_ready,
  input  logic [3:0][2:0]        queue_kind,
  input  logic [3:0][39:0]       queue_data,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [27:0][31:0]      view_words,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0][31:0]       view_base,
  input  logic                   view_ready,
  input  logic [11:0]            volume_dims,

  output logic [3:0]             work_valid,
  input  logic [3:0]             work_ready,
  output logic [3:0][2:0]        work_kind,
  output logic [3:0][39:0]       work_data,

  output logic [3:0]             job_valid,
  input  logic [3:0]             job_ready,
  output logic [3:0][28:0]       job_data,

  output logic                   walk_idle,
  output logic [3:0]             walk_busy
);

  // Rows 0..2 are screen x, screen y and slice k, raw Q16.16. Forty bits
  // hold every row value exactly while each coefficient stays below 2^30 raw
  // (16,384 pixels or slices per voxel) with 16 bricks an axis.
  localparam int WIDTH = 40;

  typedef logic signed [WIDTH-1:0]  row_t;
  typedef logic signed [WIDTH-17:0] floor_t;

  // ----------------------------------------------------------------------------
  // View fields
  // ----------------------------------------------------------------------------
  logic [2:0]  descending;
  logic [3:0]  last_index [3];
  logic [3:0]  first_index [3];
  logic [8:0]  slice_count;
  row_t        eighth [3][3];
  logic        negative [3][3];

  for (genvar j = 0; j < 3; j++) begin : g_axis
    assign descending[j]  = view_words[9 + j][31];
    assign last_index[j]  = volume_dims[4 * j +: 4];
    assign first_index[j] = descending[j] ? last_index[j] : 4'd0;
  end

  // eight times the coefficient of row r on axis j
  for (genvar r = 0; r < 3; r++) begin : g_row
    for (genvar j = 0; j < 3; j++) begin : g_coefficient
      assign eighth[r][j]   = WIDTH'($signed(view_words[12 + 3 * r + j])) <<< 3;
      assign negative[r][j] = view_words[12 + 3 * r + j][31];
    end
  end

  assign slice_count = view_words[27][8:0];

  // signed x step of the walk direction, constant for a view
  row_t x_step [3];

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      x_step[r] <= descending[0] ? -eighth[r][0] : eighth[r][0];
    end
  end

  // ----------------------------------------------------------------------------
  // Per-view constants
  // ----------------------------------------------------------------------------
  // Row values hold the brick's minimum, the low corner plus 8 times the sum
  // of the negative coefficients. Constants: 0 the first brick's minimum,
  // 1 the x wrap with a y step, 2 the x and y wrap with a z step, 3 the
  // brick's span (8 * sum of |a_j|). Five phases of repeated addition build
  // them, and phase 0 leaves its sum in place for phase 1.
  localparam int CONSTANTS = 4;

  typedef enum logic [1:0] {
    PREPARE_IDLE,
    PREPARE_SUM,
    PREPARE_DONE
  } prepare_state_t;

  prepare_state_t prepare_state;
  logic [2:0]     sum_phase;
  logic [1:0]     sum_axis;
  logic [3:0]     sum_step;
  logic [3:0]     sum_count;
  logic           sum_subtract;
  logic [11:0]    prepared_dims;
  row_t           sum_row [3];
  row_t           constant_row [CONSTANTS][3];
  row_t           scan_next [3];
  logic           prepared;
  logic           prepared_flag;
  logic           sum_wait;

  always_comb begin
    sum_count    = 4'd0;
    sum_subtract = 1'b0;
    case (sum_phase)
      3'd0: begin
        sum_count = descending[sum_axis] ? last_index[sum_axis] : 4'd0;
      end
      3'd2: begin
        if (sum_axis == 2'd1) begin
          sum_count    = 4'd1;
          sum_subtract = descending[1];
        end else if (sum_axis == 2'd0) begin
          sum_count    = last_index[0];
          sum_subtract = !descending[0];
        end
      end
      3'd3: begin
        if (sum_axis == 2'd2) begin
          sum_count    = 4'd1;
          sum_subtract = descending[2];
        end else begin
          sum_count    = last_index[sum_axis];
          sum_subtract = !descending[sum_axis];
        end
      end
      default: begin
        sum_count = 4'd1;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare_state <= PREPARE_IDLE;
      sum_phase     <= '0;
      sum_axis      <= '0;
      sum_step      <= '0;
      sum_wait      <= 1'b0;
      prepared_dims <= '0;
    end else if (!view_ready) begin
      prepare_state <= PREPARE_IDLE;
      sum_wait      <= 1'b0;
    end else begin
      case (prepare_state)
        PREPARE_IDLE: begin
          prepare_state <= PREPARE_SUM;
          prepared_dims <= volume_dims;
          sum_phase  <= '0;
          sum_axis      <= '0;
          sum_step      <= '0;
        end

        // each step waits a clock for its registered addend
        PREPARE_SUM: begin
          sum_wait <= !sum_wait;
          if (sum_wait && (sum_step < sum_count)) begin
            sum_step <= sum_step + 4'd1;
          end else if (sum_wait) begin
            sum_step <= '0;
            sum_axis <= sum_axis + 2'd1;
            if (sum_axis == 2'd2) begin
              sum_axis  <= '0;
              sum_phase <= sum_phase + 3'd1;
              if (sum_phase == 3'(CONSTANTS)) begin
                prepare_state <= PREPARE_DONE;
              end
            end
          end
        end

        default: begin
          if (prepared_dims != volume_dims) begin
            prepare_state <= PREPARE_IDLE;
          end
        end
      endcase
    end
  end

  // The flag is registered to keep the dimension compare off the scan path.
  // A VOLUME reaches the walker's queue at least one clock after the new
  // dimensions, and a VIEW drops view_ready at once, so no tile starts on
  // stale constants.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepared_flag <= 1'b0;
    end else begin
      prepared_flag <= (prepare_state == PREPARE_DONE) && (prepared_dims == volume_dims) && view_ready;
    end
  end

  assign prepared = prepared_flag && view_ready;

  // sums on an adder of their own, to keep the scan path short
  row_t sum_addend [3];
  logic sum_adding;

  assign sum_adding = (prepare_state == PREPARE_SUM) && sum_wait && (sum_step < sum_count);

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      logic skip;
      logic subtract;
      skip     = (sum_phase == 3'd1) && !negative[r][sum_axis];
      subtract = (sum_phase == 3'd4) ? negative[r][sum_axis] : sum_subtract;
      sum_addend[r] <= skip ? '0 : (subtract ? -eighth[r][sum_axis] : eighth[r][sum_axis]);
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      if (prepare_state == PREPARE_IDLE) begin
        sum_row[r] <= WIDTH'($signed(view_base[r]));
      end else if (sum_adding) begin
        sum_row[r] <= sum_row[r] + sum_addend[r];
      end else if ((prepare_state == PREPARE_SUM) && sum_wait && (sum_axis == 2'd2) && (sum_phase != 3'd0)) begin
        sum_row[r]                            <= '0;
        constant_row[2'(sum_phase - 3'd1)][r] <= sum_row[r];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Pipe contexts
  // ----------------------------------------------------------------------------
  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_LOAD,
    WALK_START,
    WALK_SCAN,
    WALK_MASK,
    WALK_EMIT,
    WALK_END
  } walk_state_t;

  walk_state_t state [4];
  logic [15:0] tile [4];
  logic [3:0]  brick [4][3];
  logic [2:0]  brick_last [4];
  logic [11:0] visit [4];
  logic        final_visit [4];
  logic [7:0]  mask [4];
  logic [11:0] pending_brick [4][2];
  logic [1:0]  pending_count [4];
  row_t        position [4][3];
  row_t        position_maximum [4][3];

  // last-brick flags per axis, kept with the brick to shorten the scan path
  function automatic logic [2:0] last_flags(input logic [3:0] x, input logic [3:0] y, input logic [3:0] z);
    last_flags[0] = (x == (descending[0] ? 4'd0 : last_index[0]));
    last_flags[1] = (y == (descending[1] ? 4'd0 : last_index[1]));
    last_flags[2] = (z == (descending[2] ? 4'd0 : last_index[2]));
  endfunction

  // ----------------------------------------------------------------------------
  // Box test
  // ----------------------------------------------------------------------------
  // A box passes when floor(max) >= low and floor(min) <= high on every row,
  // with the tile widened by one pixel and the slice range 0..K.
  function automatic logic box_pass(input floor_t x_maximum, input floor_t x_minimum, input floor_t y_maximum,
                                    input floor_t y_minimum, input floor_t k_maximum, input floor_t k_minimum,
                                    input logic [15:0] tile_id);
    floor_t x_low;
    floor_t y_low;
    floor_t x_high;
    floor_t y_high;
    x_low    = $signed({12'd0, tile_id[7:0], 4'd0}) - 24'sd1;
    y_low    = $signed({12'd0, tile_id[15:8], 4'd0}) - 24'sd1;
    x_high   = $signed({12'd0, tile_id[7:0], 4'd0}) + 24'sd16;
    y_high   = $signed({12'd0, tile_id[15:8], 4'd0}) + 24'sd16;
    box_pass = (x_maximum >= x_low) && (x_minimum <= x_high) && (y_maximum >= y_low) && (y_minimum <= y_high) &&
               (k_maximum >= 24'sd0) && (k_minimum <= $signed({15'd0, slice_count}));
  endfunction

  // ----------------------------------------------------------------------------
  // Scan unit
  // ----------------------------------------------------------------------------
  // One pipe a clock, round-robin: test the brick and step to the next one,
  // or load the first brick's row values for a new tile.
  logic [3:0] scan_request;
  logic [1:0] scan_pointer;
  logic [1:0] grant_pick;
  logic       grant_valid;
  logic [1:0] scan_pipe;
  logic       scan_valid;
  row_t       scan_maximum [3];
  row_t       scan_minimum [3];
  row_t       scan_maximum_next [3];
  logic       scan_pass;
  logic       scan_load;
  logic [2:0] at_last;
  logic       walk_done;
  logic [3:0] next_brick [3];
  logic [1:0] advance_kind;
  logic       mask_busy;
  logic       mask_free;
  logic       mask_load;
  logic       scan_emit;

  for (genvar p = 0; p < PIPE_COUNT; p++) begin : g_scan_request
    assign scan_request[p] = prepared && ((state[p] == WALK_SCAN) || (state[p] == WALK_LOAD));
  end

  // The pipe is picked a clock ahead so that the row operands come straight
  // from registers. A pick whose pipe has meanwhile left the scan is dropped.
  always_comb begin
    grant_pick = scan_pointer;
    for (int n = 3; n >= 0; n--) begin
      if (scan_request[2'(scan_pointer + 2'(n))]) begin
        grant_pick = 2'(scan_pointer + 2'(n));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid  <= 1'b0;
      scan_pipe    <= '0;
      scan_pointer <= '0;
    end else begin
      grant_valid <= |scan_request;
      if (|scan_request) begin
        scan_pipe    <= grant_pick;
        scan_pointer <= grant_pick + 2'd1;
      end
    end
  end

  assign scan_valid = grant_valid && scan_request[scan_pipe];
  assign scan_load  = (state[scan_pipe] == WALK_LOAD);

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      at_last[j]    = brick_last[scan_pipe][j];
      next_brick[j] = brick[scan_pipe][j];
    end
    walk_done    = &at_last;
    advance_kind = 2'd0;
    if (!at_last[0]) begin
      next_brick[0] = descending[0] ? brick[scan_pipe][0] - 4'd1 : brick[scan_pipe][0] + 4'd1;
    end else if (!at_last[1]) begin
      advance_kind  = 2'd1;
      next_brick[0] = first_index[0];
      next_brick[1] = descending[1] ? brick[scan_pipe][1] - 4'd1 : brick[scan_pipe][1] + 4'd1;
    end else begin
      advance_kind  = 2'd2;
      next_brick[0] = first_index[0];
      next_brick[1] = first_index[1];
      next_brick[2] = descending[2] ? brick[scan_pipe][2] - 4'd1 : brick[scan_pipe][2] + 4'd1;
    end
  end

  // Each pipe keeps its box maximum beside the minimum, stepped by the same
  // addend, so that the box test needs no adder.
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      row_t current;
      row_t current_maximum;
      row_t step;
      current         = position[scan_pipe][r];
      current_maximum = position_maximum[scan_pipe][r];
      if (scan_load) begin
        current         = '0;
        current_maximum = constant_row[3][r];
        step            = constant_row[0][r];
      end else begin
        case (advance_kind)
          2'd0:    step = x_step[r];
          2'd1:    step = constant_row[1][r];
          default: step = constant_row[2][r];
        endcase
      end
      scan_maximum[r]      = position_maximum[scan_pipe][r];
      scan_minimum[r]      = position[scan_pipe][r];
      scan_next[r]         = current + step;
      scan_maximum_next[r] = current_maximum + step;
    end
  end

  assign scan_pass = box_pass(scan_maximum[0][WIDTH-1:16], scan_minimum[0][WIDTH-1:16],
                              scan_maximum[1][WIDTH-1:16], scan_minimum[1][WIDTH-1:16],
                              scan_maximum[2][WIDTH-1:16], scan_minimum[2][WIDTH-1:16], tile[scan_pipe]);

  // A passing brick needs the mask unit unless only bit 0 is sent. When the
  // unit is busy the scan result is dropped and the brick is tested again.
  assign mask_load = scan_valid && !scan_load && scan_pass && !brick_only && mask_free;
  assign scan_emit = scan_valid && !scan_load && scan_pass && brick_only;

  // ----------------------------------------------------------------------------
  // Mask unit
  // ----------------------------------------------------------------------------
  // Setting d_j raises the box minimum by 7 * a_j when a_j >= 0 and lowers
  // the maximum by 7 * |a_j| otherwise, so a flip of one axis moves one side
  // of each row. Lane 0 walks the held box through sub-boxes 1 5 7 6, and
  // lane 1 tests a second neighbour of the held box (2, 4, 3), so the seven
  // tests take four clocks. The step of 7 * a_j for each lane is registered
  // a clock ahead, and the moved boxes are registered and tested on the
  // next clock, so the add and the compare sit in separate stages.
  logic [1:0] mask_owner;
  logic [1:0] mask_step;
  logic [1:0] mask_step_ahead;
  logic       mask_last;
  row_t       mask_delta [2][3];
  logic       mask_toward [2][3];
  row_t       mask_maximum [3];
  row_t       mask_minimum [3];
  row_t       lane_next_maximum [2][3];
  row_t       lane_next_minimum [2][3];
  logic [1:0] flip_axis [2];
  logic       flip_set [2];
  logic [2:0] flip_offset [2];
  logic [1:0] flip_test;
  logic [1:0] lane_enable;
  logic [1:0] lane_pass;

  logic       test_valid;
  logic       test_last;
  logic [1:0] test_owner;
  logic [1:0] test_enable;
  logic [2:0] test_offset [2];
  floor_t     test_maximum [2][3];
  floor_t     test_minimum [2][3];

  // sub-box offsets of the current step
  always_comb begin
    flip_test = 2'b11;
    case (mask_step)
      2'd0: begin
        flip_offset[0] = 3'd1;
        flip_offset[1] = 3'd2;
      end
      2'd1: begin
        flip_offset[0] = 3'd5;
        flip_offset[1] = 3'd5;
        flip_test[1]   = 1'b0;
      end
      2'd2: begin
        flip_offset[0] = 3'd7;
        flip_offset[1] = 3'd4;
      end
      default: begin
        flip_offset[0] = 3'd6;
        flip_offset[1] = 3'd3;
      end
    endcase
  end

  // axis flips of the next step
  assign mask_step_ahead = (mask_busy && !mask_last) ? mask_step + 2'd1 : 2'd0;

  always_comb begin
    case (mask_step_ahead)
      2'd0: begin
        flip_axis[0] = 2'd0; flip_set[0] = 1'b1;
        flip_axis[1] = 2'd1; flip_set[1] = 1'b1;
      end
      2'd1: begin
        flip_axis[0] = 2'd2; flip_set[0] = 1'b1;
        flip_axis[1] = 2'd2; flip_set[1] = 1'b1;
      end
      2'd2: begin
        flip_axis[0] = 2'd1; flip_set[0] = 1'b1;
        flip_axis[1] = 2'd0; flip_set[1] = 1'b0;
      end
      default: begin
        flip_axis[0] = 2'd0; flip_set[0] = 1'b0;
        flip_axis[1] = 2'd2; flip_set[1] = 1'b0;
      end
    endcase
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic within_volume;

    // 7 * a as 8 * a - a
    always_ff @(posedge clk) begin
      for (int r = 0; r < 3; r++) begin
        row_t eight;
        eight = eighth[r][flip_axis[lane]];
        mask_delta[lane][r]  <= flip_set[lane] ? eight - (eight >>> 3) : (eight >>> 3) - eight;
        mask_toward[lane][r] <= negative[r][flip_axis[lane]];
      end
    end

    always_comb begin
      for (int r = 0; r < 3; r++) begin
        row_t side;
        row_t moved;
        side  = mask_toward[lane][r] ? mask_maximum[r] : mask_minimum[r];
        moved = side + mask_delta[lane][r];
        lane_next_maximum[lane][r] = mask_toward[lane][r] ? moved : mask_maximum[r];
        lane_next_minimum[lane][r] = mask_toward[lane][r] ? mask_minimum[r] : moved;
      end
    end

    // brick B + d inside the volume
    always_comb begin
      within_volume = 1'b1;
      for (int j = 0; j < 3; j++) begin
        if (flip_offset[lane][j] && (visit[mask_owner][4 * j +: 4] == last_index[j])) begin
          within_volume = 1'b0;
        end
      end
    end

    assign lane_enable[lane] = flip_test[lane] && within_volume;

    always_ff @(posedge clk) begin
      if (mask_busy) begin
        test_offset[lane] <= flip_offset[lane];
        for (int r = 0; r < 3; r++) begin
          test_maximum[lane][r] <= lane_next_maximum[lane][r][WIDTH-1:16];
          test_minimum[lane][r] <= lane_next_minimum[lane][r][WIDTH-1:16];
        end
      end
    end

    assign lane_pass[lane] = test_enable[lane] &&
                             box_pass(test_maximum[lane][0], test_minimum[lane][0],
                                      test_maximum[lane][1], test_minimum[lane][1],
                                      test_maximum[lane][2], test_minimum[lane][2], tile[test_owner]);
  end

  // box test stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_valid  <= 1'b0;
      test_last   <= 1'b0;
      test_owner  <= '0;
      test_enable <= '0;
    end else begin
      test_valid <= mask_busy;
      if (mask_busy) begin
        test_last   <= mask_last;
        test_owner  <= mask_owner;
        test_enable <= lane_enable;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      if (mask_load) begin
        mask_maximum[r] <= scan_maximum[r];
        mask_minimum[r] <= scan_minimum[r];
      end else if (mask_busy) begin
        mask_maximum[r] <= lane_next_maximum[0][r];
        mask_minimum[r] <= lane_next_minimum[0][r];
      end
    end
  end

  assign mask_last = (mask_step == 2'd3);
  assign mask_free = !mask_busy || mask_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_busy  <= 1'b0;
      mask_owner <= '0;
      mask_step  <= '0;
    end else if (mask_load) begin
      mask_busy  <= 1'b1;
      mask_owner <= scan_pipe;
      mask_step  <= '0;
    end else if (mask_busy) begin
      mask_step <= mask_step + 2'd1;
      if (mask_last) begin
        mask_busy <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Per-pipe state
  // ----------------------------------------------------------------------------
  logic [3:0] work_fire;
  logic [3:0] job_fire;

  for (genvar p = 0; p < PIPE_COUNT; p++) begin : g_context
    logic tile_request;
    logic release_job;
    logic scanned;

    assign tile_request = queue_valid[p] && (queue_kind[p] == WORK_TILE_START);
    assign scanned      = scan_valid && (scan_pipe == 2'(p));

    // A brick's job goes to the setup once the brick two places later is
    // announced, or once the tile has no more bricks.
    assign release_job = ((state[p] == WALK_EMIT) && (pending_count[p] == 2'd2)) ||
                         ((state[p] == WALK_END) && (pending_count[p] != 2'd0));

    always_comb begin
      work_valid[p]  = 1'b0;
      work_kind[p]   = queue_kind[p];
      work_data[p]   = queue_data[p];
      queue_ready[p] = 1'b0;
      job_valid[p]   = 1'b0;
      job_data[p]    = {1'b0, tile[p], pending_brick[p][0]};

      case (state[p])
        WALK_IDLE: begin
          if (queue_valid[p] && !tile_request) begin
            work_valid[p]  = 1'b1;
            queue_ready[p] = work_ready[p];
          end else if (tile_request && prepared) begin
            queue_ready[p] = 1'b1;
          end
        end
        WALK_START: begin
          work_valid[p] = 1'b1;
          work_kind[p]  = WORK_TILE_START;
          work_data[p]  = {24'd0, tile[p]};
        end
        WALK_EMIT: begin
          work_valid[p] = !release_job || job_ready[p];
          work_kind[p]  = WORK_BRICK;
          work_data[p]  = {20'd0, mask[p], visit[p]};
          job_valid[p]  = release_job && work_fire[p];
        end
        WALK_END: begin
          if (release_job) begin
            job_valid[p] = 1'b1;
            job_data[p]  = {(pending_count[p] == 2'd1), tile[p], pending_brick[p][0]};
          end else begin
            work_valid[p] = 1'b1;
            work_kind[p]  = WORK_TILE_END;
            work_data[p]  = '0;
          end
        end
        default: begin
        end
      endcase
    end

    assign work_fire[p] = work_valid[p] && work_ready[p];
    assign job_fire[p]  = job_valid[p] && job_ready[p];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[p]            <= WALK_IDLE;
        tile[p]             <= '0;
        visit[p]            <= '0;
        final_visit[p]      <= 1'b0;
        mask[p]             <= '0;
        pending_count[p]    <= '0;
        pending_brick[p][0] <= '0;
        pending_brick[p][1] <= '0;
        brick_last[p]       <= '0;
        for (int j = 0; j < 3; j++) begin
          brick[p][j] <= '0;
        end
      end else begin
        case (state[p])
          WALK_IDLE: begin
            if (tile_request && prepared) begin
              tile[p]       <= queue_data[p][15:0];
              state[p]      <= WALK_LOAD;
              brick_last[p] <= last_flags(first_index[0], first_index[1], first_index[2]);
              for (int j = 0; j < 3; j++) begin
                brick[p][j] <= first_index[j];
              end
            end
          end

          WALK_LOAD: begin
            if (scanned) begin
              state[p] <= WALK_START;
            end
          end

          WALK_START: begin
            if (work_fire[p]) begin
              state[p] <= WALK_SCAN;
            end
          end

          WALK_SCAN: begin
            if (scanned && (!scan_pass || mask_load || scan_emit)) begin
              if (scan_pass) begin
                visit[p]       <= {brick[p][2], brick[p][1], brick[p][0]};
                final_visit[p] <= walk_done;
                mask[p]        <= 8'd1;
                if (brick_only) begin
                  state[p] <= WALK_EMIT;
                end else begin
                  state[p] <= WALK_MASK;
                end
              end else if (walk_done) begin
                state[p] <= WALK_END;
              end
              brick_last[p] <= last_flags(next_brick[0], next_brick[1], next_brick[2]);
              for (int j = 0; j < 3; j++) begin
                brick[p][j] <= next_brick[j];
              end
            end
          end

          WALK_MASK: begin
            if (test_valid && (test_owner == 2'(p))) begin
              for (int lane = 0; lane < 2; lane++) begin
                if (lane_pass[lane]) begin
                  mask[p][test_offset[lane]] <= 1'b1;
                end
              end
              if (test_last) begin
                state[p] <= WALK_EMIT;
              end
            end
          end

          WALK_EMIT: begin
            if (work_fire[p]) begin
              if (final_visit[p]) begin
                state[p] <= WALK_END;
              end else begin
                state[p] <= WALK_SCAN;
              end
              if (release_job) begin
                pending_brick[p][0] <= pending_brick[p][1];
                pending_brick[p][1] <= visit[p];
              end else if (pending_count[p] == 2'd0) begin
                pending_brick[p][0] <= visit[p];
                pending_count[p]    <= 2'd1;
              end else begin
                pending_brick[p][1] <= visit[p];
                pending_count[p]    <= 2'd2;
              end
            end
          end

          WALK_END: begin
            if (job_fire[p]) begin
              pending_brick[p][0] <= pending_brick[p][1];
              pending_count[p]    <= pending_count[p] - 2'd1;
            end else if (work_fire[p]) begin
              state[p] <= WALK_IDLE;
            end
          end

          default: begin
            state[p] <= WALK_IDLE;
          end
        endcase
      end
    end

    // row values follow the brick under test
    always_ff @(posedge clk) begin
      for (int r = 0; r < 3; r++) begin
        if (scanned && (scan_load || !scan_pass || mask_load || scan_emit)) begin
          position[p][r]         <= scan_next[r];
          position_maximum[p][r] <= scan_maximum_next[r];
        end
      end
    end

    assign walk_busy[p] = (state[p] != WALK_IDLE);
  end

  assign walk_idle = !(|walk_busy);

endmodule
