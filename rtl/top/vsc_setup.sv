// ============================================================================
// vsc_setup.sv : slice polygon setup shared by the four pipes
// ============================================================================
// Note on register arrays: an unpacked array becomes a memory in synthesis,
// whose words the memory passes may widen in one reading of the RTL and not
// in another. The sign-off comparison of run T11's netlist with the RTL
// then paired corner_low, linear_sum and seven more arrays with the wrong
// words (288 registers read as different). Those arrays are packed, so that
// each register keeps one name in every reading.

module vsc_setup
  import vsc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [27:0][31:0]      view_words,
  input  logic                   view_update,
  output logic [2:0][31:0]       view_base,
  output logic                   view_ready,

  input  logic [3:0]             job_valid,
  output logic [3:0]             job_ready,
  input  logic [3:0][28:0]       job_data,

  output logic [3:0]             poly_valid,
  input  logic [3:0]             poly_ready,
  input  logic [3:0]             poly_room,
  output logic [3:0][133:0]      poly_data,

  output logic                   setup_idle,
  output logic [3:0]             setup_busy
);

  // ----------------------------------------------------------------------------
  // View fields
  // ----------------------------------------------------------------------------
  logic [31:0] origin [3];
  logic [31:0] step_x [3];
  logic [31:0] step_y [3];
  logic [31:0] step_slice [3];
  logic [31:0] matrix [3][3];
  logic [31:0] ratio [2][3];
  logic [7:0]  slice_last;
  logic        degenerate;

  for (genvar i = 0; i < 3; i++) begin : g_view
    assign origin[i]     = view_words[i];
    assign step_x[i]     = view_words[3 + i];
    assign step_y[i]     = view_words[6 + i];
    assign step_slice[i] = view_words[9 + i];
    assign matrix[0][i]  = view_words[12 + i];
    assign matrix[1][i]  = view_words[15 + i];
    assign matrix[2][i]  = view_words[18 + i];
    assign ratio[0][i]   = view_words[21 + i];
    assign ratio[1][i]   = view_words[24 + i];
  end

  // K is 1..256, so K - 1 always fits eight bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] slice_count_minus_one;
  /* verilator lint_on UNUSEDSIGNAL */

  assign slice_count_minus_one = view_words[27][8:0] - 9'd1;
  assign slice_last            = slice_count_minus_one[7:0];

  // |C_i| < 1/16, registered because the clip stage reads it. A VIEW write
  // starts the view program, which runs far longer than the one clock lag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      degenerate <= 1'b0;
    end else begin
      degenerate <= 1'b0;
      for (int i = 0; i < 3; i++) begin
        if (($signed(matrix[2][i]) > -32'sd4096) && ($signed(matrix[2][i]) < 32'sd4096)) begin
          degenerate <= 1'b1;
        end
      end
    end
  end

  // other axes of an edge along axis i, ascending
  function automatic logic [1:0] other_axis(input logic [1:0] axis, input logic second);
    case (axis)
      2'd0:    other_axis = second ? 2'd2 : 2'd1;
      2'd1:    other_axis = second ? 2'd2 : 2'd0;
      default: other_axis = second ? 2'd1 : 2'd0;
    endcase
  endfunction

  // Screen values from the brick corner on are relative to the tile. The
  // clip only tells apart -3..18, so they are saturated to six bits, which
  // keeps every min, max and clip result.
  function automatic logic [5:0] saturate(input logic [15:0] value);
    if (value[15:5] == {11{value[15]}}) begin
      saturate = value[5:0];
    end else begin
      saturate = value[15] ? 6'h20 : 6'h1F;
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Shared multiplier, 17 x 32 bits, three clocks
  // ----------------------------------------------------------------------------
  // Stage 2 keeps the product as a sum and a carry word. The result stage
  // adds the addends and resolves the low 20 bits, and the write-back
  // register resolves the high 28, so that no carry runs through more than
  // 28 bits in one clock.
  logic               issue_valid;
  logic               issue_high;
  logic signed [16:0] issue_a;
  logic signed [31:0] issue_b;
  logic [6:0]         issue_tag;

  logic               stage1_valid;
  logic signed [16:0] stage1_a;
  logic signed [31:0] stage1_b;
  logic [6:0]         stage1_tag;
  logic               stage1_high;
  logic               stage2_valid;
  logic               stage2_high_pass;
  logic [47:0]        stage2_sum;
  logic [47:0]        stage2_carry;
  logic [6:0]         stage2_tag;
  logic [5:0]         stage2_offset;
  logic               result_valid;
  logic [19:0]        result_low;
  logic               result_low_carry;
  logic [27:0]        result_sum_high;
  logic [27:0]        result_carry_high;
  logic [6:0]         result_tag;
  logic               result_high;

  // Partial products with the sign extension folded into one constant row:
  // each row of b carries its inverted sign bit, the row of the sign digit
  // of a is inverted, and 0x000080010000 restores the difference mod 2^48.
  // Rows at each level of the reduction, five bits a level, level 0
  // rightmost. A plain vector rather than an array parameter, which Icarus
  // cannot read (the four-state reset check builds this RTL).
  localparam logic [34:0] PARTIAL_ROWS = {5'd2, 5'd3, 5'd4, 5'd6, 5'd8, 5'd12, 5'd18};

  logic [47:0] partial [7][18];

  always_comb begin
    logic [31:0] row;
    for (int i = 0; i < 18; i++) begin
      for (int level = 0; level < 7; level++) begin
        partial[level][i] = '0;
      end
    end
    for (int i = 0; i < 16; i++) begin
      row              = stage1_b & {32{stage1_a[i]}};
      row[31]          = !row[31];
      partial[0][i]    = 48'(row) << i;
    end
    row          = ~(stage1_b & {32{stage1_a[16]}});
    row[31]      = !row[31];
    partial[0][16] = 48'(row) << 16;
    partial[0][17] = 48'h0000_8001_0000;

    // carry-save tree, three rows to two at each level
    for (int level = 0; level < 6; level++) begin
      for (int group = 0; group < int'(PARTIAL_ROWS[5 * level +: 5]) / 3; group++) begin
        logic [47:0] x;
        logic [47:0] y;
        logic [47:0] z;
        x = partial[level][3 * group];
        y = partial[level][3 * group + 1];
        z = partial[level][3 * group + 2];
        partial[level + 1][2 * group]     = x ^ y ^ z;
        partial[level + 1][2 * group + 1] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (int i = 3 * (int'(PARTIAL_ROWS[5 * level +: 5]) / 3); i < int'(PARTIAL_ROWS[5 * level +: 5]); i++) begin
        partial[level + 1][i - int'(PARTIAL_ROWS[5 * level +: 5]) / 3] = partial[level][i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_valid;
      stage2_valid <= stage1_valid;
      result_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_a         <= issue_a;
    stage1_b         <= issue_b;
    stage1_tag       <= issue_tag;
    stage1_high      <= issue_high;
    stage2_sum       <= partial[6][0];
    stage2_carry     <= partial[6][1];
    stage2_tag       <= stage1_tag;
    stage2_high_pass <= stage1_high;
    result_tag       <= stage2_tag;
    result_high      <= stage2_high_pass;
  end

  // Tags: [6:5] kind, [4:3] row or coordinate, [2:1] axis, [0] second other
  // axis. View products are taken in two passes of 16 bits of the left
  // operand, low half first, back to back, so the low half is in the result
  // registers when the high half leaves stage 2 and is added there. Only
  // bits 31..0 of a high half are used, so its addend is taken mod 2^32 from
  // the unresolved low half.
  localparam logic [1:0] TAG_BASE   = 2'd0;
  localparam logic [1:0] TAG_CROSS  = 2'd1;
  localparam logic [1:0] TAG_OFFSET = 2'd2;
  localparam logic [1:0] TAG_EDGE   = 2'd3;

  // ----------------------------------------------------------------------------
  // View program
  // ----------------------------------------------------------------------------
  // Sums 0..12 take three clocks each on one adder: 0 Dmin, 1 Dmax, 2..5 the
  // brick's screen box offsets Nx Px Ny Py, 6..12 the corner offsets D1..D7.
  // Products follow: 9 base terms, 12 cross terms E, 6 offset terms Dmin*R.
  logic        view_pending;
  logic        view_running;
  logic [6:0]  view_step;
  logic [31:0] sum_total;
  logic [31:0] sum_term;
  logic [3:0]  sum_index;
  logic [1:0]  sum_part;
  logic        view_summing;
  logic        view_issuing;
  logic [5:0]  product_index;
  logic        product_high;

  logic [31:0] slice_low_offset;
  logic [31:0] slice_high_offset;
  logic [31:0] box_offset [4];
  logic [7:0][31:0] corner_offset;  // packed: see the note on register arrays
  logic [31:0] base_sum [3];
  logic [31:0] cross_step [2][3][2];
  logic [11:0][15:0] cross_fraction;  // packed: see the note on register arrays; [6c + 2i + s]
  logic [47:0] offset_product [2][3];
  logic [15:0] pass_low;

  assign view_summing  = view_running && (view_step < 7'd39);
  assign view_issuing  = view_running && (view_step >= 7'd39) && (view_step < 7'd93);
  assign product_index = 6'((view_step - 7'd39) >> 1);
  assign product_high  = !view_step[0];

  // term sum_part of sum sum_index
  always_comb begin
    logic [31:0] eight;
    logic [2:0]  corner;
    sum_term = '0;
    eight    = '0;
    corner   = 3'(sum_index - 4'd5);
    if (sum_index < 4'd2) begin
      eight = matrix[2][sum_part] << 3;
      if (sum_index == 4'd0) begin
        sum_term = eight[31] ? eight : '0;
      end else begin
        sum_term = eight[31] ? '0 : eight;
      end
    end else if (sum_index < 4'd6) begin
      eight = matrix[(sum_index >= 4'd4) ? 2'd1 : 2'd0][sum_part] << 3;
      if (!sum_index[0]) begin
        sum_term = eight[31] ? eight : '0;
      end else begin
        sum_term = eight[31] ? '0 : eight;
      end
    end else begin
      sum_term = corner[sum_part] ? (matrix[2][sum_part] << 3) : '0;
    end
  end

  // Product operands take two registered steps. The program step is decoded
  // into a kind, row, axis and other axis, and into one select bit per
  // operand word (left: O_j, C_j, Dmin; right: the rows of [A B C], RA, RB),
  // and those select the operands.
  logic [1:0]  view_kind;
  logic [4:0]  view_index;
  logic [6:0]  view_left_select;
  logic [14:0] view_right_select;
  logic        decode_valid;
  logic        decode_high;
  logic [1:0]  decode_kind;
  logic [4:0]  decode_index;
  logic [6:0]  left_select;
  logic [14:0] right_select;
  logic [31:0] view_left;
  logic [31:0] view_right;

  always_comb begin
    logic [1:0] row;
    logic [1:0] axis;
    logic [2:0] entry;
    view_kind = TAG_BASE;
    row       = '0;
    axis      = '0;
    entry     = '0;
    if (product_index < 6'd9) begin
      // O_j times row r of [A B C]
      row  = (product_index >= 6'd6) ? 2'd2 : ((product_index >= 6'd3) ? 2'd1 : 2'd0);
      axis = 2'(product_index - 6'(3 * row));
    end else if (product_index < 6'd21) begin
      // C_j times RA_i or RB_i, j the first or second other axis
      row       = (product_index >= 6'd15) ? 2'd1 : 2'd0;
      entry     = 3'(product_index - (row[0] ? 6'd15 : 6'd9));
      axis      = entry[2:1];
      view_kind = TAG_CROSS;
    end else begin
      row       = (product_index >= 6'd24) ? 2'd1 : 2'd0;
      axis      = 2'(product_index - (row[0] ? 6'd24 : 6'd21));
      view_kind = TAG_OFFSET;
    end
    view_index = {row, axis, entry[0]};

    view_left_select  = '0;
    view_right_select = '0;
    case (view_kind)
      TAG_BASE: begin
        view_left_select[3'(axis)]         = 1'b1;
        view_right_select[4'(3 * row + axis)] = 1'b1;
      end
      TAG_CROSS: begin
        view_left_select[3'(3 + other_axis(axis, entry[0]))] = 1'b1;
        view_right_select[4'(9 + 3 * row[0] + axis)]         = 1'b1;
      end
      default: begin
        view_left_select[6]                          = 1'b1;
        view_right_select[4'(9 + 3 * row[0] + axis)] = 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= view_issuing;
    end
  end

  always_ff @(posedge clk) begin
    decode_high  <= product_high;
    decode_kind  <= view_kind;
    decode_index <= view_index;
    left_select  <= view_left_select;
    right_select <= view_right_select;
  end

  always_comb begin
    view_left  = slice_low_offset & {32{left_select[6]}};
    view_right = '0;
    for (int j = 0; j < 3; j++) begin
      view_left = view_left | (origin[j] & {32{left_select[j]}}) | (matrix[2][j] & {32{left_select[3 + j]}});
      for (int r = 0; r < 3; r++) begin
        view_right = view_right | (matrix[r][j] & {32{right_select[3 * r + j]}});
      end
      for (int c = 0; c < 2; c++) begin
        view_right = view_right | (ratio[c][j] & {32{right_select[9 + 3 * c + j]}});
      end
    end
  end

  // sum_index and sum_part count view_step in thirds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      view_pending <= 1'b1;
      view_running <= 1'b0;
      view_step    <= '0;
      sum_index    <= '0;
      sum_part     <= '0;
    end else if (view_update) begin
      view_pending <= 1'b1;
      view_running <= 1'b0;
    end else if (view_pending) begin
      view_pending <= 1'b0;
      view_running <= 1'b1;
      view_step    <= '0;
      sum_index    <= '0;
      sum_part     <= '0;
    end else if (view_running) begin
      view_step <= view_step + 7'd1;
      if (sum_part == 2'd2) begin
        sum_part  <= '0;
        sum_index <= sum_index + 4'd1;
      end else begin
        sum_part <= sum_part + 2'd1;
      end
      if (view_step == 7'd105) begin
        view_running <= 1'b0;
      end
    end
  end

  assign view_ready = !view_pending && !view_running && !view_update;

  // Sums. The term is registered, so the sums and their stores run one
  // clock behind the step counters.
  logic [31:0] sum_addend;
  logic        sum_adding;
  logic        sum_first;
  logic        sum_store;
  logic [3:0]  sum_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_adding <= 1'b0;
      sum_store  <= 1'b0;
    end else begin
      sum_adding <= view_summing;
      sum_store  <= view_running && (view_step >= 7'd1) && (view_step <= 7'd39) && (sum_part == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    sum_addend <= sum_term;
    sum_first  <= (sum_part == 2'd0);
    sum_slot   <= sum_index - 4'd1;
    if (sum_adding) begin
      sum_total <= (sum_first ? 32'd0 : sum_total) + sum_addend;
    end
    if (sum_store) begin
      case (sum_slot)
        4'd0:    slice_low_offset  <= sum_total;
        4'd1:    slice_high_offset <= sum_total;
        4'd2:    box_offset[0]     <= sum_total;
        4'd3:    box_offset[1]     <= sum_total;
        4'd4:    box_offset[2]     <= sum_total;
        4'd5:    box_offset[3]     <= sum_total;
        default: corner_offset[3'(sum_slot - 4'd5)] <= sum_total;
      endcase
    end
  end


  // corner k relative to corner 0, single axes taken from C directly
  function automatic logic [31:0] corner_k(input int corner);
    case (corner)
      0:       corner_k = '0;
      1:       corner_k = matrix[2][0] << 3;
      2:       corner_k = matrix[2][1] << 3;
      4:       corner_k = matrix[2][2] << 3;
      default: corner_k = corner_offset[corner];
    endcase
  endfunction

  // ----------------------------------------------------------------------------
  // Job registers
  // ----------------------------------------------------------------------------
  logic [3:0]  job_held;
  logic [27:0] job_entry [4];
  logic [3:0]  job_take;

  assign job_ready = ~job_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_held <= '0;
    end else begin
      job_held <= (job_held | (job_valid & ~job_held)) & ~job_take;
    end
  end

  for (genvar p = 0; p < PIPE_COUNT; p++) begin : g_job
    always_ff @(posedge clk) begin
      if (job_valid[p] && !job_held[p]) begin
        job_entry[p] <= job_data[p][27:0];
      end
    end
  end

  // Bit 28 marks the last job of a tile and needs no action here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] job_last;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar p = 0; p < PIPE_COUNT; p++) begin : g_job_last
    assign job_last[p] = job_data[p][28];
  end

  // ----------------------------------------------------------------------------
  // Brick preparation
  // ----------------------------------------------------------------------------
  typedef enum logic [2:0] {
    PREPARE_IDLE,
    PREPARE_CORNER,
    PREPARE_RANGE,
    PREPARE_ORIGIN,
    PREPARE_PRODUCT,
    PREPARE_DONE
  } prepare_state_t;

  prepare_state_t prepare_state;
  logic [1:0]     select_pointer;
  logic [1:0]     select_index;
  logic [1:0]     prepare_pipe;
  logic [15:0]    prepare_tile;
  logic [3:0]     prepare_brick [3];
  logic [3:0]     prepare_step;
  logic [3:0]     job_open;
  logic [3:0]     job_fresh;
  logic [3:0]     job_choice;
  logic [3:0]     pipe_queued;
  logic           job_start;

  // A job starts only for a pipe whose link can take a descriptor now, and
  // a pipe with no brick waiting in the next-brick registers or the engine
  // goes first. The engine holds while its pipe's link is full, so spreading
  // the bricks over the pipes gives each queue time to drain.
  assign job_open   = job_held & ~job_take & poly_room;
  assign job_fresh  = job_open & ~pipe_queued;
  assign job_choice = (|job_fresh) ? job_fresh : job_open;
  assign job_start  = (prepare_state == PREPARE_IDLE) && view_ready && (|job_open);

  // round-robin pick of an open job
  always_comb begin
    select_index = select_pointer;
    for (int n = 3; n >= 0; n--) begin
      if (job_choice[2'(select_pointer + 2'(n))]) begin
        select_index = 2'(select_pointer + 2'(n));
      end
    end
  end

  // Linear unit: three rows of Horner steps over the bits of three digits,
  // used for the brick corner (x, y, k) and for t at the first slice. The
  // digits sit in shift registers, most significant bit first. A row is kept
  // as a sum and a carry word, so a digit step is a carry-save sum with no
  // carry chain. The final addend joins the last digit step, and the step
  // after it only adds the two words. Each term of a step is gated by its
  // own flag, registered from the next state of the digits and step flags,
  // so that no step decode and no wide select reaches the adders.
  logic [2:0][31:0] linear_sum;  // packed: see the note on register arrays
  logic [2:0][31:0] linear_carry;  // packed: see the note on register arrays
  logic [31:0] linear_sum_next [3];
  logic [31:0] linear_carry_next [3];
  logic [31:0] linear_total [3];
  logic [9:0]  linear_shift [3];
  logic [9:0]  linear_shift_next [3];
  logic        linear_corner;
  logic        linear_sign_bit;
  logic        linear_add_final;
  logic        linear_corner_next;
  logic        linear_sign_bit_next;
  logic        linear_add_final_next;
  logic        linear_final_term_next;

  // Term gates: matrix or step weight per digit, the final addend with the
  // tile origin, and the inverted sign digit. The first corner step takes
  // its matrix gates straight from the digits loaded with the job, so that
  // the job choice does not reach the gate registers.
  logic        corner_start;
  logic [2:0]  corner_digit;
  logic [2:0]  gate_matrix;
  logic [2:0]  gate_step;
  logic        gate_base;
  logic        gate_origin;
  logic        gate_invert;

  logic [31:0] corner_x;
  logic [31:0] corner_y;
  logic [31:0] corner_slice;
  logic signed [9:0]  first_slice;
  logic [7:0]  final_slice;
  logic        range_empty;
  logic [31:0] slice_low_distance;
  logic [15:0] slice_high_reach;
  logic [9:0]  range_first_slice;
  logic signed [15:0] range_high_slice;
  logic [31:0] tile_offset [3];
  logic signed [16:0] slice_distance;
  logic [5:0]  brick_box [4];

  // One carry-save sum a row: the doubled words, three digit terms (the
  // sign digit inverted), and on the last digit the final addend. The
  // corner's tile origin is taken off in the first step, as an eighth,
  // because the three doublings after it make up the rest. The words are
  // still zero then, so the tile term and its carry share them, and the
  // sign digit's carry sits in the free low bit of the doubled sum. corner_x
  // and corner_y then load straight from the total.
  assign tile_offset[0] = ~{7'd0, prepare_tile[7:0], 17'd0};
  assign tile_offset[1] = ~{7'd0, prepare_tile[15:8], 17'd0};
  assign tile_offset[2] = '0;

  // Rows at each level of the reduction, three bits a level, as PARTIAL_ROWS.
  localparam logic [11:0] LINEAR_ROWS = {3'd2, 3'd3, 3'd4, 3'd6};

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      logic [31:0] linear_partial [4][6];
      logic        tile_term;
      logic [30:0] sum_word;
      logic [30:0] carry_word;
      for (int level = 0; level < 4; level++) begin
        for (int i = 0; i < 6; i++) begin
          linear_partial[level][i] = '0;
        end
      end
      tile_term            = corner_start && (r < 2);
      sum_word             = 31'(linear_sum[r]);
      carry_word           = 31'(linear_carry[r]);
      linear_partial[0][0] = {sum_word, gate_invert} | (tile_offset[r] & {32{tile_term}});
      linear_partial[0][1] = {carry_word, tile_term};
      linear_partial[0][2] = ((matrix[r][0] << 3) & {32{corner_digit[0]}}) | ((step_x[r] << 4) & {32{gate_step[0]}});
      linear_partial[0][3] = ((matrix[r][1] << 3) & {32{corner_digit[1]}}) | ((step_y[r] << 4) & {32{gate_step[1]}});
      linear_partial[0][4] = (((matrix[r][2] << 3) & {32{corner_digit[2]}}) | (step_slice[r] & {32{gate_step[2]}})) ^
                             {32{gate_invert}};
      linear_partial[0][5] = (base_sum[r] & {32{gate_base}}) | (origin[r] & {32{gate_origin}});
      for (int level = 0; level < 3; level++) begin
        for (int group = 0; group < int'(LINEAR_ROWS[3 * level +: 3]) / 3; group++) begin
          logic [31:0] x;
          logic [31:0] y;
          logic [31:0] z;
          x = linear_partial[level][3 * group];
          y = linear_partial[level][3 * group + 1];
          z = linear_partial[level][3 * group + 2];
          linear_partial[level + 1][2 * group]     = x ^ y ^ z;
          linear_partial[level + 1][2 * group + 1] = ((x & y) | (x & z) | (y & z)) << 1;
        end
        for (int i = 3 * (int'(LINEAR_ROWS[3 * level +: 3]) / 3); i < int'(LINEAR_ROWS[3 * level +: 3]); i++) begin
          linear_partial[level + 1][i - int'(LINEAR_ROWS[3 * level +: 3]) / 3] = linear_partial[level][i];
        end
      end
      linear_sum_next[r]   = linear_partial[3][0];
      linear_carry_next[r] = linear_partial[3][1];
      linear_total[r]      = linear_sum[r] + linear_carry[r];
    end
  end

  // next digits and step flags, as the sequencer and datapath below load them
  always_comb begin
    linear_corner_next     = linear_corner;
    linear_sign_bit_next   = linear_sign_bit;
    linear_add_final_next  = linear_add_final;
    linear_final_term_next = 1'b0;
    for (int k = 0; k < 3; k++) begin
      linear_shift_next[k] = linear_shift[k];
    end
    case (prepare_state)
      PREPARE_IDLE: begin
        if (job_start) begin
          linear_corner_next = 1'b1;
          for (int k = 0; k < 3; k++) begin
            linear_shift_next[k] = {job_entry[select_index][4 * k +: 4], 6'd0};
          end
        end
      end
      PREPARE_CORNER: begin
        linear_add_final_next  = (prepare_step == 4'd3);
        linear_final_term_next = (prepare_step == 4'd2);
        if (prepare_step == 4'd4) begin
          linear_corner_next = 1'b0;
        end
        for (int k = 0; k < 3; k++) begin
          linear_shift_next[k] = linear_shift[k] << 1;
        end
      end
      PREPARE_RANGE: begin
        linear_sign_bit_next = 1'b1;
        if (prepare_step == 4'd1) begin
          linear_shift_next[0] = {2'd0, prepare_tile[7:0]};
          linear_shift_next[1] = {2'd0, prepare_tile[15:8]};
          linear_shift_next[2] = range_first_slice;
        end
      end
      PREPARE_PRODUCT: begin
        linear_sign_bit_next   = 1'b0;
        linear_add_final_next  = (prepare_step == 4'd9);
        linear_final_term_next = (prepare_step == 4'd8);
        for (int k = 0; k < 3; k++) begin
          linear_shift_next[k] = linear_shift[k] << 1;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corner_start <= 1'b0;
      gate_matrix  <= '0;
      gate_step    <= '0;
      gate_base    <= 1'b0;
      gate_origin  <= 1'b0;
      gate_invert  <= 1'b0;
    end else if (prepare_state == PREPARE_IDLE) begin
      corner_start <= job_start;
      gate_matrix  <= '0;
      gate_step    <= '0;
      gate_base    <= 1'b0;
      gate_origin  <= 1'b0;
      gate_invert  <= 1'b0;
    end else begin
      corner_start <= 1'b0;
      for (int k = 0; k < 3; k++) begin
        gate_matrix[k] <= !linear_add_final_next && linear_corner_next && linear_shift_next[k][9];
        gate_step[k]   <= !linear_add_final_next && !linear_corner_next && linear_shift_next[k][9];
      end
      gate_base   <= linear_final_term_next && linear_corner_next;
      gate_origin <= linear_final_term_next && !linear_corner_next;
      gate_invert <= !linear_add_final_next && linear_sign_bit_next && linear_shift_next[2][9];
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_corner_digit
    assign corner_digit[k] = gate_matrix[k] || (corner_start && linear_shift[k][9]);
  end

  // multiplier issue for the six edge products of a brick
  logic [2:0] edge_issue;
  logic       edge_coordinate;
  logic [1:0] edge_axis;

  assign edge_coordinate = (edge_issue >= 3'd3);
  assign edge_axis       = 2'(edge_coordinate ? edge_issue - 3'd3 : edge_issue);

  // edge_select marks the edge product issued this clock, one bit per
  // coordinate and axis, registered from the sequencer's next step
  logic [5:0]  edge_select;
  logic [31:0] edge_ratio;

  always_comb begin
    edge_ratio = '0;
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 3; i++) begin
        edge_ratio = edge_ratio | (ratio[c][i] & {32{edge_select[3 * c + i]}});
      end
    end
  end

  // View products reach the multiplier two clocks after their program step,
  // because their operands come from a decode of the step. The program ends
  // twelve clocks after its last issue, well after the two extra clocks.
  logic               view_issue_valid;
  logic               view_issue_high;
  logic signed [16:0] view_issue_a;
  logic [31:0]        view_issue_b;
  logic [6:0]         view_issue_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      view_issue_valid <= 1'b0;
    end else begin
      view_issue_valid <= decode_valid;
    end
  end

  always_ff @(posedge clk) begin
    view_issue_high <= decode_high;
    view_issue_a    <= decode_high ? $signed({view_left[31], view_left[31:16]}) : $signed({1'b0, view_left[15:0]});
    view_issue_b    <= view_right;
    view_issue_tag  <= {decode_kind, decode_index};
  end

  always_comb begin
    issue_valid = 1'b0;
    issue_high  = 1'b0;
    issue_a     = '0;
    issue_b     = '0;
    issue_tag   = '0;
    if (view_issue_valid) begin
      issue_valid = 1'b1;
      issue_high  = view_issue_high;
      issue_a     = view_issue_a;
      issue_b     = view_issue_b;
      issue_tag   = view_issue_tag;
    end else if (|edge_select) begin
      issue_valid = 1'b1;
      issue_a     = slice_distance;
      issue_b     = edge_ratio;
      issue_tag   = {TAG_EDGE, 1'b0, edge_coordinate, edge_axis, 1'b0};
    end
  end

  // ----------------------------------------------------------------------------
  // Next-brick registers, filled by the preparation and taken by the engine
  // ----------------------------------------------------------------------------
  logic        next_valid;
  logic [1:0]  next_pipe;
  logic [11:0] next_brick;
  logic [31:0] next_row [2][3];
  logic [3:0]  next_borrow [2][3];
  logic [31:0] next_plane;
  logic signed [9:0] next_first;
  logic [7:0]  next_final;
  logic        next_empty;
  logic [2:0][31:0] next_texture;  // packed: see the note on register arrays
  logic [5:0]  next_box [4];
  logic [2:0]  next_corner_low [8];
  logic [15:0] corner_value;
  logic        engine_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_select <= '0;
    end else begin
      edge_select <= '0;
      if ((prepare_state == PREPARE_RANGE) && (prepare_step != 4'd0) && (!next_valid || engine_take)) begin
        edge_select[0] <= 1'b1;
      end else if ((prepare_state == PREPARE_PRODUCT) && (prepare_step != 4'd10) && (edge_issue < 3'd5)) begin
        edge_select[edge_issue + 3'd1] <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Result write-back
  // ----------------------------------------------------------------------------
  logic [1:0]  result_row;
  logic [1:0]  result_axis;
  logic        result_other;

  assign result_row   = result_tag[4:3];
  assign result_axis  = result_tag[2:1];
  assign result_other = result_tag[0];

  // Edge products leave the multiplier with their per-view offset already
  // added, so the write-back into the next-brick rows takes one adder.
  // stage2_offset selects that offset, one bit per coordinate and axis.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 3; i++) begin
        stage2_offset[3 * c + i] <= (stage1_tag[6:5] == TAG_EDGE) && (stage1_tag[3] == 1'(c)) &&
                                    (stage1_tag[2:1] == 2'(i));
      end
    end
  end

  // addends and the low 20 bits
  logic [47:0] addend [3];
  logic [47:0] addend_partial [4][5];
  logic [20:0] low_total;

  always_comb begin
    addend[0] = '0;
    addend[1] = '0;
    addend[2] = '0;
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 3; i++) begin
        addend[0] = addend[0] | (offset_product[c][i] & {48{stage2_offset[3 * c + i]}});
      end
    end
    if (stage2_high_pass) begin
      addend[0] = 48'({result_sum_high, 4'd0});
      addend[1] = 48'({result_carry_high, 4'd0});
      addend[2] = 48'({result_low_carry, result_low[19:16]});
    end

    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < 5; i++) begin
        addend_partial[level][i] = '0;
      end
    end
    addend_partial[0][0] = stage2_sum;
    addend_partial[0][1] = stage2_carry;
    addend_partial[0][2] = addend[0];
    addend_partial[0][3] = addend[1];
    addend_partial[0][4] = addend[2];
    for (int level = 0; level < 3; level++) begin
      logic [47:0] x;
      logic [47:0] y;
      logic [47:0] z;
      x = addend_partial[level][0];
      y = addend_partial[level][1];
      z = addend_partial[level][2];
      addend_partial[level + 1][0] = x ^ y ^ z;
      addend_partial[level + 1][1] = ((x & y) | (x & z) | (y & z)) << 1;
      addend_partial[level + 1][2] = addend_partial[level][3];
      addend_partial[level + 1][3] = addend_partial[level][4];
    end
    low_total = {1'b0, addend_partial[3][0][19:0]} + {1'b0, addend_partial[3][1][19:0]};
  end

  always_ff @(posedge clk) begin
    result_low        <= low_total[19:0];
    result_low_carry  <= low_total[20];
    result_sum_high   <= addend_partial[3][0][47:20];
    result_carry_high <= addend_partial[3][1][47:20];
  end

  always_ff @(posedge clk) begin
    if (result_valid && !result_high && (result_tag[6:5] != TAG_EDGE)) begin
      pass_low <= result_low[15:0];
    end
  end

  // The write enables, the row and axis, the product and the cross step's
  // matrix term are registered a clock ahead of the write, because a decode
  // of result_tag into several hundred enables and the cross step subtract
  // did not fit one clock once placed. The last view product is then written
  // seven clocks before view_ready rises. Edge rows are written a clock
  // after their sum (edge_commit), because they reach six registers beside
  // the engine, and the last one is written with next_valid.
  logic        base_write [3];
  logic        base_commit [3];
  logic        cross_write [2][3][2];
  logic        offset_write [2][3];
  logic        edge_write [2][3];
  logic        edge_commit [2][3];
  logic [47:0] writeback_result;
  logic [15:0] writeback_low;
  logic [31:0] writeback_matrix;
  logic [2:0]  writeback_base;
  logic [1:0]  writeback_coordinate;
  logic [5:0]  writeback_edge;
  logic [2:0]  view_result;
  logic        result_select [2][3];

  // The cross step is summed over two clocks, 16 bits each, and written
  // after the second, because the sum reaches twelve registers.
  logic        cross_commit [2][3][2];
  logic [15:0] cross_low_held;
  logic        cross_carry_held;
  logic [15:0] cross_matrix_held;
  logic [15:0] cross_product_held;
  logic [12:0] cross_fraction_held;

  // any view write this clock
  logic view_writing;

  always_comb begin
    view_writing = base_write[0] || base_write[1] || base_write[2] || base_commit[0] || base_commit[1] ||
                   base_commit[2];
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 3; i++) begin
        view_writing = view_writing || cross_write[c][i][0] || cross_write[c][i][1] || offset_write[c][i] ||
                       cross_commit[c][i][0] || cross_commit[c][i][1];
      end
    end
  end

  // second pass of a view product, by kind
  for (genvar k = 0; k < 3; k++) begin : g_view_result
    assign view_result[k] = result_valid && result_high && (result_tag[6:5] == 2'(k));
  end

  for (genvar c = 0; c < 2; c++) begin : g_result_select
    for (genvar i = 0; i < 3; i++) begin : g_axis
      assign result_select[c][i] = (result_row[0] == 1'(c)) && (result_axis == 2'(i));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 3; r++) begin
        base_write[r]  <= 1'b0;
        base_commit[r] <= 1'b0;
      end
      for (int c = 0; c < 2; c++) begin
        for (int i = 0; i < 3; i++) begin
          cross_write[c][i][0]  <= 1'b0;
          cross_write[c][i][1]  <= 1'b0;
          cross_commit[c][i][0] <= 1'b0;
          cross_commit[c][i][1] <= 1'b0;
          offset_write[c][i]    <= 1'b0;
          edge_write[c][i]     <= 1'b0;
          edge_commit[c][i]    <= 1'b0;
        end
      end
    end else begin
      for (int r = 0; r < 3; r++) begin
        base_write[r]  <= view_result[TAG_BASE] && (result_row == 2'(r));
        base_commit[r] <= base_write[r];
      end
      for (int c = 0; c < 2; c++) begin
        for (int i = 0; i < 3; i++) begin
          cross_write[c][i][0]  <= view_result[TAG_CROSS] && result_select[c][i] && !result_other;
          cross_write[c][i][1]  <= view_result[TAG_CROSS] && result_select[c][i] && result_other;
          cross_commit[c][i][0] <= cross_write[c][i][0];
          cross_commit[c][i][1] <= cross_write[c][i][1];
          offset_write[c][i]   <= view_result[TAG_OFFSET] && result_select[c][i];
          edge_write[c][i]     <= result_valid && (result_tag[6:5] == TAG_EDGE) && result_select[c][i];
          edge_commit[c][i]    <= edge_write[c][i];
        end
      end

      // a view write-back after view_ready would reach a job already started
      view_write_order : assert (!(view_writing && view_ready));

      // an edge row written after next_valid would change a brick the engine may take
      for (int c = 0; c < 2; c++) begin
        for (int i = 0; i < 3; i++) begin
          edge_write_order : assert (!(edge_commit[c][i] && next_valid));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    writeback_result <= {result_sum_high + result_carry_high + 28'(result_low_carry), result_low};
    writeback_low    <= pass_low;
    writeback_matrix <= matrix[result_row][other_axis(result_axis, result_other)] << 3;
    for (int r = 0; r < 3; r++) begin
      writeback_base[r] <= (result_row == 2'(r)) && (result_axis != 2'd0);
    end
    for (int c = 0; c < 2; c++) begin
      writeback_coordinate[c] <= (result_row[0] == 1'(c));
      for (int i = 0; i < 3; i++) begin
        writeback_edge[3 * c + i] <= result_select[c][i];
      end
    end
  end

  // view products
  logic [47:0] view_product;
  logic [31:0] base_total;
  logic [31:0] cross_total;

  // -(view_product) >>> 16 is the inverted high part plus one when the low
  // part is zero.
  // The base row's running sum starts from zero on axis 0. Its operands are
  // registered and added on the next clock, which is still a clock before
  // the next product of the row reads the sum.
  logic [31:0] base_running;
  logic [31:0] base_operand;
  logic [31:0] base_product;
  logic        base_round;

  always_comb begin
    base_running = '0;
    for (int r = 0; r < 3; r++) begin
      base_running = base_running | (base_sum[r] & {32{writeback_base[r]}});
    end
  end

  always_ff @(posedge clk) begin
    base_operand <= base_running;
    base_product <= ~view_product[47:16];
    base_round   <= (view_product[15:0] == 16'd0);
  end

  assign view_product = {writeback_result[31:0], writeback_low};
  assign base_total   = base_operand + base_product + 32'(base_round);

  // E = 8 * C_j * R_i and M = 8 * W_j - (E >> 16) - 1, with W the screen
  // row of R. M is kept less one so the borrows become carries.
  assign cross_total = {cross_matrix_held + cross_product_held + 16'(cross_carry_held), cross_low_held};

  always_ff @(posedge clk) begin
    {cross_carry_held, cross_low_held} <= {1'b0, writeback_matrix[15:0]} + {1'b0, ~view_product[28:13]};
    cross_matrix_held   <= writeback_matrix[31:16];
    cross_product_held  <= ~view_product[44:29];
    cross_fraction_held <= view_product[12:0];
    for (int r = 0; r < 3; r++) begin
      if (base_commit[r]) begin
        base_sum[r] <= base_total;
      end
    end
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 3; i++) begin
        for (int s = 0; s < 2; s++) begin
          if (cross_commit[c][i][s]) begin
            cross_step[c][i][s]     <= cross_total;
            cross_fraction[6 * c + 2 * i + s] <= {cross_fraction_held, 3'd0};
          end
        end
        if (offset_write[c][i]) begin
          offset_product[c][i] <= view_product;
        end
      end
    end
  end

  assign view_base[0] = base_sum[0];
  assign view_base[1] = base_sum[1];
  assign view_base[2] = base_sum[2];

  // edge products into the next-brick rows
  //
  // The corner and the product are registered apart and summed after the
  // register, in front of the six next-brick rows. Summed before it, the
  // adder sat beside the multiplier and its sum crossed about 900 um of the
  // spine to the register beside the rows, 0.84 ns short at placement
  // (run T8). The rows take the same sum in the same clock as before.
  logic [31:0] edge_corner;
  logic [3:0]  edge_borrow;
  logic [31:0] edge_corner_held;
  logic [31:0] edge_product_held;
  logic [31:0] edge_row_held;
  logic [3:0]  edge_borrow_held;

  // The pair borrow compares first + second - fraction with 0 and 65536.
  always_comb begin
    logic [15:0]        fraction;
    logic [15:0]        first;
    logic [15:0]        second;
    logic [31:0]        corner;
    logic signed [17:0] pair_excess;
    fraction = writeback_result[15:0];
    first    = '0;
    second   = '0;
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 3; i++) begin
        first  = first | (cross_fraction[6 * c + 2 * i] & {16{writeback_edge[3 * c + i]}});
        second = second | (cross_fraction[6 * c + 2 * i + 1] & {16{writeback_edge[3 * c + i]}});
      end
    end
    corner      = (corner_x & {32{writeback_coordinate[0]}}) | (corner_y & {32{writeback_coordinate[1]}});
    pair_excess = $signed(18'(first) + 18'(second) - 18'(fraction));
    edge_corner = corner;
    edge_borrow = {(pair_excess > 18'sd65536) ? 2'd2 : ((pair_excess > 18'sd0) ? 2'd1 : 2'd0),
                   fraction < second,
                   fraction < first};
  end

  assign edge_row_held = edge_corner_held + edge_product_held;

  always_ff @(posedge clk) begin
    edge_corner_held  <= edge_corner;
    edge_product_held <= writeback_result[47:16];
    edge_borrow_held  <= edge_borrow;
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 3; i++) begin
        if (edge_commit[c][i]) begin
          next_row[c][i]    <= edge_row_held;
          next_borrow[c][i] <= edge_borrow_held;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Preparation sequencer
  // ----------------------------------------------------------------------------
  // Slice range, tightened to the planes within 1/16 slice of the brick:
  // 4097 below and 4096 above are folded into the registered sums. The
  // first slice is the low distance's integer part plus one, kept in 16 bits
  // as the range test reads it, so that test compares the distance itself
  // and treats 0x7FFF, whose increment wraps, as above every slice.
  logic range_low_top;

  assign range_first_slice = slice_low_distance[25:16] + 10'd1;
  assign range_high_slice  = $signed(slice_high_reach);
  assign range_low_top     = (slice_low_distance[31:16] == 16'h7FFF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare_state  <= PREPARE_IDLE;
      prepare_step   <= '0;
      select_pointer <= '0;
      prepare_pipe   <= '0;
      edge_issue     <= '0;
      next_valid     <= 1'b0;
      job_take       <= '0;
      linear_corner    <= 1'b0;
      linear_sign_bit  <= 1'b0;
      linear_add_final <= 1'b0;
    end else begin
      linear_corner    <= linear_corner_next;
      linear_sign_bit  <= linear_sign_bit_next;
      linear_add_final <= linear_add_final_next;
      job_take         <= '0;
      if (engine_take) begin
        next_valid <= 1'b0;
      end

      case (prepare_state)
        PREPARE_IDLE: begin
          if (job_start) begin
            prepare_pipe   <= select_index;
            select_pointer <= select_index + 2'd1;
            job_take       <= 4'(1) << select_index;
            prepare_step   <= '0;
            prepare_state  <= PREPARE_CORNER;
          end
        end

        PREPARE_CORNER: begin
          prepare_step <= prepare_step + 4'd1;
          if (prepare_step == 4'd4) begin
            prepare_step  <= '0;
            prepare_state <= PREPARE_RANGE;
          end
        end

        PREPARE_RANGE: begin
          if (prepare_step == 4'd0) begin
            prepare_step <= 4'd1;
          end else if (!next_valid || engine_take) begin
            prepare_step  <= '0;
            edge_issue    <= '0;
            prepare_state <= PREPARE_PRODUCT;
          end
        end

        PREPARE_PRODUCT: begin
          prepare_step <= prepare_step + 4'd1;
          if (edge_issue < 3'd6) begin
            edge_issue <= edge_issue + 3'd1;
          end
          if (prepare_step == 4'd10) begin
            next_valid    <= 1'b1;
            prepare_state <= PREPARE_IDLE;
          end
        end

        default: begin
          prepare_state <= PREPARE_IDLE;
        end
      endcase
    end
  end

  // preparation datapath
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      linear_shift[k] <= linear_shift_next[k];
    end

    if (job_start) begin
      prepare_tile     <= job_entry[select_index][27:12];
      prepare_brick[0] <= job_entry[select_index][3:0];
      prepare_brick[1] <= job_entry[select_index][7:4];
      prepare_brick[2] <= job_entry[select_index][11:8];
      for (int r = 0; r < 3; r++) begin
        linear_sum[r]   <= '0;
        linear_carry[r] <= '0;
      end
    end

    if (prepare_state == PREPARE_CORNER) begin
      for (int r = 0; r < 3; r++) begin
        linear_sum[r]   <= linear_sum_next[r];
        linear_carry[r] <= linear_carry_next[r];
      end
      if (prepare_step == 4'd4) begin
        corner_x     <= linear_total[0];
        corner_y     <= linear_total[1];
        corner_slice <= linear_total[2];
        for (int r = 0; r < 3; r++) begin
          linear_sum[r]   <= '0;
          linear_carry[r] <= '0;
        end
      end
    end

    if ((prepare_state == PREPARE_RANGE) && (prepare_step == 4'd0)) begin
      slice_low_distance <= corner_slice + slice_low_offset - 32'd4097;
      slice_high_reach   <= 16'((corner_slice + slice_high_offset + 32'd4096) >> 16);
      brick_box[0] <= saturate(16'((corner_x + box_offset[0]) >> 16));
      brick_box[1] <= saturate(16'((corner_x + box_offset[1]) >> 16));
      brick_box[2] <= saturate(16'((corner_y + box_offset[2]) >> 16));
      brick_box[3] <= saturate(16'((corner_y + box_offset[3]) >> 16));
    end

    if ((prepare_state == PREPARE_RANGE) && (prepare_step == 4'd1)) begin
      logic signed [15:0] low_distance;
      logic signed [15:0] last;
      low_distance   = $signed(slice_low_distance[31:16]);
      last           = $signed({8'd0, slice_last});
      first_slice    <= range_first_slice;
      slice_distance <= 17'sd61439 - $signed({1'b0, slice_low_distance[15:0]});
      final_slice    <= (range_high_slice > last) ? slice_last : 8'(range_high_slice);
      range_empty    <= (range_high_slice < 16'sd0) || (!range_low_top && (low_distance >= range_high_slice)) ||
                        (!range_low_top && (low_distance >= last));
    end

    if (prepare_state == PREPARE_PRODUCT) begin
      for (int r = 0; r < 3; r++) begin
        linear_sum[r]   <= linear_sum_next[r];
        linear_carry[r] <= linear_carry_next[r];
      end
      if (prepare_step == 4'd0) begin
        next_pipe  <= prepare_pipe;
        next_brick <= {prepare_brick[2], prepare_brick[1], prepare_brick[0]};
        next_plane <= 32'($signed(slice_distance)) + slice_low_offset;
        next_first <= first_slice;
        next_final <= final_slice;
        next_empty <= range_empty;
        for (int n = 0; n < 4; n++) begin
          next_box[n] <= brick_box[n];
        end
      end
      if (prepare_step == 4'd10) begin
        for (int r = 0; r < 3; r++) begin
          next_texture[r] <= linear_total[r];
        end
      end
    end

    // low half of corner p's distance to the first plane, at steps 1 to 8,
    // from the corner's low half registered on the step before
    if ((prepare_state == PREPARE_PRODUCT) && (prepare_step <= 4'd7)) begin
      corner_value <= 16'(corner_k(int'(prepare_step[2:0])));
    end
    if ((prepare_state == PREPARE_PRODUCT) && (prepare_step >= 4'd1) && (prepare_step <= 4'd8)) begin
      logic [2:0]  corner;
      logic [15:0] low;
      corner = 3'(prepare_step - 4'd1);
      low    = corner_value - next_plane[15:0];
      next_corner_low[corner] <= {corner_value < next_plane[15:0], low > 16'd4096, low < 16'd61440};
    end
  end

  // ----------------------------------------------------------------------------
  // Slice engine
  // ----------------------------------------------------------------------------
  // The operand stage takes one coordinate's rows a clock, x then y, stage A
  // forms its twelve vertex values, stage B takes their range, and the clip
  // stage follows.
  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_RUN,
    ENGINE_END
  } engine_state_t;

  engine_state_t engine_state;
  logic          engine_phase;
  logic [8:0]    phase_copy;
  logic [1:0]    work_pipe;
  logic [11:0]   work_brick;
  logic [31:0]   row_current [3];
  logic [31:0]   row_other [3];
  logic [2:0]    row_carry;
  logic          row_stepped;
  logic [3:0]    borrow_current [3];
  logic [3:0]    borrow_other [3];
  logic [15:0]   plane_high;
  logic [7:0][2:0] corner_low;  // packed: see the note on register arrays
  logic signed [9:0] work_slice;
  logic [7:0]    work_final;
  logic [5:0]    work_box [4];
  logic          engine_hold;

  // Edge crossing within 1/16 slice of either end. The plane's low half is
  // fixed for a brick, so the low half of each corner distance is tested
  // once a brick (corner_low: borrow, above, below) and each slice takes a
  // 16-bit difference of the high halves.
  logic [7:0]  corner_below;
  logic [7:0]  corner_above;
  logic [11:0] edge_cross;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic [15:0] distance;
      logic [2:0]  low_flags;
      low_flags       = corner_low[p];
      distance        = 16'(corner_k(p) >> 16) - plane_high - 16'(low_flags[2]);
      corner_below[p] = ($signed(distance) < -16'sd1) || ((distance == 16'hFFFF) && low_flags[0]);
      corner_above[p] = ($signed(distance) > 16'sd0) || ((distance == 16'h0000) && low_flags[1]);
    end
    for (int i = 0; i < 3; i++) begin
      for (int s = 0; s < 4; s++) begin
        logic [2:0] near;
        logic [2:0] far;
        near = '0;
        near[other_axis(2'(i), 1'b0)] = s[0];
        near[other_axis(2'(i), 1'b1)] = s[1];
        far    = near;
        far[i] = 1'b1;
        edge_cross[4 * i + s] = !(corner_below[near] && corner_below[far]) && !(corner_above[near] && corner_above[far]);
      end
    end
  end

  // Vertex values, integer part. The cross steps are stored less one, so
  // each fraction borrow becomes a carry in, 1 - borrow on the single steps
  // and 2 - borrow on their sum. The operand stage adds the low halves and
  // keeps their carries, and stage A adds the high halves.
  logic [5:0]  vertex [12];

  // phase operands
  logic               operand_valid;
  logic               operand_phase;
  logic [15:0]        operand_row [3];
  logic [15:0]        operand_first [3];
  logic [15:0]        operand_second [3];
  logic [2:0][3:0]    operand_carry;  // packed: see the note on register arrays
  logic [11:0]        operand_cross;
  logic signed [9:0]  operand_slice;

  always_ff @(posedge clk) begin
    if (!engine_hold) begin
      operand_phase <= engine_phase;
      operand_cross <= edge_cross;
      operand_slice <= work_slice;
      for (int i = 0; i < 3; i++) begin
        logic [31:0] first;
        logic [31:0] second;
        logic [3:0]  borrow;
        logic        first_carry;
        logic        second_carry;
        logic [1:0]  pair_carry;
        first         = cross_step[phase_copy[3 + i]][i][0];
        second        = cross_step[phase_copy[3 + i]][i][1];
        borrow        = borrow_current[i];
        first_carry   = 1'((17'(row_current[i][15:0]) + 17'(first[15:0]) + 17'(!borrow[0])) >> 16);
        second_carry  = 1'((17'(row_current[i][15:0]) + 17'(second[15:0]) + 17'(!borrow[1])) >> 16);
        pair_carry    = 2'((18'(row_current[i][15:0]) + 18'(first[15:0]) + 18'(second[15:0]) +
                            18'(2'd2 - borrow[3:2])) >> 16);
        operand_row[i]    <= row_current[i][31:16];
        operand_first[i]  <= first[31:16];
        operand_second[i] <= second[31:16];
        operand_carry[i]  <= {pair_carry, second_carry, first_carry};
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic [15:0] total [4];
      logic [3:0]  carry_bits;
      carry_bits = operand_carry[i];
      total[0] = operand_row[i];
      total[1] = operand_row[i] + operand_first[i] + 16'(carry_bits[0]);
      total[2] = operand_row[i] + operand_second[i] + 16'(carry_bits[1]);
      total[3] = operand_row[i] + operand_first[i] + operand_second[i] + 16'(carry_bits[3:2]);
      for (int s = 0; s < 4; s++) begin
        vertex[4 * i + s] = saturate(total[s]);
      end
    end
  end

  // stage B
  logic               stage_b_valid;
  logic               stage_b_phase;
  logic [11:0]        stage_b_cross;
  logic [11:0][5:0]   stage_b_vertex;  // packed: see the note on register arrays
  logic signed [9:0]  stage_b_slice;

  logic signed [5:0]  range_low;
  logic signed [5:0]  range_high;

  function automatic logic signed [5:0] pick(input logic signed [5:0] left, input logic signed [5:0] right,
                                             input logic high);
    if (high) begin
      pick = (left > right) ? left : right;
    end else begin
      pick = (left < right) ? left : right;
    end
  endfunction

  always_comb begin
    logic signed [5:0] low_value [12];
    logic signed [5:0] high_value [12];
    logic signed [5:0] low_axis [3];
    logic signed [5:0] high_axis [3];
    for (int e = 0; e < 12; e++) begin
      low_value[e]  = stage_b_cross[e] ? $signed(stage_b_vertex[e]) : 6'sd31;
      high_value[e] = stage_b_cross[e] ? $signed(stage_b_vertex[e]) : -6'sd32;
    end
    for (int i = 0; i < 3; i++) begin
      low_axis[i]  = pick(pick(low_value[4 * i], low_value[4 * i + 1], 1'b0),
                          pick(low_value[4 * i + 2], low_value[4 * i + 3], 1'b0), 1'b0);
      high_axis[i] = pick(pick(high_value[4 * i], high_value[4 * i + 1], 1'b1),
                          pick(high_value[4 * i + 2], high_value[4 * i + 3], 1'b1), 1'b1);
    end
    range_low  = pick(pick(low_axis[0], low_axis[1], 1'b0), low_axis[2], 1'b0);
    range_high = pick(pick(high_axis[0], high_axis[1], 1'b1), high_axis[2], 1'b1);
  end

  // stage C: both ranges of one slice
  logic               stage_c_valid;
  logic [3:0]         stage_c_x0;
  logic [3:0]         stage_c_x1;
  logic [3:0]         stage_c_y0;
  logic [3:0]         stage_c_y1;
  logic               stage_c_pass;
  logic [7:0]         stage_c_slice;
  logic [31:0]        slice_texture [3];
  logic               texture_fresh;
  logic [3:0]         held_x0;
  logic [3:0]         held_x1;
  logic               held_x_pass;

  logic               last_slice;
  logic               drained;
  logic               brick_closed;
  logic               origin_accept;

  // The clip is taken as a slice enters stage C, so that the origin stage
  // starts from registered box corners, x on the clock before y. The box
  // widened by two and clipped to 0..15 is not empty when its low end is at
  // most 17, its high end at least -2, and low at most high + 4. For the
  // crossings the last holds whenever an edge crosses, so the test needs
  // only one vertex on each side of those bounds and no minimum or maximum.
  // Clipped corners of a slice that fails the test are never used.
  logic signed [5:0]  box_low;
  logic signed [5:0]  box_high;
  logic               box_pass;
  logic               vertex_pass;
  logic               clip_pass;

  function automatic logic [3:0] clip_low(input logic signed [5:0] value);
    clip_low = (value <= 6'sd2) ? 4'd0 : 4'(value - 6'sd2);
  endfunction

  function automatic logic [3:0] clip_high(input logic signed [5:0] value);
    clip_high = (value >= 6'sd13) ? 4'd15 : 4'(value + 6'sd2);
  endfunction

  // box of the degenerate view, x or y by phase
  assign box_low  = $signed(stage_b_phase ? work_box[2] : work_box[0]);
  assign box_high = $signed(stage_b_phase ? work_box[3] : work_box[1]);
  assign box_pass = ((8'(box_low) - 8'(box_high)) <= 8'sd4) && (box_low <= 6'sd17) && (box_high >= -6'sd2);

  always_comb begin
    logic below_bound;
    logic above_bound;
    below_bound = 1'b0;
    above_bound = 1'b0;
    for (int e = 0; e < 12; e++) begin
      below_bound = below_bound || (stage_b_cross[e] && ($signed(stage_b_vertex[e]) <= 6'sd17));
      above_bound = above_bound || (stage_b_cross[e] && ($signed(stage_b_vertex[e]) >= -6'sd2));
    end
    vertex_pass = below_bound && above_bound;
    clip_pass   = (|stage_b_cross) && (stage_b_slice[9:8] == 2'b00) && held_x_pass &&
                  (degenerate ? box_pass : vertex_pass);
  end

  assign last_slice = (work_slice == $signed({2'b00, work_final}));
  assign engine_take = (engine_state == ENGINE_IDLE) && next_valid;

  // The phase selects about six hundred operand bits. Each copy below
  // drives one group of them, and toggles from its own value so that
  // synthesis cannot merge the copies back into one register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_copy <= '0;
    end else if (!engine_hold) begin
      for (int n = 0; n < 9; n++) begin
        phase_copy[n] <= (engine_state == ENGINE_RUN) && !phase_copy[n];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state  <= ENGINE_IDLE;
      engine_phase  <= 1'b0;
      operand_valid <= 1'b0;
      stage_b_valid <= 1'b0;
      stage_c_valid <= 1'b0;
    end else if (!engine_hold) begin
      operand_valid <= (engine_state == ENGINE_RUN);
      stage_b_valid <= operand_valid;
      stage_c_valid <= stage_b_valid && stage_b_phase;
      case (engine_state)
        ENGINE_IDLE: begin
          engine_phase <= 1'b0;
          if (next_valid && next_empty) begin
            engine_state <= ENGINE_END;
          end else if (next_valid) begin
            engine_state <= ENGINE_RUN;
          end
        end

        ENGINE_RUN: begin
          engine_phase <= !engine_phase;
          if (engine_phase && last_slice) begin
            engine_state <= ENGINE_END;
          end
        end

        default: begin
          if (drained && brick_closed) begin
            engine_state <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (engine_take) begin
      work_pipe  <= next_pipe;
      work_brick <= next_brick;
      plane_high <= next_plane[31:16];
      work_slice <= next_first;
      work_final <= next_final;
      row_stepped <= 1'b0;
      for (int i = 0; i < 3; i++) begin
        row_current[i]    <= next_row[0][i];
        row_other[i]      <= next_row[1][i];
        borrow_current[i] <= next_borrow[0][i];
        borrow_other[i]   <= next_borrow[1][i];
      end
      for (int p = 0; p < 8; p++) begin
        corner_low[p] <= next_corner_low[p];
      end
      for (int n = 0; n < 4; n++) begin
        work_box[n] <= next_box[n];
      end
    end else if (!engine_hold && (engine_state == ENGINE_RUN)) begin
      // The x and y rows swap every clock. Each leaves the current place
      // stepped once its phase has used it: the low half on the way out, and
      // the high half with the registered carry on the way back, a clock
      // before the operand stage reads it. Right after a take the rows in
      // the other place are not stepped yet.
      row_stepped <= 1'b1;
      for (int i = 0; i < 3; i++) begin
        logic [16:0] low;
        logic [15:0] other_ratio;
        low               = 17'(row_current[i][15:0]) + 17'(ratio[phase_copy[i]][i][15:0]);
        other_ratio       = ratio[!phase_copy[6 + i]][i][31:16] & {16{row_stepped}};
        row_other[i]      <= {row_current[i][31:16], low[15:0]};
        row_carry[i]      <= low[16];
        row_current[i]    <= {row_other[i][31:16] + other_ratio + 16'(row_carry[i] && row_stepped),
                              row_other[i][15:0]};
        borrow_current[i] <= borrow_other[i];
        borrow_other[i]   <= borrow_current[i];
      end
      if (engine_phase) begin
        plane_high <= plane_high + 16'd1;
        work_slice <= work_slice + 10'sd1;
      end
    end

    if (!engine_hold) begin
      stage_b_phase <= operand_phase;
      stage_b_cross <= operand_cross;
      stage_b_slice <= operand_slice;
      for (int e = 0; e < 12; e++) begin
        stage_b_vertex[e] <= vertex[e];
      end

      if (stage_b_valid && !stage_b_phase) begin
        held_x0     <= clip_low(degenerate ? box_low : range_low);
        held_x1     <= clip_high(degenerate ? box_high : range_high);
        held_x_pass <= degenerate ? box_pass : vertex_pass;
      end
      if (stage_b_valid && stage_b_phase) begin
        stage_c_x0      <= held_x0;
        stage_c_x1      <= held_x1;
        stage_c_y0      <= clip_low(degenerate ? box_low : range_low);
        stage_c_y1      <= clip_high(degenerate ? box_high : range_high);
        stage_c_pass    <= clip_pass;
        stage_c_slice   <= 8'(stage_b_slice);
      end
    end
  end

  // Every slice of a brick passes stage C in order and the engine takes a
  // brick only when drained, so t steps by W as each slice enters stage C.
  always_ff @(posedge clk) begin
    if (engine_take) begin
      texture_fresh <= 1'b1;
      for (int i = 0; i < 3; i++) begin
        slice_texture[i] <= next_texture[i];
      end
    end else if (!engine_hold && stage_b_valid && stage_b_phase) begin
      texture_fresh <= 1'b0;
      if (!texture_fresh) begin
        for (int i = 0; i < 3; i++) begin
          slice_texture[i] <= slice_texture[i] + step_slice[i];
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Texture origin
  // ----------------------------------------------------------------------------
  // The origin takes two bits of x0 and y0 a clock, low bits first, so t0
  // is ready two clocks after the slice is accepted.
  logic         origin_valid;
  logic         origin_busy;
  logic [2:0]   origin_step;
  logic [7:0]   origin_slice;
  logic [3:0]   origin_box [4];
  logic [2:0][31:0] origin_texture;  // packed: see the note on register arrays
  logic         origin_waiting;
  logic         brick_ending;
  logic         send_polygon;
  logic         send_empty;
  logic         send_fire;
  logic         close_brick;

  // A finished polygon stays here until the next polygon of its brick or the
  // brick's end shows whether it is the last, and leaves straight to the
  // top's link register. Rejected slices pass by. brick_ending leaves out
  // engine_hold, which depends on poly_ready, to avoid a combinational loop.
  // A passing slice that meets a waiting polygon always sends it, so the
  // hold reduces to the link's room and needs neither the send decode nor
  // the brick state, which keeps its cone short ahead of its wide fanout.
  assign origin_waiting = origin_valid && !origin_busy;
  assign brick_ending   = (engine_state == ENGINE_END) && !operand_valid && !stage_b_valid && !stage_c_valid &&
                          !origin_busy;
  assign send_polygon   = origin_waiting && ((stage_c_valid && stage_c_pass) || brick_ending);
  assign send_empty     = brick_ending && !origin_valid;
  assign send_fire      = (send_polygon || send_empty) && poly_ready[work_pipe];
  assign close_brick    = brick_ending && send_fire;
  assign engine_hold    = stage_c_valid && stage_c_pass && origin_valid && (origin_busy || !poly_room[work_pipe]);
  assign origin_accept  = stage_c_valid && !engine_hold;

  // origin_step holds one copy of origin_busy for the operand selects of
  // each axis. A copy takes its own value into its next state, which never
  // changes the result because no slice is accepted while the origin is
  // busy, and keeps synthesis from merging the copies.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      origin_valid <= 1'b0;
      origin_busy  <= 1'b0;
      origin_step  <= '0;
    end else begin
      if (close_brick) begin
        origin_valid <= 1'b0;
      end
      origin_busy <= origin_accept && stage_c_pass;
      for (int i = 0; i < 3; i++) begin
        origin_step[i] <= origin_accept && stage_c_pass && !origin_step[i];
      end
      if (origin_accept && stage_c_pass) begin
        origin_valid <= 1'b1;
      end
    end
  end

  // t0 += (x0[b+1:b] * U + y0[b+1:b] * V) << b
  logic [31:0] origin_sum [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic [1:0]  x_bits;
      logic [1:0]  y_bits;
      logic [31:0] base;
      logic [31:0] x_step;
      logic [31:0] y_step;
      x_bits        = origin_step[i] ? origin_box[0][3:2] : stage_c_x0[1:0];
      y_bits        = origin_step[i] ? origin_box[1][3:2] : stage_c_y0[1:0];
      base          = origin_step[i] ? origin_texture[i] : slice_texture[i];
      x_step        = origin_step[i] ? step_x[i] << 2 : step_x[i];
      y_step        = origin_step[i] ? step_y[i] << 2 : step_y[i];
      origin_sum[i] = base + (x_step & {32{x_bits[0]}}) + ((x_step << 1) & {32{x_bits[1]}}) +
                      (y_step & {32{y_bits[0]}}) + ((y_step << 1) & {32{y_bits[1]}});
    end
  end

  always_ff @(posedge clk) begin
    if (origin_accept && stage_c_pass) begin
      origin_slice  <= stage_c_slice;
      origin_box[0] <= stage_c_x0;
      origin_box[1] <= stage_c_y0;
      origin_box[2] <= stage_c_x1;
      origin_box[3] <= stage_c_y1;
    end
    for (int i = 0; i < 3; i++) begin
      if ((origin_accept && stage_c_pass) || origin_step[i]) begin
        origin_texture[i] <= origin_sum[i];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Descriptor output
  // ----------------------------------------------------------------------------
  logic [133:0] descriptor;

  assign drained      = !operand_valid && !stage_b_valid && !stage_c_valid && !origin_busy && !engine_hold;
  assign brick_closed = close_brick;

  always_comb begin
    if (origin_valid) begin
      descriptor = {origin_texture[2], origin_texture[1], origin_texture[0], work_brick, 1'b0, brick_ending,
                    origin_box[3], origin_box[2], origin_box[1], origin_box[0], origin_slice};
    end else begin
      descriptor = {96'd0, work_brick, 1'b1, 1'b1, 24'd0};
    end
  end

  for (genvar p = 0; p < PIPE_COUNT; p++) begin : g_output
    assign pipe_queued[p] = (next_valid && (next_pipe == 2'(p))) ||
                            ((engine_state != ENGINE_IDLE) && (work_pipe == 2'(p)));
    assign poly_valid[p]  = (send_polygon || send_empty) && (work_pipe == 2'(p));
    assign poly_data[p]   = descriptor;

    assign setup_busy[p] = job_held[p] ||
                           ((prepare_state != PREPARE_IDLE) && (prepare_pipe == 2'(p))) ||
                           (next_valid && (next_pipe == 2'(p))) ||
                           ((engine_state != ENGINE_IDLE) && (work_pipe == 2'(p)));
  end

  assign setup_idle = !(|job_held) && (prepare_state == PREPARE_IDLE) && !next_valid && (engine_state == ENGINE_IDLE);

endmodule
