// ============================================================================
// vsc_clkrst.sv : reset synchronizers and pipe root clock gates
// ============================================================================

module vsc_clkrst (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pclk,
  input  logic       presetn,
  input  logic       tck,
  input  logic       trst_n,
  input  logic       test_mode,
  input  logic       scan_en,

  output logic       core_rst_n,
  output logic       apb_rst_n,
  output logic       tap_rst_n,
  output logic       core_active_pclk,
  output logic       core_active_tck,

  input  logic [3:0] pipe_work_held,
  input  logic [3:0] pipe_fetch_busy,
  input  logic [3:0] pipe_idle_registered,
  input  logic [3:0] pipe_transfer,
  input  logic       bist_running,

  output logic [3:0] pipe_clk,
  output logic [3:0] pipe_clock_ready
);

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  vsc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  vsc_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  vsc_reset_sync u_tap_reset (
    .clk       (tck),
    .rst_n_in  (trst_n),
    .test_mode (test_mode),
    .rst_n_out (tap_rst_n)
  );

  // --------------------------------------------------------------------------
  // Core reset state in pclk and tck
  // --------------------------------------------------------------------------

  // Both copies fall with the core reset and rise two of their own clocks
  // after it ends, so the bridges see every core reset however short.
  vsc_reset_sync u_core_state_pclk (
    .clk       (pclk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_active_pclk)
  );

  vsc_reset_sync u_core_state_tck (
    .clk       (tck),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_active_tck)
  );

  // --------------------------------------------------------------------------
  // Pipe clock enables
  // --------------------------------------------------------------------------

  localparam logic [2:0] LINGER_CYCLES = 3'd4;

  logic [3:0] enable;
  logic [2:0] linger   [4];
  logic [1:0] on_count [4];

  for (genvar p = 0; p < 4; p++) begin : g_gate

    logic wanted;

    assign wanted = pipe_work_held[p]
                  | pipe_fetch_busy[p]
                  | !pipe_idle_registered[p]
                  | pipe_transfer[p]
                  | (linger[p] != 3'd0)
                  | bist_running;

    // Enables come up set after reset so that every pipe runs long enough
    // to settle its registered ready and idle outputs.
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        enable[p]   <= 1'b1;
        linger[p]   <= LINGER_CYCLES;
        on_count[p] <= 2'd0;
      end else begin
        enable[p] <= wanted;

        if (pipe_transfer[p]) begin
          linger[p] <= LINGER_CYCLES;
        end else if (linger[p] != 3'd0) begin
          linger[p] <= linger[p] - 3'd1;
        end

        if (!enable[p]) begin
          on_count[p] <= 2'd0;
        end else if (on_count[p] != 2'd2) begin
          on_count[p] <= on_count[p] + 2'd1;
        end
      end
    end

    assign pipe_clock_ready[p] = enable[p] && (on_count[p] == 2'd2);

    vsc_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable[p] | test_mode),
      .scan_en   (scan_en),
      .gated_clk (pipe_clk[p])
    );

  end

endmodule
