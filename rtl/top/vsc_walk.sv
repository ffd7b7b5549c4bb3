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

  // Rows 0..5 are screen x, screen y, slice k and the three hexagon edge
  // axes. Every row holds the low end of the brick's range, relative to the
  // tile, in raw Q16.16 (edge rows in Q24.16).
  localparam int ROWS  = 6;
  localparam int WIDTH = 40;

  typedef logic signed [WIDTH-1:0] row_t;

  // ----------------------------------------------------------------------------
  // View fields
  // ----------------------------------------------------------------------------
  logic [2:0]  descending;
  logic [3:0]  last_index [3];
  logic [3:0]  first_index [3];
  logic [8:0]  slice_count;
  row_t        screen_x [3];
  row_t        screen_y [3];
  row_t        slice_row [3];
  logic [2:0]  edge_enable;

  for (genvar j = 0; j < 3; j++) begin : g_view
    assign descending[j]  = view_words[9 + j][31];
    assign last_index[j]  = volume_dims[4 * j +: 4];
    assign first_index[j] = descending[j] ? last_index[j] : 4'd0;
    assign screen_x[j]    = WIDTH'($signed(view_words[12 + j]));
    assign screen_y[j]    = WIDTH'($signed(view_words[15 + j]));
    assign slice_row[j]   = WIDTH'($signed(view_words[18 + j]));

    // |A_j| and |B_j| below 32 pixels per voxel
    assign edge_enable[j] = ($signed(view_words[12 + j]) > -32'sd2097152) && ($signed(view_words[12 + j]) < 32'sd2097152) &&
                            ($signed(view_words[15 + j]) > -32'sd2097152) && ($signed(view_words[15 + j]) < 32'sd2097152);
  end

  assign slice_count = view_words[27][8:0];

  // ----------------------------------------------------------------------------
  // Per-view constants
  // ----------------------------------------------------------------------------
  row_t edge_coefficient [3][3];
  row_t edge_base [3];
  row_t walk_start [ROWS];
  row_t wrap_x [ROWS];
  row_t wrap_y [ROWS];
  row_t low_limit [ROWS];
  row_t high_limit [ROWS];

  // coefficient of row r on axis j
  function automatic row_t coefficient(input int r, input logic [1:0] j);
    case (r)
      0:       coefficient = screen_x[j];
      1:       coefficient = screen_y[j];
      2:       coefficient = slice_row[j];
      default: coefficient = edge_coefficient[r - 3][j];
    endcase
  endfunction

  // ----------------------------------------------------------------------------
  // Edge axis products
  // ----------------------------------------------------------------------------
  // The six edge products A_i*B_j - B_i*A_j and A_i*Yorg - B_i*Xorg are taken
  // one bit a clock, 64 clocks each, while the view is prepared.
  typedef enum logic [2:0] {
    PREPARE_IDLE,
    PREPARE_PRODUCT,
    PREPARE_SUM,
    PREPARE_DONE
  } prepare_state_t;

  prepare_state_t prepare_state;
  logic [2:0]     product_index;
  logic [6:0]     product_bit;
  logic [55:0]    product_sum;
  logic [55:0]    product_shifted;
  logic [31:0]    product_multiplier;
  logic [11:0]    prepared_dims;

  logic [31:0]    first_a;
  logic [31:0]    first_b;
  logic [31:0]    second_a;
  logic [31:0]    second_b;

  // first pair minus second pair
  always_comb begin
    case (product_index)
      3'd0: begin
        first_a  = view_words[12];
        first_b  = view_words[16];
        second_a = view_words[15];
        second_b = view_words[13];
      end
      3'd1: begin
        first_a  = view_words[12];
        first_b  = view_words[17];
        second_a = view_words[15];
        second_b = view_words[14];
      end
      3'd2: begin
        first_a  = view_words[13];
        first_b  = view_words[17];
        second_a = view_words[16];
        second_b = view_words[14];
      end
      3'd3: begin
        first_a  = view_words[12];
        first_b  = view_base[1];
        second_a = view_words[15];
        second_b = view_base[0];
      end
      3'd4: begin
        first_a  = view_words[13];
        first_b  = view_base[1];
        second_a = view_words[16];
        second_b = view_base[0];
      end
      default: begin
        first_a  = view_words[14];
        first_b  = view_base[1];
        second_a = view_words[17];
        second_b = view_base[0];
      end
    endcase
  end

  logic        product_second;
  logic        product_negate;
  logic [55:0] product_term;
  logic [55:0] product_next;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [55:0] product_negated;
  /* verilator lint_on UNUSEDSIGNAL */

  // bit 31 of the multiplier has negative weight
  assign product_second  = product_bit[5];
  assign product_negate  = product_second ^ (product_bit[4:0] == 5'd31);
  assign product_term    = product_multiplier[0] ? product_shifted : 56'd0;
  assign product_next    = product_negate ? product_sum - product_term : product_sum + product_term;
  assign product_negated = 56'd0 - product_next;

  // ----------------------------------------------------------------------------
  // Shared row adders
  // ----------------------------------------------------------------------------
  row_t adder_left [ROWS];
  row_t adder_right [ROWS];
  row_t adder_sum [ROWS];

  for (genvar r = 0; r < ROWS; r++) begin : g_adder
    assign adder_sum[r] = adder_left[r] + adder_right[r];
  end

  // ----------------------------------------------------------------------------
  // Constant sums
  // ----------------------------------------------------------------------------
  // Constants 0..4 are the walk start, the x wrap, the y wrap, the low limit
  // and the high limit. Each is built by repeated addition over slots 0..5.
  logic [2:0]  sum_constant;
  logic [2:0]  sum_slot;
  logic [3:0]  sum_step;
  logic [3:0]  sum_count;
  row_t        sum_value [ROWS];

  always_comb begin
    sum_count = 4'd0;
    case (sum_constant)
      3'd0: begin
        sum_count = (sum_slot < 3'd3) ? 4'd1 : first_index[2'(sum_slot - 3'd3)];
      end
      3'd1: begin
        if (sum_slot == 3'd0) begin
          sum_count = 4'd1;
        end else if (sum_slot == 3'd1) begin
          sum_count = last_index[0];
        end
      end
      3'd2: begin
        if (sum_slot == 3'd0) begin
          sum_count = 4'd1;
        end else if (sum_slot < 3'd3) begin
          sum_count = last_index[2'(3'd2 - sum_slot)];
        end
      end
      default: begin
        sum_count = (sum_slot < 3'd5) ? 4'd1 : 4'd0;
      end
    endcase
  end

  // tile corner terms of the edge axes: min and max of -B_i*x and A_i*y
  function automatic row_t tile_term(input logic [1:0] i, input logic y_part, input logic high);
    row_t value;
    row_t scaled;
    value  = y_part ? -screen_x[i] : screen_y[i];
    scaled = -(value <<< 4);
    if (high) begin
      tile_term = ($signed(value) > $signed(scaled)) ? value : scaled;
    end else begin
      tile_term = ($signed(value) < $signed(scaled)) ? value : scaled;
    end
  endfunction

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_t eight;
      eight        = '0;
      sum_value[r] = '0;
      case (sum_constant)
        3'd0: begin
          if (sum_slot < 3'd3) begin
            eight = coefficient(r, sum_slot[1:0]) <<< 3;
            sum_value[r] = eight[WIDTH-1] ? eight : '0;
          end else begin
            sum_value[r] = coefficient(r, 2'(sum_slot - 3'd3)) <<< 3;
          end
        end
        3'd1: begin
          if (sum_slot == 3'd0) begin
            eight = coefficient(r, 1) <<< 3;
            sum_value[r] = descending[1] ? -eight : eight;
          end else begin
            eight = coefficient(r, 0) <<< 3;
            sum_value[r] = descending[0] ? eight : -eight;
          end
        end
        3'd2: begin
          if (sum_slot == 3'd0) begin
            eight = coefficient(r, 2) <<< 3;
            sum_value[r] = descending[2] ? -eight : eight;
          end else if (sum_slot == 3'd1) begin
            eight = coefficient(r, 1) <<< 3;
            sum_value[r] = descending[1] ? eight : -eight;
          end else begin
            eight = coefficient(r, 0) <<< 3;
            sum_value[r] = descending[0] ? eight : -eight;
          end
        end
        3'd3: begin
          if (sum_slot < 3'd3) begin
            eight = coefficient(r, sum_slot[1:0]) <<< 3;
            sum_value[r] = eight[WIDTH-1] ? eight : -eight;
          end else if (r >= 3) begin
            sum_value[r] = tile_term(2'(r - 3), sum_slot[0], 1'b0);
          end
        end
        default: begin
          if ((sum_slot >= 3'd3) && (r >= 3)) begin
            sum_value[r] = tile_term(2'(r - 3), sum_slot[0], 1'b1);
          end
        end
      endcase
    end
  end

  // initial value of each constant
  function automatic row_t sum_initial(input logic [2:0] constant, input int r);
    sum_initial = '0;
    case (constant)
      3'd0: begin
        case (r)
          0:       sum_initial = WIDTH'($signed(view_base[0]));
          1:       sum_initial = WIDTH'($signed(view_base[1]));
          2:       sum_initial = WIDTH'($signed(view_base[2]));
          default: sum_initial = edge_base[r - 3];
        endcase
      end
      3'd3: begin
        if (r < 2) begin
          sum_initial = -WIDTH'(65536);
        end else if (r >= 3) begin
          sum_initial = -WIDTH'(512);
        end
      end
      3'd4: begin
        sum_initial = WIDTH'(512);
      end
      default: begin
      end
    endcase
  endfunction

  // ----------------------------------------------------------------------------
  // Prepare sequencer
  // ----------------------------------------------------------------------------
  row_t prepare_row [ROWS];
  logic sum_last_slot;
  logic sum_slot_done;

  assign sum_slot_done = (sum_step >= sum_count);
  assign sum_last_slot = (sum_slot == 3'd5);

  logic sum_loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare_state      <= PREPARE_IDLE;
      product_index      <= '0;
      product_bit        <= '0;
      product_sum        <= '0;
      product_shifted    <= '0;
      product_multiplier <= '0;
      prepared_dims      <= '0;
      sum_constant       <= '0;
      sum_slot           <= '0;
      sum_step           <= '0;
      sum_loaded         <= 1'b0;
    end else if (!view_ready) begin
      prepare_state <= PREPARE_IDLE;
    end else begin
      case (prepare_state)
        PREPARE_IDLE: begin
          prepare_state <= PREPARE_PRODUCT;
          prepared_dims <= volume_dims;
          product_index <= '0;
          product_bit   <= 7'd64;
        end

        PREPARE_PRODUCT: begin
          product_bit <= product_bit + 7'd1;
          if (product_bit == 7'd64) begin
            product_bit        <= '0;
            product_sum        <= '0;
            product_shifted    <= 56'($signed(first_a));
            product_multiplier <= first_b;
          end else if (product_bit == 7'd31) begin
            product_sum        <= product_next;
            product_shifted    <= 56'($signed(second_a));
            product_multiplier <= second_b;
          end else if (product_bit == 7'd63) begin
            product_index <= product_index + 3'd1;
            if (product_index == 3'd5) begin
              prepare_state <= PREPARE_SUM;
              sum_constant  <= '0;
              sum_slot      <= '0;
              sum_step      <= '0;
              sum_loaded    <= 1'b0;
            end
          end else begin
            product_sum        <= product_next;
            product_shifted    <= product_shifted << 1;
            product_multiplier <= product_multiplier >> 1;
          end
        end

        PREPARE_SUM: begin
          if (!sum_loaded) begin
            sum_loaded <= 1'b1;
          end else if (!sum_slot_done) begin
            sum_step <= sum_step + 4'd1;
          end else begin
            sum_step <= '0;
            sum_slot <= sum_slot + 3'd1;
            if (sum_last_slot) begin
              sum_slot     <= '0;
              sum_loaded   <= 1'b0;
              sum_constant <= sum_constant + 3'd1;
              if (sum_constant == 3'd4) begin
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

  // product results
  always_ff @(posedge clk) begin
    if ((prepare_state == PREPARE_PRODUCT) && (product_bit == 7'd63)) begin
      case (product_index)
        3'd0: begin
          edge_coefficient[0][1] <= WIDTH'($signed(product_next[47:16]));
          edge_coefficient[1][0] <= WIDTH'($signed(product_negated[47:16]));
        end
        3'd1: begin
          edge_coefficient[0][2] <= WIDTH'($signed(product_next[47:16]));
          edge_coefficient[2][0] <= WIDTH'($signed(product_negated[47:16]));
        end
        3'd2: begin
          edge_coefficient[1][2] <= WIDTH'($signed(product_next[47:16]));
          edge_coefficient[2][1] <= WIDTH'($signed(product_negated[47:16]));
        end
        default: begin
          edge_base[2'(product_index - 3'd3)] <= product_next[55:16];
        end
      endcase
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_diagonal
    assign edge_coefficient[i][i] = '0;
  end

  // ----------------------------------------------------------------------------
  // Pipe contexts
  // ----------------------------------------------------------------------------
  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_SETUP,
    WALK_START,
    WALK_SCAN,
    WALK_MASK,
    WALK_EMIT,
    WALK_ADVANCE,
    WALK_END
  } walk_state_t;

  walk_state_t state [4];
  logic [15:0] tile [4];
  logic [3:0]  brick [4][3];
  row_t        context_row [4][ROWS];
  logic [7:0]  mask [4];
  logic [11:0] pending_brick [4][2];
  logic [1:0]  pending_count [4];

  logic        prepared;

  assign prepared = (prepare_state == PREPARE_DONE) && (prepared_dims == volume_dims);

  // ----------------------------------------------------------------------------
  // Datapath ownership
  // ----------------------------------------------------------------------------
  // Tile setup and the reach mask hold the datapath for a run of clocks;
  // scan and advance take it for one clock, round-robin.
  logic [3:0] request;
  logic [1:0] grant_index;
  logic [1:0] priority_pointer;
  logic       owned;
  logic [1:0] owner;
  logic [4:0] run_step;
  logic       granted;
  logic [1:0] active;

  for (genvar p = 0; p < PIPE_COUNT; p++) begin : g_request
    assign request[p] = (state[p] == WALK_SETUP) || (state[p] == WALK_SCAN) ||
                        (state[p] == WALK_MASK) || (state[p] == WALK_ADVANCE);
  end

  always_comb begin
    grant_index = priority_pointer;
    for (int n = 3; n >= 0; n--) begin
      if (request[2'(priority_pointer + 2'(n))]) begin
        grant_index = 2'(priority_pointer + 2'(n));
      end
    end
  end

  assign granted = owned || (|request);
  assign active  = owned ? owner : grant_index;

  // ----------------------------------------------------------------------------
  // Box tests
  // ----------------------------------------------------------------------------
  row_t       test_low [ROWS];
  row_t       test_high [ROWS];
  row_t       spread_low [ROWS];
  row_t       spread_high [ROWS];
  logic [5:0] row_pass;
  logic       box_pass;
  row_t       slice_limit;

  // floor(kmin) <= K
  assign slice_limit = (WIDTH'(slice_count) <<< 16) + WIDTH'(65535);

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_t high;
      case (r)
        0, 1:    high = WIDTH'(1048576);
        2:       high = slice_limit;
        default: high = high_limit[r];
      endcase
      row_pass[r] = ($signed(test_high[r]) >= $signed(low_limit[r])) && ($signed(test_low[r]) <= $signed(high));
      if ((r >= 3) && !edge_enable[r - 3]) begin
        row_pass[r] = 1'b1;
      end
    end
  end

  assign box_pass = &row_pass;

  // ----------------------------------------------------------------------------
  // Reach mask sequence
  // ----------------------------------------------------------------------------
  // Sub-boxes are visited in Gray order 1 3 2 6 7 5 4. Each flip of axis j
  // moves the low or the high side by 7 * M_j, applied as 8 * M_j on an odd
  // step and -M_j on the even step after it.
  logic [1:0] flip_axis;
  logic       flip_set;
  logic [2:0] gray_offset;
  logic [2:0] flip_index;
  logic [5:0] flip_negative;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_t value;
      value            = coefficient(r, flip_axis);
      flip_negative[r] = value[WIDTH-1];
    end
  end

  assign flip_index = 3'((run_step - 5'd1) >> 1);

  always_comb begin
    case (flip_index)
      3'd0:    begin flip_axis = 2'd0; flip_set = 1'b1; end
      3'd1:    begin flip_axis = 2'd1; flip_set = 1'b1; end
      3'd2:    begin flip_axis = 2'd0; flip_set = 1'b0; end
      3'd3:    begin flip_axis = 2'd2; flip_set = 1'b1; end
      3'd4:    begin flip_axis = 2'd0; flip_set = 1'b1; end
      3'd5:    begin flip_axis = 2'd1; flip_set = 1'b0; end
      default: begin flip_axis = 2'd0; flip_set = 1'b0; end
    endcase
  end

  // offset tested on odd steps 3..15
  always_comb begin
    case (run_step[4:1])
      4'd1:    gray_offset = 3'd1;
      4'd2:    gray_offset = 3'd3;
      4'd3:    gray_offset = 3'd2;
      4'd4:    gray_offset = 3'd6;
      4'd5:    gray_offset = 3'd7;
      4'd6:    gray_offset = 3'd5;
      default: gray_offset = 3'd4;
    endcase
  end

  // ----------------------------------------------------------------------------
  // Brick advance
  // ----------------------------------------------------------------------------
  logic [2:0] at_last;
  logic [3:0] next_brick [3];
  logic       walk_done;
  logic [1:0] advance_kind;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      at_last[j]    = (brick[active][j] == (descending[j] ? 4'd0 : last_index[j]));
      next_brick[j] = brick[active][j];
    end
    walk_done    = &at_last;
    advance_kind = 2'd0;
    if (!at_last[0]) begin
      next_brick[0] = descending[0] ? brick[active][0] - 4'd1 : brick[active][0] + 4'd1;
    end else if (!at_last[1]) begin
      advance_kind  = 2'd1;
      next_brick[0] = first_index[0];
      next_brick[1] = descending[1] ? brick[active][1] - 4'd1 : brick[active][1] + 4'd1;
    end else begin
      advance_kind  = 2'd2;
      next_brick[0] = first_index[0];
      next_brick[1] = first_index[1];
      next_brick[2] = descending[2] ? brick[active][2] - 4'd1 : brick[active][2] + 4'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Adder operands
  // ----------------------------------------------------------------------------
  logic [2:0] setup_bit;
  logic       setup_x_half;

  // Tile setup takes A_i*ty - B_i*tx by Horner's rule from the top bit, ty on
  // odd steps 1..15 and tx on even steps 2..16, and writes the rows on step 17.
  assign setup_bit    = 3'd7 - 3'((run_step - 5'd1) >> 1);
  assign setup_x_half = !run_step[0];

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_t eight;
      row_t step;
      adder_left[r]  = context_row[active][r];
      adder_right[r] = '0;
      eight          = coefficient(r, 0) <<< 3;
      step           = descending[0] ? -eight : eight;

      if (prepare_state == PREPARE_SUM) begin
        adder_left[r]  = prepare_row[r];
        adder_right[r] = sum_value[r];
      end else if (owned && (state[owner] == WALK_SETUP)) begin
        if (run_step == 5'd17) begin
          adder_left[r] = walk_start[r];
          case (r)
            0:       adder_right[r] = -(WIDTH'(tile[owner][7:0]) <<< 20);
            1:       adder_right[r] = -(WIDTH'(tile[owner][15:8]) <<< 20);
            2:       adder_right[r] = '0;
            default: adder_right[r] = -(spread_low[r] <<< 4);
          endcase
        end else begin
          adder_left[r] = setup_x_half ? spread_low[r] : (spread_low[r] <<< 1);
          if (r >= 3) begin
            if (setup_x_half) begin
              adder_right[r] = tile[owner][{1'b0, setup_bit}] ? -screen_y[r - 3] : '0;
            end else begin
              adder_right[r] = tile[owner][{1'b1, setup_bit}] ? screen_x[r - 3] : '0;
            end
          end
        end
      end else if (owned && (state[owner] == WALK_MASK)) begin
        row_t coefficient_value;
        logic toward_high;
        coefficient_value = coefficient(r, flip_axis);
        toward_high       = !coefficient_value[WIDTH-1];
        adder_left[r]     = toward_high ? spread_low[r] : spread_high[r];
        if (run_step[0]) begin
          adder_right[r] = flip_set ? (coefficient_value <<< 3) : -(coefficient_value <<< 3);
        end else begin
          adder_right[r] = flip_set ? -coefficient_value : coefficient_value;
        end
      end else begin
        case (advance_kind)
          2'd0:    adder_right[r] = step;
          2'd1:    adder_right[r] = wrap_x[r];
          default: adder_right[r] = wrap_y[r];
        endcase
      end
    end
  end

  // test operands: the brick itself on scan, the running sub-box on mask steps
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      if (owned && (state[owner] == WALK_MASK)) begin
        test_low[r]  = spread_low[r];
        test_high[r] = spread_high[r];
      end else begin
        test_low[r]  = context_row[active][r];
        test_high[r] = context_row[active][r];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Constant and spread registers
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (prepare_state == PREPARE_SUM) begin
      for (int r = 0; r < ROWS; r++) begin
        if (!sum_loaded) begin
          prepare_row[r] <= sum_initial(sum_constant, r);
        end else if (!sum_slot_done) begin
          prepare_row[r] <= adder_sum[r];
        end
      end
      if (sum_loaded && sum_last_slot && sum_slot_done) begin
        for (int r = 0; r < ROWS; r++) begin
          case (sum_constant)
            3'd0:    walk_start[r] <= prepare_row[r];
            3'd1:    wrap_x[r]     <= prepare_row[r];
            3'd2:    wrap_y[r]     <= prepare_row[r];
            3'd3:    low_limit[r]  <= prepare_row[r];
            default: high_limit[r] <= prepare_row[r];
          endcase
        end
      end
    end

    if (owned && (state[owner] == WALK_SETUP)) begin
      for (int r = 0; r < ROWS; r++) begin
        if (run_step == 5'd0) begin
          spread_low[r] <= '0;
        end else if (run_step != 5'd17) begin
          spread_low[r] <= adder_sum[r];
        end
      end
    end

    if (owned && (state[owner] == WALK_MASK)) begin
      for (int r = 0; r < ROWS; r++) begin
        if (run_step == 5'd0) begin
          spread_low[r]  <= context_row[owner][r];
          spread_high[r] <= context_row[owner][r];
        end else if (run_step < 5'd15) begin
          if (!flip_negative[r]) begin
            spread_low[r] <= adder_sum[r];
          end else begin
            spread_high[r] <= adder_sum[r];
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Ownership and context state
  // ----------------------------------------------------------------------------
  logic [3:0] work_fire;
  logic [3:0] job_fire;
  logic       active_inside;

  // brick B + offset lies inside the volume
  always_comb begin
    active_inside = 1'b1;
    for (int j = 0; j < 3; j++) begin
      if (gray_offset[j] && (brick[owner][j] == last_index[j])) begin
        active_inside = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owned            <= 1'b0;
      owner            <= '0;
      run_step         <= '0;
      priority_pointer <= '0;
    end else if (owned) begin
      run_step <= run_step + 5'd1;
      if (((state[owner] == WALK_SETUP) && (run_step == 5'd17)) ||
          ((state[owner] == WALK_MASK) && (run_step == 5'd15))) begin
        owned <= 1'b0;
      end
    end else if (|request && (prepare_state != PREPARE_SUM)) begin
      priority_pointer <= grant_index + 2'd1;
      if ((state[grant_index] == WALK_SETUP) || (state[grant_index] == WALK_MASK)) begin
        owned    <= 1'b1;
        owner    <= grant_index;
        run_step <= '0;
      end
    end
  end

  logic scan_clock;
  logic advance_clock;

  assign scan_clock    = granted && !owned && (prepare_state != PREPARE_SUM) && (state[grant_index] == WALK_SCAN);
  assign advance_clock = granted && !owned && (prepare_state != PREPARE_SUM) && (state[grant_index] == WALK_ADVANCE);

  for (genvar p = 0; p < PIPE_COUNT; p++) begin : g_context
    logic tile_request;
    logic release_job;

    assign tile_request = queue_valid[p] && (queue_kind[p] == WORK_TILE_START);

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
          work_data[p]  = {20'd0, mask[p], brick[p][2], brick[p][1], brick[p][0]};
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
        state[p]         <= WALK_IDLE;
        tile[p]          <= '0;
        mask[p]          <= '0;
        pending_count[p] <= '0;
        for (int j = 0; j < 3; j++) begin
          brick[p][j] <= '0;
        end
        pending_brick[p][0] <= '0;
        pending_brick[p][1] <= '0;
      end else begin
        case (state[p])
          WALK_IDLE: begin
            if (tile_request && prepared) begin
              tile[p]  <= queue_data[p][15:0];
              state[p] <= WALK_SETUP;
            end
          end

          WALK_SETUP: begin
            if (owned && (owner == 2'(p)) && (run_step == 5'd17)) begin
              for (int j = 0; j < 3; j++) begin
                brick[p][j] <= first_index[j];
              end
              state[p] <= WALK_START;
            end
          end

          WALK_START: begin
            if (work_fire[p]) begin
              state[p] <= WALK_SCAN;
            end
          end

          WALK_SCAN: begin
            if (scan_clock && (grant_index == 2'(p))) begin
              mask[p] <= 8'd1;
              if (box_pass && brick_only) begin
                state[p] <= WALK_EMIT;
              end else if (box_pass) begin
                state[p] <= WALK_MASK;
              end else if (walk_done) begin
                state[p] <= WALK_END;
              end else begin
                for (int j = 0; j < 3; j++) begin
                  brick[p][j] <= next_brick[j];
                end
              end
            end
          end

          WALK_MASK: begin
            if (owned && (owner == 2'(p))) begin
              if (run_step[0] && (run_step >= 5'd3) && box_pass && active_inside) begin
                mask[p][gray_offset] <= 1'b1;
              end
              if (run_step == 5'd15) begin
                state[p] <= WALK_EMIT;
              end
            end
          end

          WALK_EMIT: begin
            if (work_fire[p]) begin
              state[p] <= WALK_ADVANCE;
              if (release_job) begin
                pending_brick[p][0] <= pending_brick[p][1];
                pending_brick[p][1] <= {brick[p][2], brick[p][1], brick[p][0]};
              end else if (pending_count[p] == 2'd0) begin
                pending_brick[p][0] <= {brick[p][2], brick[p][1], brick[p][0]};
                pending_count[p]    <= 2'd1;
              end else begin
                pending_brick[p][1] <= {brick[p][2], brick[p][1], brick[p][0]};
                pending_count[p]    <= 2'd2;
              end
            end
          end

          WALK_ADVANCE: begin
            if (advance_clock && (grant_index == 2'(p))) begin
              if (walk_done) begin
                state[p] <= WALK_END;
              end else begin
                for (int j = 0; j < 3; j++) begin
                  brick[p][j] <= next_brick[j];
                end
                state[p] <= WALK_SCAN;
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

    // rows follow the brick
    always_ff @(posedge clk) begin
      if (owned && (owner == 2'(p)) && (state[p] == WALK_SETUP) && (run_step == 5'd17)) begin
        for (int r = 0; r < ROWS; r++) begin
          context_row[p][r] <= adder_sum[r];
        end
      end
      if ((scan_clock && !box_pass && !walk_done) || advance_clock) begin
        if (grant_index == 2'(p)) begin
          for (int r = 0; r < ROWS; r++) begin
            context_row[p][r] <= adder_sum[r];
          end
        end
      end
    end

    assign walk_busy[p] = (state[p] != WALK_IDLE);
  end

  assign walk_idle = !(|walk_busy);

endmodule
