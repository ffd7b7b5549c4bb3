// ============================================================================
// vsc_mbist.sv : March C- controller and start arbiter
// ============================================================================

module vsc_mbist
  import vsc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        apb_start,
  input  logic        tap_start_request,
  output logic        tap_start_acknowledge,
  input  logic        tap_status_request,
  output logic        tap_status_acknowledge,
  output logic [22:0] tap_status_data,

  input  logic        system_idle,
  input  logic [15:0] fail,

  output logic        bist_hold,
  output logic        bist_running,
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_port_b,
  output logic        bist_compare,
  output logic        bist_clear,
  output logic        bist_done,

  output logic        status_done,
  output logic        status_passed,
  output logic [2:0]  status_code
);

  // --------------------------------------------------------------------------
  // TAP start, core side
  // --------------------------------------------------------------------------

  logic tap_request_sync;
  logic tap_armed;
  logic tap_start;

  vsc_sync #(.RESET_VALUE(1'b1)) u_tap_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (tap_start_request),
    .data_out (tap_request_sync)
  );

  assign tap_start = tap_request_sync && tap_armed && !tap_start_acknowledge;

  // A request still high after a core reset was cut short by that reset.
  // The synchronizer output counts only from the second clock after reset,
  // because it comes out of reset high, and is judged in that clock alone.
  logic [1:0] settle_count;
  logic       tap_left_over;

  assign tap_left_over = tap_request_sync && !tap_armed && (settle_count == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 2'd0;
    end else if (settle_count != 2'd3) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_armed             <= 1'b0;
      tap_start_acknowledge <= 1'b0;
    end else if (!tap_request_sync) begin
      tap_armed             <= 1'b1;
      tap_start_acknowledge <= 1'b0;
    end else if (tap_start) begin
      tap_start_acknowledge <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // TAP status, core side
  // --------------------------------------------------------------------------

  // As for the start, a status request counts only once it has been seen
  // low after reset. A request left high across a core reset would else be
  // answered with a new word while the TAP still samples the old
  // acknowledge high.
  logic status_request_sync;
  logic status_armed;

  vsc_sync #(.RESET_VALUE(1'b1)) u_status_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (tap_status_request),
    .data_out (status_request_sync)
  );

  // The status word has no reset. The TAP may still sample the acknowledge
  // high for two tck edges after a core reset clears it, and must then load
  // a whole word. Bit 22 is the start in progress, from its acceptance to
  // its refusal or the end of the run.
  logic status_load;

  assign status_load = status_request_sync && status_armed && !tap_status_acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_armed           <= 1'b0;
      tap_status_acknowledge <= 1'b0;
    end else if (!status_request_sync) begin
      status_armed           <= 1'b1;
      tap_status_acknowledge <= 1'b0;
    end else if (status_armed) begin
      tap_status_acknowledge <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (status_load) begin
      tap_status_data <= {bist_hold, status_code, status_passed, status_done, bist_running, fail};
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    WAKE,
    ENTER,
    MARCH,
    LEAVE,
    FLUSH,
    TAIL
  } state_t;

  localparam logic [4:0] CHECK_CYCLES = 5'd16;
  localparam logic [4:0] WAKE_CYCLES  = 5'd4;
  localparam logic [4:0] FLUSH_CYCLES = 5'd12;
  localparam logic [4:0] TAIL_CYCLES  = 5'd6;

  state_t     state;
  logic [4:0] timer;
  logic       stayed_idle;
  logic       port_b;
  logic [2:0] element;
  logic       second_operation;
  logic [8:0] address;

  // March C- elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0), 5 up(r0)
  logic descending;
  logic single_operation;
  logic operation_read;
  logic operation_value;
  logic last_address;
  logic element_finished;

  assign descending       = (element == 3'd3) || (element == 3'd4);
  assign single_operation = (element == 3'd0) || (element == 3'd5);
  assign operation_read   = (element != 3'd0) && !second_operation;
  assign last_address     = descending ? (address == 9'd0) : (address == 9'd511);
  assign element_finished = last_address && (single_operation || second_operation);

  always_comb begin
    case (element)
      3'd0:    operation_value = 1'b0;
      3'd1:    operation_value = second_operation;
      3'd2:    operation_value = !second_operation;
      3'd3:    operation_value = second_operation;
      3'd4:    operation_value = !second_operation;
      default: operation_value = 1'b0;
    endcase
  end

  // start arbitration, APB wins a tie
  logic any_start;
  logic accept_start;
  logic refuse_busy;

  assign any_start    = apb_start || tap_start;
  assign accept_start = any_start && (state == IDLE);
  assign refuse_busy  = (any_start && (state != IDLE)) || (apb_start && tap_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      timer            <= 5'd0;
      stayed_idle      <= 1'b0;
      port_b           <= 1'b0;
      element          <= 3'd0;
      second_operation <= 1'b0;
      address          <= 9'd0;
      bist_hold        <= 1'b0;
      bist_running     <= 1'b0;
      bist_en          <= 1'b0;
      bist_men         <= 1'b0;
      bist_wen         <= 1'b0;
      bist_ren         <= 1'b0;
      bist_addr        <= 9'd0;
      bist_data        <= 1'b0;
      bist_port_b      <= 1'b0;
      bist_compare     <= 1'b0;
      bist_clear       <= 1'b0;
      bist_done        <= 1'b0;
      status_done      <= 1'b0;
      status_passed    <= 1'b0;
      status_code      <= BIST_CODE_NONE;
    end else begin
      bist_men     <= 1'b0;
      bist_wen     <= 1'b0;
      bist_ren     <= 1'b0;
      bist_compare <= 1'b0;
      bist_clear   <= 1'b0;
      bist_done    <= 1'b0;

      if (timer != 5'd0) begin
        timer <= timer - 5'd1;
      end

      if (tap_left_over) begin
        status_code <= BIST_CODE_ABORTED;
      end

      if (refuse_busy) begin
        status_code <= BIST_CODE_IN_PROGRESS;
      end

      case (state)
        // cmd_ready is held low for the boundary round trip before the check
        IDLE: begin
          if (accept_start) begin
            state       <= CHECK;
            timer       <= CHECK_CYCLES - 5'd1;
            stayed_idle <= system_idle;
            bist_hold   <= 1'b1;
          end
        end

        CHECK: begin
          stayed_idle <= stayed_idle && system_idle;
          if (timer == 5'd0) begin
            if (stayed_idle && system_idle) begin
              state         <= WAKE;
              timer         <= WAKE_CYCLES - 5'd1;
              bist_running  <= 1'b1;
              status_done   <= 1'b0;
              status_passed <= 1'b0;
            end else begin
              state       <= IDLE;
              bist_hold   <= 1'b0;
              status_code <= BIST_CODE_NOT_IDLE;
            end
          end
        end

        // pipe clocks settle before BIST_EN moves
        WAKE: begin
          if (timer == 5'd0) begin
            state   <= ENTER;
            timer   <= 5'd1;
            bist_en <= 1'b1;
          end
        end

        // two quiet cycles after BIST_EN rises, the first clears the flags
        ENTER: begin
          bist_clear <= (timer == 5'd1);
          if (timer == 5'd0) begin
            state            <= MARCH;
            port_b           <= 1'b0;
            element          <= 3'd0;
            second_operation <= 1'b0;
            address          <= 9'd0;
          end
        end

        MARCH: begin
          bist_men     <= 1'b1;
          bist_wen     <= !operation_read;
          bist_ren     <= operation_read;
          bist_compare <= operation_read;
          bist_addr    <= address;
          bist_data    <= operation_value;
          bist_port_b  <= port_b;

          if (!single_operation && !second_operation) begin
            second_operation <= 1'b1;
          end else begin
            second_operation <= 1'b0;
            if (!element_finished) begin
              address <= descending ? address - 9'd1 : address + 9'd1;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              address <= ((element == 3'd2) || (element == 3'd3)) ? 9'd511 : 9'd0;
            end else if (!port_b) begin
              port_b  <= 1'b1;
              element <= 3'd0;
              address <= 9'd0;
            end else begin
              state <= LEAVE;
              timer <= 5'd1;
            end
          end
        end

        // one quiet cycle either side of BIST_EN falling
        LEAVE: begin
          if (timer == 5'd0) begin
            bist_en <= 1'b0;
            state   <= FLUSH;
            timer <= FLUSH_CYCLES - 5'd1;
          end
        end

        // last compares reach the sticky flags
        FLUSH: begin
          if (timer == 5'd0) begin
            state         <= TAIL;
            timer         <= TAIL_CYCLES - 5'd1;
            bist_port_b   <= 1'b0;
            bist_done     <= 1'b1;
            status_done   <= 1'b1;
            status_passed <= (fail == 16'd0);
            status_code   <= BIST_CODE_FINISHED;
          end
        end

        // Pipe clocks stay on until bist_done has landed. No BIST output may
        // change from here on, because a pipe whose gate closes with
        // bist_running would keep the old value in its input register.
        TAIL: begin
          if (timer == 5'd0) begin
            state        <= IDLE;
            bist_running <= 1'b0;
            bist_hold    <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
