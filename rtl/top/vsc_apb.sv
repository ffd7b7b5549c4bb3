// ============================================================================
// vsc_apb.sv : APB3 slave bridge to the core register file
// ============================================================================

module vsc_apb (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        core_active,

  input  logic        apb_psel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic [11:0] request_address,
  output logic [31:0] request_data,
  output logic        request_write,
  input  logic        acknowledge,
  input  logic [31:0] response_data
);

  // --------------------------------------------------------------------------
  // Acknowledge synchronizer
  // --------------------------------------------------------------------------

  // The synchronizer comes out of reset high so that a new request waits
  // until an acknowledge left over from before presetn has really fallen.
  logic acknowledge_sync;

  vsc_sync #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // --------------------------------------------------------------------------
  // Held request
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    ARM,
    WAIT_ACK,
    RESPOND
  } state_t;

  state_t state;

  logic setup_phase;
  logic bridge_enabled;

  // An access is taken from its first cycle with psel high, whatever
  // penable says, so one whose setup phase fell while the bridge was still
  // in reset is not lost.
  assign setup_phase = apb_psel && (state == IDLE) && bridge_enabled;

  // The held flops have no reset and load only through a flop that presetn
  // clears, so the core never sees them change under a handshake it has
  // taken before presetn fell.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      bridge_enabled <= 1'b0;
    end else begin
      bridge_enabled <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (setup_phase) begin
      request_address <= apb_paddr;
      request_data    <= apb_pwdata;
      request_write   <= apb_pwrite;
    end
  end

  // --------------------------------------------------------------------------
  // Bridge sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      state       <= IDLE;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      case (state)
        IDLE: begin
          apb_pready  <= 1'b0;
          apb_pslverr <= 1'b0;
          apb_prdata  <= '0;
          if (setup_phase) begin
            if (core_active) begin
              state <= ARM;
            end else begin
              state       <= RESPOND;
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
            end
          end
        end

        ARM: begin
          if (!core_active) begin
            state       <= RESPOND;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (!acknowledge_sync) begin
            state   <= WAIT_ACK;
            request <= 1'b1;
          end
        end

        WAIT_ACK: begin
          if (!core_active) begin
            state       <= RESPOND;
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (acknowledge_sync) begin
            state      <= RESPOND;
            request    <= 1'b0;
            apb_pready <= 1'b1;
            apb_prdata <= request_write ? 32'd0 : response_data;
          end
        end

        RESPOND: begin
          state       <= IDLE;
          apb_pready  <= 1'b0;
          apb_pslverr <= 1'b0;
          apb_prdata  <= '0;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
