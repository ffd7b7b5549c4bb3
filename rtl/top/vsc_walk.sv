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
  output logic [3:0]             walk_busy,
  output logic                   prepare_busy
);

  // Rows 0..2 are screen x, screen y and slice k, raw Q16.16. A row value is
  // a brick corner's position less the far edge of the widened tile, below
  // 2^29 for views with |A|, |B|, |C| <= 4 and every brick corner within 256
  // voxels of O, so 32 bits hold it exactly.
  typedef logic signed [31:0] row_t;

  // ----------------------------------------------------------------------------
  // View fields
  // ----------------------------------------------------------------------------
  logic [2:0]  descending;
  logic [3:0]  last_index [3];
  logic [3:0]  first_index [3];
  logic [8:0]  slice_count;
  row_t        coefficient [3][3];
  row_t        eighth [3][3];
  logic        negative [3][3];

  for (genvar j = 0; j < 3; j++) begin : g_axis
    assign descending[j]  = view_words[9 + j][31];
    assign last_index[j]  = volume_dims[4 * j +: 4];
    assign first_index[j] = descending[j] ? last_index[j] : 4'd0;
  end

  for (genvar r = 0; r < 3; r++) begin : g_row
    for (genvar j = 0; j < 3; j++) begin : g_coefficient
      assign coefficient[r][j] = view_words[12 + 3 * r + j];
      assign eighth[r][j]      = view_words[12 + 3 * r + j] <<< 3;
      assign negative[r][j]    = view_words[12 + 3 * r + j][31];
    end
  end

  assign slice_count = view_words[27][8:0];

  // ----------------------------------------------------------------------------
  // Per-view constants
  // ----------------------------------------------------------------------------
  // Constant 0 is the first brick's minimum, 1 the x wrap with a y step, 2
  // the x and y wrap with a z step, and 3 the brick's span (8 * sum of |a_j|)
  // plus the height of the widened tile (18) or of the widened slice range
  // (K + 2: slices -1 to K). Five phases of
  // repeated addition build them, and phase 0 leaves its sum for phase 1.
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
  row_t           constant_row [CONSTANTS][3];
  logic           prepared;
  logic           prepared_flag;
  logic           sum_wait;
  logic           sum_more;
  logic [15:0]    slice_fold;

  // K + 1, the high bound of the slice range plus one
  assign slice_fold = 16'(slice_count) + 16'd1;

  // K + 2, the height of the slice range widened by one slice on each side,
  // so that a box passes when floor(kmax) >= -1 and floor(kmin) <= K. The
  // low side covers the rounding of a corner value (Specification 5.4), as
  // the one-pixel widening does on screen.
  logic [15:0] slice_height;
  assign slice_height = 16'(slice_count) + 16'd2;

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
          sum_phase     <= '0;
          sum_axis      <= '0;
          sum_step      <= '0;
        end

        // each step waits a clock for its registered addend
        PREPARE_SUM: begin
          sum_wait <= !sum_wait;
          if (sum_wait && sum_more) begin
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

  // Each step compares its count on its first clock, while its addend is
  // loaded, and acts on the compare in its second.
  always_ff @(posedge clk) begin
    sum_more <= (sum_step < sum_count);
  end

  // The flag is registered to keep the dimension compare and the setup
  // engine's view_ready off the scan and queue paths. A VOLUME reaches the
  // walker's queue at least one clock after the new dimensions. A VIEW is
  // written only while every pipe is idle and no tile is queued, and the
  // flag falls two clocks after the write, before a TILE behind the VIEW
  // can reach the queue head, so no tile starts on stale constants.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepared_flag <= 1'b0;
    end else begin
      prepared_flag <= (prepare_state == PREPARE_DONE) && (prepared_dims == volume_dims) && view_ready;
    end
  end

  assign prepared = prepared_flag;

  // keeps the walker's root clock gate open until the constants are ready
  assign prepare_busy = view_ready && !prepared_flag;

  // The sums run in the scan test stage, which is idle while the walker is
  // not prepared. test_minimum holds the running sum and test_step its addend.
  logic sum_adding;
  logic sum_store;

  assign sum_adding = (prepare_state == PREPARE_SUM) && sum_wait && sum_more;
  assign sum_store  = (prepare_state == PREPARE_SUM) && sum_wait && !sum_adding && (sum_axis == 2'd2) &&
                      (sum_phase != 3'd0);

  // ----------------------------------------------------------------------------
  // Pipe contexts
  // ----------------------------------------------------------------------------
  // position holds each row's box minimum less (high + 1) * 65536, where
  // high is X0 + 16, Y0 + 16 or K. A box then meets the widened tile and the
  // widened slice range when every folded minimum is negative and every
  // folded maximum (the minimum plus constant 3) is not.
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

  function automatic logic [2:0] last_flags(input logic [3:0] x, input logic [3:0] y, input logic [3:0] z);
    last_flags[0] = (x == (descending[0] ? 4'd0 : last_index[0]));
    last_flags[1] = (y == (descending[1] ? 4'd0 : last_index[1]));
    last_flags[2] = (z == (descending[2] ? 4'd0 : last_index[2]));
  endfunction

  function automatic logic [3:0] brick_step(input logic [3:0] value, input logic down);
    brick_step = down ? value - 4'd1 : value + 4'd1;
  endfunction

  // ----------------------------------------------------------------------------
  // Scan pick
  // ----------------------------------------------------------------------------
  // One pipe a clock, round-robin, picked a clock ahead of its operand
  // stage. A pipe in the operand or test stage is not picked again, so its
  // state, brick and row values are settled when it is picked and are
  // registered with the pick. No pick is made while the mask steps hold the
  // test stage. The start of a mask only cancels the pick, so that the test
  // result does not reach the pick selects.
  logic [3:0] scan_request;
  logic [3:0] pick_request;
  logic       pick_made;
  logic [1:0] scan_pointer;
  logic [1:0] grant_pick;
  logic       grant_valid;
  logic [1:0] scan_pipe;
  row_t       pick_position [3];
  logic       pick_load;
  logic [2:0] pick_last;
  logic [3:0] pick_brick [3];
  logic [15:0] pick_tile;
  logic       test_valid;
  logic [1:0] test_pipe;
  logic       mask_load;
  logic       mask_apply;
  logic [2:0] mask_flip;
  logic       mask_hold;

  assign mask_hold = mask_apply && (mask_flip != 3'd6);
  assign pick_made = (|pick_request) && !mask_load;

  // A pipe enters the scan only while prepared, and the view and volume
  // change only while every pipe is idle, so the request leaves out the
  // prepared flag and its path from the setup engine.
  for (genvar p = 0; p < PIPE_COUNT; p++) begin : g_scan_request
    assign scan_request[p] = (state[p] == WALK_SCAN) || (state[p] == WALK_LOAD);
    assign pick_request[p] = scan_request[p] && !(grant_valid && (scan_pipe == 2'(p))) &&
                             !(test_valid && (test_pipe == 2'(p))) && !mask_hold;
  end

  always_comb begin
    grant_pick = scan_pointer;
    for (int n = 3; n >= 0; n--) begin
      if (pick_request[2'(scan_pointer + 2'(n))]) begin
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
      grant_valid <= pick_made;
      if (pick_made) begin
        scan_pipe    <= grant_pick;
        scan_pointer <= grant_pick + 2'd1;
      end

      // the scan request and the operand stage rely on these
      scan_prepared : assert (!(|scan_request) || prepared);
      pick_settled  : assert (!grant_valid || scan_request[scan_pipe]);
    end
  end

  // The row values are selected here, so that the operand stage adds from
  // registers. A load takes the first brick's minimum.
  always_ff @(posedge clk) begin
    if (|pick_request) begin
      pick_load <= (state[grant_pick] == WALK_LOAD);
      pick_last <= brick_last[grant_pick];
      pick_tile <= tile[grant_pick];
      for (int j = 0; j < 3; j++) begin
        pick_brick[j] <= brick[grant_pick][j];
      end
      for (int r = 0; r < 3; r++) begin
        pick_position[r] <= (state[grant_pick] == WALK_LOAD) ? constant_row[0][r] : position[grant_pick][r];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Scan operand stage
  // ----------------------------------------------------------------------------
  // A load takes the tile fold as its step.
  logic       operand_valid;
  logic       operand_load;
  logic [2:0] operand_last;
  logic [3:0] operand_next [3];
  logic [1:0] operand_kind;
  row_t       operand_fold [3];

  assign operand_valid = grant_valid && !mask_load;
  assign operand_load  = pick_load;
  assign operand_last  = pick_last;

  // next brick in walk order
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      operand_next[j] = pick_brick[j];
    end
    operand_kind = 2'd0;
    if (!operand_last[0]) begin
      operand_next[0] = brick_step(pick_brick[0], descending[0]);
    end else if (!operand_last[1]) begin
      operand_kind    = 2'd1;
      operand_next[0] = first_index[0];
      operand_next[1] = brick_step(pick_brick[1], descending[1]);
    end else begin
      operand_kind    = 2'd2;
      operand_next[0] = first_index[0];
      operand_next[1] = first_index[1];
      operand_next[2] = brick_step(pick_brick[2], descending[2]);
    end
  end

  // -(high + 1) * 65536 per row, inverted here and completed by the carry
  always_comb begin
    logic [15:0] tile_x;
    logic [15:0] tile_y;
    tile_x          = {3'd0, 9'(pick_tile[7:0]) + 9'd1, 4'd1};
    tile_y          = {3'd0, 9'(pick_tile[15:8]) + 9'd1, 4'd1};
    operand_fold[0] = {~tile_x, 16'hFFFF};
    operand_fold[1] = {~tile_y, 16'hFFFF};
    operand_fold[2] = {~slice_fold, 16'hFFFF};
  end

  // Mask steps add 7 * a_j as 8 * a_j - a_j, and the sums add 8 * a_j,
  // through one coefficient select. A subtraction adds the inverted value
  // with a carry in.
  logic [2:0] delta_flip;
  logic       delta_clear;
  row_t       shared_value [3];
  logic       shared_carry [3];

  function automatic logic [1:0] flip_axis(input logic [2:0] flip);
    case (flip)
      3'd1, 3'd5: flip_axis = 2'd1;
      3'd3:       flip_axis = 2'd2;
      default:    flip_axis = 2'd0;
    endcase
  endfunction

  function automatic logic flip_set(input logic [2:0] flip);
    flip_set = (flip == 3'd0) || (flip == 3'd1) || (flip == 3'd3) || (flip == 3'd4);
  endfunction

  function automatic logic [2:0] flip_offset(input logic [2:0] flip);
    case (flip)
      3'd0:    flip_offset = 3'd1;
      3'd1:    flip_offset = 3'd3;
      3'd2:    flip_offset = 3'd2;
      3'd3:    flip_offset = 3'd6;
      3'd4:    flip_offset = 3'd7;
      3'd5:    flip_offset = 3'd5;
      default: flip_offset = 3'd4;
    endcase
  endfunction

  assign delta_flip  = mask_apply ? mask_flip + 3'd1 : 3'd0;
  assign delta_clear = !flip_set(delta_flip);

  // The coefficient is selected a clock ahead, for the next mask step or
  // sum, so that the subtraction starts from a register.
  logic       mask_apply_next;
  logic       sum_next;
  logic [1:0] sum_axis_next;
  logic [1:0] coefficient_axis_next;
  row_t       coefficient_selected [3];
  logic [2:0] step_maximum;

  assign mask_apply_next = mask_load || (mask_apply && (mask_flip != 3'd6));

  always_comb begin
    sum_next      = 1'b0;
    sum_axis_next = sum_axis;
    if (view_ready && (prepare_state == PREPARE_IDLE)) begin
      sum_next      = 1'b1;
      sum_axis_next = '0;
    end else if (view_ready && (prepare_state == PREPARE_SUM)) begin
      sum_next = 1'b1;
      if (sum_wait && !sum_more) begin
        sum_axis_next = (sum_axis == 2'd2) ? 2'd0 : sum_axis + 2'd1;
        sum_next      = !((sum_axis == 2'd2) && (sum_phase == 3'(CONSTANTS)));
      end
    end

    if (mask_apply) begin
      coefficient_axis_next = flip_axis(mask_flip + 3'd2);
    end else if (sum_next) begin
      coefficient_axis_next = sum_axis_next;
    end else begin
      coefficient_axis_next = 2'd0;
    end
  end

  // A mask that starts this clock takes axis 1 next. That case is selected
  // last, so that the test result drives only the final select.
  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      coefficient_selected[r] <= mask_load ? coefficient[r][1] : coefficient[r][coefficient_axis_next];
    end
  end

  // set while a mask step moves the maximum of row r
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_maximum <= '0;
    end else begin
      for (int r = 0; r < 3; r++) begin
        step_maximum[r] <= mask_apply_next && coefficient_selected[r][31];
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      row_t single;
      row_t multiple;
      logic skip;
      logic invert;
      single = coefficient_selected[r];
      if (prepare_state == PREPARE_SUM) begin
        multiple = single <<< 3;
        skip     = (sum_phase == 3'd1) && !negative[r][sum_axis];
        invert   = (sum_phase == 3'd4) ? negative[r][sum_axis] : sum_subtract;
      end else begin
        multiple = (single <<< 3) - single;
        skip     = 1'b0;
        invert   = delta_clear;
      end
      shared_value[r] = skip ? '0 : (invert ? ~multiple : multiple);
      shared_carry[r] = !skip && invert;
    end
  end

  // ----------------------------------------------------------------------------
  // Scan test stage
  // ----------------------------------------------------------------------------
  logic       test_load;
  logic       test_done;
  logic [3:0] test_brick [3];
  logic [3:0] test_next [3];
  logic [2:0] test_next_last;
  row_t       test_minimum [3];
  row_t       test_maximum [3];
  row_t       test_step [3];
  logic       test_carry [3];
  row_t       test_sum [3];
  logic       test_pass;
  logic       scan_advance;
  logic       scan_emit;
  logic       mask_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_valid <= 1'b0;
    end else begin
      test_valid <= operand_valid;
    end
  end

  // one adder a row for the scan step, a mask step on either side, or a sum
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      test_sum[r] = (step_maximum[r] ? test_maximum[r] : test_minimum[r]) + test_step[r] + 32'(test_carry[r]);
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      test_load      <= operand_load;
      test_pipe      <= scan_pipe;
      test_done      <= &operand_last;
      test_next_last <= last_flags(operand_next[0], operand_next[1], operand_next[2]);
      for (int j = 0; j < 3; j++) begin
        test_brick[j] <= pick_brick[j];
        test_next[j]  <= operand_next[j];
      end
    end

    for (int r = 0; r < 3; r++) begin
      if (operand_valid) begin
        test_minimum[r] <= pick_position[r];
        test_maximum[r] <= pick_position[r] + constant_row[3][r];
      end else if (mask_apply) begin
        if (step_maximum[r]) begin
          test_maximum[r] <= test_sum[r];
        end else begin
          test_minimum[r] <= test_sum[r];
        end
      end else if (prepare_state == PREPARE_IDLE) begin
        test_minimum[r] <= view_base[r];
      end else if (sum_adding) begin
        test_minimum[r] <= test_sum[r];
      end else if (sum_store) begin
        constant_row[2'(sum_phase - 3'd1)][r] <= test_minimum[r];
        if (sum_phase == 3'd3) begin
          test_minimum[r] <= {(r == 2) ? slice_height : 16'd18, 16'd0};
        end else begin
          test_minimum[r] <= '0;
        end
      end

      if (operand_valid) begin
        if (operand_load) begin
          test_step[r]  <= operand_fold[r];
          test_carry[r] <= 1'b1;
        end else begin
          case (operand_kind)
            2'd0: begin
              test_step[r]  <= descending[0] ? ~eighth[r][0] : eighth[r][0];
              test_carry[r] <= descending[0];
            end
            2'd1: begin
              test_step[r]  <= constant_row[1][r];
              test_carry[r] <= 1'b0;
            end
            default: begin
              test_step[r]  <= constant_row[2][r];
              test_carry[r] <= 1'b0;
            end
          endcase
        end
      end else if (mask_load || mask_apply || (prepare_state == PREPARE_SUM)) begin
        test_step[r]  <= shared_value[r];
        test_carry[r] <= shared_carry[r];
      end
    end
  end

  always_comb begin
    test_pass = 1'b1;
    for (int r = 0; r < 3; r++) begin
      if (!test_minimum[r][31] || test_maximum[r][31]) begin
        test_pass = 1'b0;
      end
    end
  end

  // A passing brick starts the mask steps unless only bit 0 is sent. While
  // an earlier mask still holds the test stage the brick is tested again.
  assign mask_load    = test_valid && !test_load && test_pass && !brick_only && !mask_busy;
  assign scan_emit    = test_valid && !test_load && test_pass && brick_only;
  assign scan_advance = test_valid && (test_load || !test_pass || mask_load || scan_emit);

  // ----------------------------------------------------------------------------
  // Mask steps
  // ----------------------------------------------------------------------------
  // The sub-boxes are visited in the Gray code order 1 3 2 6 7 5 4, so each
  // step sets or clears one axis. Setting d_j raises a row's minimum by
  // 7 * a_j when a_j >= 0 and lowers its maximum by 7 * |a_j| otherwise.
  // Each box is tested from the test registers on the clock after its step.
  logic       mask_test;
  logic       mask_test_last;
  logic [2:0] mask_test_offset;
  logic       mask_pass;

  always_ff @(posedge clk) begin
    if (mask_apply) begin
      mask_test_offset <= flip_offset(mask_flip);
      mask_test_last   <= (mask_flip == 3'd6);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_busy  <= 1'b0;
      mask_apply <= 1'b0;
      mask_flip  <= '0;
      mask_test  <= 1'b0;
    end else begin
      mask_test <= mask_apply;
      if (mask_load) begin
        mask_busy  <= 1'b1;
        mask_apply <= 1'b1;
        mask_flip  <= '0;
      end else begin
        if (mask_apply) begin
          mask_flip <= mask_flip + 3'd1;
          if (mask_flip == 3'd6) begin
            mask_apply <= 1'b0;
          end
        end
        if (mask_test && mask_test_last) begin
          mask_busy <= 1'b0;
        end
      end
    end
  end

  // brick B + d inside the volume, and the sub-box test
  always_comb begin
    mask_pass = mask_test;
    for (int j = 0; j < 3; j++) begin
      if (mask_test_offset[j] && (test_brick[j] == last_index[j])) begin
        mask_pass = 1'b0;
      end
    end
    for (int r = 0; r < 3; r++) begin
      if (!test_minimum[r][31] || test_maximum[r][31]) begin
        mask_pass = 1'b0;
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
    logic tested;

    assign tile_request = queue_valid[p] && (queue_kind[p] == WORK_TILE_START);
    assign tested       = test_valid && (test_pipe == 2'(p));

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
            if (tested) begin
              state[p] <= WALK_START;
            end
          end

          WALK_START: begin
            if (work_fire[p]) begin
              state[p] <= WALK_SCAN;
            end
          end

          WALK_SCAN: begin
            if (tested && scan_advance) begin
              if (test_pass) begin
                visit[p]       <= {test_brick[2], test_brick[1], test_brick[0]};
                final_visit[p] <= test_done;
                mask[p]        <= 8'd1;
                if (brick_only) begin
                  state[p] <= WALK_EMIT;
                end else begin
                  state[p] <= WALK_MASK;
                end
              end else if (test_done) begin
                state[p] <= WALK_END;
              end
              brick_last[p] <= test_next_last;
              for (int j = 0; j < 3; j++) begin
                brick[p][j] <= test_next[j];
              end
            end
          end

          WALK_MASK: begin
            if (mask_test && (test_pipe == 2'(p))) begin
              if (mask_pass) begin
                mask[p][mask_test_offset] <= 1'b1;
              end
              if (mask_test_last) begin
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
        if (tested && scan_advance) begin
          position[p][r] <= test_sum[r];
        end
      end
    end

    assign walk_busy[p] = (state[p] != WALK_IDLE);
  end

  assign walk_idle = !(|walk_busy);

endmodule
