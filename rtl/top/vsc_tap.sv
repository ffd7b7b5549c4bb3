// ============================================================================
// vsc_tap.sv : IEEE 1149.1 TAP with IDCODE and MBIST instructions
// ============================================================================

module vsc_tap
  import vsc_pkg::*;
(
  input  logic        tck,
  input  logic        tap_rst_n,
  input  logic        core_active,

  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,

  output logic        start_request,
  input  logic        start_acknowledge,
  output logic        status_request,
  input  logic        status_acknowledge,
  input  logic [22:0] status_data
);

  // --------------------------------------------------------------------------
  // Controller states and instructions
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  localparam logic [3:0] INSTRUCTION_IDCODE       = 4'b0001;
  localparam logic [3:0] INSTRUCTION_MBIST_START  = 4'b1000;
  localparam logic [3:0] INSTRUCTION_MBIST_STATUS = 4'b1001;

  tap_state_t state;
  tap_state_t next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tap_state_t'(jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE);
      RUN_TEST_IDLE:    next_state = tap_state_t'(jtag_tms ? SELECT_DR        : RUN_TEST_IDLE);
      SELECT_DR:        next_state = tap_state_t'(jtag_tms ? SELECT_IR        : CAPTURE_DR);
      CAPTURE_DR:       next_state = tap_state_t'(jtag_tms ? EXIT1_DR         : SHIFT_DR);
      SHIFT_DR:         next_state = tap_state_t'(jtag_tms ? EXIT1_DR         : SHIFT_DR);
      EXIT1_DR:         next_state = tap_state_t'(jtag_tms ? UPDATE_DR        : PAUSE_DR);
      PAUSE_DR:         next_state = tap_state_t'(jtag_tms ? EXIT2_DR         : PAUSE_DR);
      EXIT2_DR:         next_state = tap_state_t'(jtag_tms ? UPDATE_DR        : SHIFT_DR);
      UPDATE_DR:        next_state = tap_state_t'(jtag_tms ? SELECT_DR        : RUN_TEST_IDLE);
      SELECT_IR:        next_state = tap_state_t'(jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR);
      CAPTURE_IR:       next_state = tap_state_t'(jtag_tms ? EXIT1_IR         : SHIFT_IR);
      SHIFT_IR:         next_state = tap_state_t'(jtag_tms ? EXIT1_IR         : SHIFT_IR);
      EXIT1_IR:         next_state = tap_state_t'(jtag_tms ? UPDATE_IR        : PAUSE_IR);
      PAUSE_IR:         next_state = tap_state_t'(jtag_tms ? EXIT2_IR         : PAUSE_IR);
      EXIT2_IR:         next_state = tap_state_t'(jtag_tms ? UPDATE_IR        : SHIFT_IR);
      UPDATE_IR:        next_state = tap_state_t'(jtag_tms ? SELECT_DR        : RUN_TEST_IDLE);
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------

  logic [3:0] instruction;
  logic [3:0] instruction_shift;

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      instruction       <= INSTRUCTION_IDCODE;
      instruction_shift <= 4'b0001;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction       <= INSTRUCTION_IDCODE;
        CAPTURE_IR:       instruction_shift <= 4'b0001;
        SHIFT_IR:         instruction_shift <= {jtag_tdi, instruction_shift[3:1]};
        UPDATE_IR:        instruction       <= instruction_shift;
        default:          ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // MBIST status, held copy in tck
  // --------------------------------------------------------------------------

  logic        start_acknowledge_sync;
  logic        status_acknowledge_sync;
  logic [21:0] status_held;
  logic        status_arrival;
  logic        aborted;

  vsc_sync #(.RESET_VALUE(1'b1)) u_start_acknowledge_sync (
    .clk      (tck),
    .rst_n    (tap_rst_n),
    .data_in  (start_acknowledge),
    .data_out (start_acknowledge_sync)
  );

  vsc_sync #(.RESET_VALUE(1'b1)) u_status_acknowledge_sync (
    .clk      (tck),
    .rst_n    (tap_rst_n),
    .data_in  (status_acknowledge),
    .data_out (status_acknowledge_sync)
  );

  // Status refresh handshake, runs continuously. The request falls while
  // the core is seen in reset, because the core answers only a request that
  // it has seen low since its reset.
  assign status_arrival = status_request && status_acknowledge_sync;

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      status_request <= 1'b0;
      status_held    <= 22'd0;
    end else if (status_arrival) begin
      status_request <= 1'b0;
      status_held    <= status_data[21:0];
    end else if (!core_active) begin
      status_request <= 1'b0;
    end else if (!status_request && !status_acknowledge_sync) begin
      status_request <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------

  logic [31:0] data_shift;
  logic [2:0]  reported_code;

  assign reported_code = aborted ? BIST_CODE_ABORTED : status_held[21:19];

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      data_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        INSTRUCTION_IDCODE:       data_shift <= IDCODE;
        INSTRUCTION_MBIST_STATUS: data_shift <= {8'd0, 2'd0, reported_code, status_held[18:0]};
        default:                  data_shift <= 32'd0;  // BYPASS and every other code
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        INSTRUCTION_IDCODE:       data_shift <= {jtag_tdi, data_shift[31:1]};
        INSTRUCTION_MBIST_STATUS: data_shift <= {8'd0, jtag_tdi, data_shift[23:1]};
        default:                  data_shift <= {31'd0, jtag_tdi};
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // MBIST start handshake
  // --------------------------------------------------------------------------

  logic start_update;

  assign start_update = (state == UPDATE_DR)
                     && (instruction == INSTRUCTION_MBIST_START)
                     && data_shift[0];

  // A request that meets the core in reset is dropped and reported aborted.
  // One that the core has taken stays on record until a status word asked
  // for after the acknowledge shows the run or no start in progress, so a
  // core reset during the start check is reported too.
  logic start_taken;
  logic status_fresh;

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      status_fresh <= 1'b0;
    end else if (status_arrival || !start_taken) begin
      status_fresh <= 1'b0;
    end else if (!status_request && !status_acknowledge_sync && core_active) begin
      status_fresh <= 1'b1;
    end
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      start_request <= 1'b0;
      start_taken   <= 1'b0;
      aborted       <= 1'b0;
    end else begin
      if (!core_active) begin
        if (start_request || start_taken || status_held[16]) begin
          aborted <= 1'b1;
        end
        start_request <= 1'b0;
        start_taken   <= 1'b0;
      end else begin
        if (start_request && start_acknowledge_sync) begin
          start_request <= 1'b0;
          start_taken   <= 1'b1;
        end

        if (status_arrival && status_fresh && (status_data[16] || !status_data[22])) begin
          start_taken <= 1'b0;
        end
      end

      if (start_update) begin
        if (!core_active) begin
          aborted <= 1'b1;
        end else if (!start_request && !start_acknowledge_sync) begin
          start_request <= 1'b1;
          aborted       <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // TDO on the falling edge
  // --------------------------------------------------------------------------

  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      jtag_tdo <= 1'b0;
    end else if (state == SHIFT_DR) begin
      jtag_tdo <= data_shift[0];
    end else if (state == SHIFT_IR) begin
      jtag_tdo <= instruction_shift[0];
    end else begin
      jtag_tdo <= 1'b0;
    end
  end

endmodule
