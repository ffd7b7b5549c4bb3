// ============================================================================
// vsc_clkrst.sv : reset synchronizers and root clock gates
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

  input  logic       command_pending,
  input  logic       view_busy,
  input  logic       walk_active,
  input  logic       setup_active,
  input  logic       fetch_active,
  input  logic       drain_active,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] pipe_input,
  input  logic [3:0] link_transfer,
  input  logic [3:0] bist_change,
  input  logic       walk_transfer,
  input  logic       setup_transfer,
  input  logic       fetch_transfer,
  input  logic       drain_transfer,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [3:0] pipe_clk,
  output logic [3:0] pipe_clock_ready,
  output logic [3:0] link_clk,
  output logic       walk_clk,
  output logic       setup_clk,
  output logic       fetch_clk,
  output logic       drain_clk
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

  // The core reset clears each capture pair at once, and the pair rises two
  // of its own clocks after the reset ends, so a core reset of any length is
  // held long enough to be seen. The pair's output changes asynchronously,
  // so a two-stage synchronizer passes it on, and the APB bridge and the TAP
  // see it change only on their own clock's edge.
  //
  // The synchronizers have no reset. presetn and trst_n leave the core
  // alone, so they must not clear its state either: reset by them, each
  // copy read "in reset" until the fourth edge after release, the edge on
  // which the bridge takes its first access. Every edge copies the pair,
  // which the core reset has cleared since power-up, so both stages are
  // known two edges after the clock starts.
  logic core_state_pclk;
  logic core_state_tck;

  vsc_reset_sync u_core_state_pclk (
    .clk       (pclk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_state_pclk)
  );

  vsc_state_sync u_core_active_pclk (
    .clk      (pclk),
    .data_in  (core_state_pclk),
    .data_out (core_active_pclk)
  );

  vsc_reset_sync u_core_state_tck (
    .clk       (tck),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_state_tck)
  );

  vsc_state_sync u_core_active_tck (
    .clk      (tck),
    .data_in  (core_state_tck),
    .data_out (core_active_tck)
  );

  // --------------------------------------------------------------------------
  // Pipe clock enables
  // --------------------------------------------------------------------------

  localparam logic [2:0] LINGER_CYCLES = 3'd4;

  logic [3:0] enable;
  logic [3:0] working;
  logic [3:0] wanted;
  logic [3:0] link_enable;
  logic [2:0] linger   [4];
  logic [1:0] on_count [4];

  for (genvar p = 0; p < 4; p++) begin : g_gate

    assign working[p] = pipe_work_held[p]
                      | pipe_fetch_busy[p]
                      | !pipe_idle_registered[p]
                      | pipe_transfer[p]
                      | (linger[p] != 3'd0);

    assign wanted[p] = working[p] | bist_running;

    // Enables come up set after reset so that every pipe runs long enough
    // to settle its registered ready and idle outputs.
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        enable[p]   <= 1'b1;
        linger[p]   <= LINGER_CYCLES;
        on_count[p] <= 2'd0;
      end else begin
        enable[p] <= wanted[p];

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

    // The link registers open with the pipe and close one clock after it,
    // so they take the pipe's last output change.
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        link_enable[p] <= 1'b1;
      end else begin
        link_enable[p] <= wanted[p] | enable[p];
      end
    end

    vsc_clock_gate u_link_gate (
      .clk       (clk),
      .enable    (link_enable[p] | test_mode),
      .scan_en   (scan_en),
      .gated_clk (link_clk[p])
    );

  end

  // --------------------------------------------------------------------------
  // Top unit clock enables
  // --------------------------------------------------------------------------

  // A command in the port register or FIFO opens walk, setup and fetch at
  // least one clock before it can reach a work queue, view_update or
  // volume_update. Fetch and drain open with any pipe gate that has work to
  // do, since a pipe output changes only on a pipe clock edge. A BIST run
  // alone leaves them closed, because it starts only with every pipe idle
  // and nothing queued or outstanding in u_fetch.
  logic pipes_working;
  logic walk_busy;
  logic setup_busy;
  logic fetch_busy;
  logic drain_busy;

  assign pipes_working = |working;
  assign walk_busy     = command_pending | view_busy | walk_active;
  assign setup_busy    = command_pending | view_busy | walk_active | setup_active;
  assign fetch_busy    = command_pending | pipes_working | fetch_active;
  assign drain_busy    = pipes_working | drain_active;

  function automatic logic [2:0] linger_next(input logic busy, input logic [2:0] count);
    if (busy) begin
      return LINGER_CYCLES;
    end else if (count != 3'd0) begin
      return count - 3'd1;
    end
    return count;
  endfunction

  logic       walk_enable;
  logic       setup_enable;
  logic       fetch_enable;
  logic       drain_enable;
  logic [2:0] walk_linger;
  logic [2:0] setup_linger;
  logic [2:0] fetch_linger;
  logic [2:0] drain_linger;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      walk_enable  <= 1'b1;
      setup_enable <= 1'b1;
      fetch_enable <= 1'b1;
      drain_enable <= 1'b1;
      walk_linger  <= LINGER_CYCLES;
      setup_linger <= LINGER_CYCLES;
      fetch_linger <= LINGER_CYCLES;
      drain_linger <= LINGER_CYCLES;
    end else begin
      walk_enable  <= walk_busy || (walk_linger != 3'd0);
      setup_enable <= setup_busy || (setup_linger != 3'd0);
      fetch_enable <= fetch_busy || (fetch_linger != 3'd0);
      drain_enable <= drain_busy || (drain_linger != 3'd0);
      walk_linger  <= linger_next(walk_busy, walk_linger);
      setup_linger <= linger_next(setup_busy, setup_linger);
      fetch_linger <= linger_next(fetch_busy, fetch_linger);
      drain_linger <= linger_next(drain_busy, drain_linger);
    end
  end

  vsc_clock_gate u_walk_gate (
    .clk       (clk),
    .enable    (walk_enable | test_mode),
    .scan_en   (scan_en),
    .gated_clk (walk_clk)
  );

  vsc_clock_gate u_setup_gate (
    .clk       (clk),
    .enable    (setup_enable | test_mode),
    .scan_en   (scan_en),
    .gated_clk (setup_clk)
  );

  vsc_clock_gate u_fetch_gate (
    .clk       (clk),
    .enable    (fetch_enable | test_mode),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  vsc_clock_gate u_drain_gate (
    .clk       (clk),
    .enable    (drain_enable | test_mode),
    .scan_en   (scan_en),
    .gated_clk (drain_clk)
  );

  // --------------------------------------------------------------------------
  // Transfers against closed gates
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_rst_n && !test_mode) begin
      walk_gate_open  : assert (!walk_transfer || walk_enable);
      setup_gate_open : assert (!setup_transfer || setup_enable);
      fetch_gate_open : assert (!fetch_transfer || fetch_enable);
      drain_gate_open : assert (!drain_transfer || drain_enable);
      for (int p = 0; p < 4; p++) begin
        link_gate_open : assert (!link_transfer[p] || link_enable[p]);
        pipe_gate_open : assert (!pipe_input[p] || enable[p]);

        // A BIST control that the link takes at this edge reaches the pipe's
        // input register at the next edge, so the pipe gate must open for it.
        bist_reaches_pipe : assert (!bist_change[p] || wanted[p]);
      end

      // no command is held anywhere in the top during a BIST run
      bist_no_command : assert (!bist_running || !command_pending);
    end
  end

endmodule
