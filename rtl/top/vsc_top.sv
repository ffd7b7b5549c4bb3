// ============================================================================
// vsc_top.sv : slice compositor top level with four pipes
// ============================================================================

module vsc_top
  import vsc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  output logic          m_axi_arvalid,
  input  logic          m_axi_arready,
  output logic [31:0]   m_axi_araddr,
  output logic [1:0]    m_axi_arid,
  output logic [7:0]    m_axi_arlen,
  output logic [2:0]    m_axi_arsize,
  output logic [1:0]    m_axi_arburst,
  input  logic          m_axi_rvalid,
  output logic          m_axi_rready,
  input  logic [127:0]  m_axi_rdata,
  input  logic [1:0]    m_axi_rid,
  input  logic [1:0]    m_axi_rresp,
  input  logic          m_axi_rlast,

  input  logic          cmd_valid,
  output logic          cmd_ready,
  input  logic [63:0]   cmd_data,

  output logic          tile_tvalid,
  input  logic          tile_tready,
  output logic [63:0]   tile_tdata,
  output logic          tile_tlast,
  output logic [15:0]   tile_tuser,

  input  logic          pclk,
  input  logic          presetn,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  input  logic          tck,
  input  logic          trst_n,
  input  logic          jtag_tms,
  input  logic          jtag_tdi,
  output logic          jtag_tdo,

  input  logic          test_mode,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic       core_rst_n;
  logic       apb_rst_n;
  logic       tap_rst_n;
  logic       core_active_pclk;
  logic       core_active_tck;
  logic [3:0] pipe_clk;
  logic [3:0] pipe_clock_ready;
  logic [3:0] pipe_work_held;
  logic [3:0] pipe_fetch_busy;
  logic [3:0] pipe_idle_registered;
  logic [3:0] pipe_transfer;
  logic       bist_running;
  logic [3:0] link_clk;
  logic       walk_clk;
  logic       setup_clk;
  logic       fetch_clk;
  logic       drain_clk;
  logic       command_pending;
  logic       view_busy;
  logic       walk_active;
  logic       setup_active;
  logic       fetch_active;
  logic       drain_active;
  logic [3:0] pipe_input;
  logic [3:0] link_transfer;
  logic [3:0] bist_change;
  logic       walk_transfer;
  logic       setup_transfer;
  logic       fetch_transfer;
  logic       drain_transfer;

  vsc_clkrst u_clkrst (
    .clk                  (clk),
    .rst_n                (rst_n),
    .pclk                 (pclk),
    .presetn              (presetn),
    .tck                  (tck),
    .trst_n               (trst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .core_rst_n           (core_rst_n),
    .apb_rst_n            (apb_rst_n),
    .tap_rst_n            (tap_rst_n),
    .core_active_pclk     (core_active_pclk),
    .core_active_tck      (core_active_tck),
    .pipe_work_held       (pipe_work_held),
    .pipe_fetch_busy      (pipe_fetch_busy),
    .pipe_idle_registered (pipe_idle_registered),
    .pipe_transfer        (pipe_transfer),
    .bist_running         (bist_running),
    .command_pending      (command_pending),
    .view_busy            (view_busy),
    .walk_active          (walk_active),
    .setup_active         (setup_active),
    .fetch_active         (fetch_active),
    .drain_active         (drain_active),
    .pipe_input           (pipe_input),
    .link_transfer        (link_transfer),
    .bist_change          (bist_change),
    .walk_transfer        (walk_transfer),
    .setup_transfer       (setup_transfer),
    .fetch_transfer       (fetch_transfer),
    .drain_transfer       (drain_transfer),
    .pipe_clk             (pipe_clk),
    .pipe_clock_ready     (pipe_clock_ready),
    .link_clk             (link_clk),
    .walk_clk             (walk_clk),
    .setup_clk            (setup_clk),
    .fetch_clk            (fetch_clk),
    .drain_clk            (drain_clk)
  );

  // ==========================================================================
  // Command port register
  // ==========================================================================

  // The register moves only while cmd_ready is high, the same condition
  // under which both the port and u_cmd transfer.
  logic        command_valid;
  logic [63:0] command_data;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      command_valid <= 1'b0;
    end else if (cmd_ready) begin
      command_valid <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_ready && cmd_valid) begin
      command_data <= cmd_data;
    end
  end

  // ==========================================================================
  // Command decode, walk and setup
  // ==========================================================================

  logic                  bist_hold;
  logic                  pipes_quiet;
  logic [3:0]            tile_done;
  logic                  walk_idle;
  logic                  setup_idle;
  logic [3:0]            queue_valid;
  logic [3:0]            queue_ready;
  logic [3:0][2:0]       queue_kind;
  logic [3:0][39:0]      queue_data;
  logic [27:0][31:0]     view_words;
  logic                  view_update;
  logic [2:0][31:0]      view_base;
  logic                  view_ready;
  logic [31:0]           volume_base;
  logic [11:0]           volume_dims;
  logic                  volume_update;
  logic [15:0]           frame_count;
  logic [15:0]           reserved_count;
  logic                  cmd_empty;
  logic [3:0]            queue_busy;
  logic                  brick_only;
  logic [3:0]            walk_work_valid;
  logic [3:0]            walk_work_ready;
  logic [3:0][2:0]       walk_work_kind;
  logic [3:0][39:0]      walk_work_data;
  logic [3:0]            job_valid;
  logic [3:0]            job_ready;
  logic [3:0][28:0]      job_data;
  logic [3:0]            walk_busy;
  logic                  walk_prepare_busy;
  logic [3:0]            setup_poly_valid;
  logic [3:0]            setup_poly_ready;
  logic [3:0]            setup_poly_room;
  logic [3:0][133:0]     setup_poly_data;
  logic [3:0]            setup_busy;

  vsc_cmd u_cmd (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cmd_valid     (command_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (command_data),
    .bist_hold     (bist_hold),
    .pipes_idle    (pipes_quiet),
    .tile_done     (tile_done),
    .walk_idle     (walk_idle),
    .setup_idle    (setup_idle),
    .queue_valid   (queue_valid),
    .queue_ready   (queue_ready),
    .queue_kind    (queue_kind),
    .queue_data    (queue_data),
    .view_words    (view_words),
    .view_update   (view_update),
    .volume_base   (volume_base),
    .volume_dims   (volume_dims),
    .volume_update (volume_update),
    .frame_count   (frame_count),
    .error_count   (reserved_count),
    .cmd_empty     (cmd_empty),
    .queue_busy    (queue_busy)
  );

  vsc_walk u_walk (
    .clk         (walk_clk),
    .rst_n       (core_rst_n),
    .brick_only  (brick_only),
    .queue_valid (queue_valid),
    .queue_ready (queue_ready),
    .queue_kind  (queue_kind),
    .queue_data  (queue_data),
    .view_words  (view_words),
    .view_base   (view_base),
    .view_ready  (view_ready),
    .volume_dims (volume_dims),
    .work_valid  (walk_work_valid),
    .work_ready  (walk_work_ready),
    .work_kind   (walk_work_kind),
    .work_data   (walk_work_data),
    .job_valid   (job_valid),
    .job_ready   (job_ready),
    .job_data    (job_data),
    .walk_idle   (walk_idle),
    .walk_busy   (walk_busy),
    .prepare_busy (walk_prepare_busy)
  );

  vsc_setup u_setup (
    .clk         (setup_clk),
    .rst_n       (core_rst_n),
    .view_words  (view_words),
    .view_update (view_update),
    .view_base   (view_base),
    .view_ready  (view_ready),
    .job_valid   (job_valid),
    .job_ready   (job_ready),
    .job_data    (job_data),
    .poly_valid  (setup_poly_valid),
    .poly_ready  (setup_poly_ready),
    .poly_room   (setup_poly_room),
    .poly_data   (setup_poly_data),
    .setup_idle  (setup_idle),
    .setup_busy  (setup_busy)
  );

  // ==========================================================================
  // Brick fetch
  // ==========================================================================

  logic [3:0]         pipe_fetch_valid;
  logic [3:0][15:0]   pipe_fetch_data;
  logic [3:0]         pipe_fetch_ready;
  logic [3:0]         fill_valid;
  logic [3:0][127:0]  fill_data;
  logic [3:0][3:0]    fill_slot;
  logic [3:0][4:0]    fill_beat;
  logic               fetch_idle;
  logic [15:0]        axi_error_count;

  vsc_fetch u_fetch (
    .clk           (fetch_clk),
    .rst_n         (core_rst_n),
    .volume_base   (volume_base),
    .volume_dims   (volume_dims[7:0]),
    .volume_update (volume_update),
    .fetch_valid   (pipe_fetch_valid),
    .fetch_data    (pipe_fetch_data),
    .fetch_ready   (pipe_fetch_ready),
    .fill_valid    (fill_valid),
    .fill_data     (fill_data),
    .fill_slot     (fill_slot),
    .fill_beat     (fill_beat),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arid    (m_axi_arid),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .pipe_busy     (pipe_fetch_busy),
    .fetch_idle    (fetch_idle),
    .error_count   (axi_error_count)
  );

  // ==========================================================================
  // Tile stream
  // ==========================================================================

  logic [3:0]         pipe_drain_valid;
  logic [3:0][63:0]   pipe_drain_data;
  logic [3:0]         pipe_drain_last;
  logic [3:0][15:0]   pipe_drain_tile;
  logic [3:0]         pipe_drain_ready;
  logic               drain_idle;

  vsc_drain u_drain (
    .clk         (drain_clk),
    .rst_n       (core_rst_n),
    .drain_valid (pipe_drain_valid),
    .drain_data  (pipe_drain_data),
    .drain_last  (pipe_drain_last),
    .drain_tile  (pipe_drain_tile),
    .drain_ready (pipe_drain_ready),
    .tile_tvalid (tile_tvalid),
    .tile_tready (tile_tready),
    .tile_tdata  (tile_tdata),
    .tile_tlast  (tile_tlast),
    .tile_tuser  (tile_tuser),
    .tile_done   (tile_done),
    .drain_idle  (drain_idle)
  );

  // ==========================================================================
  // Registers, TAP and memory BIST
  // ==========================================================================

  logic        apb_request;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic        apb_request_write;
  logic        apb_acknowledge;
  logic [31:0] apb_response_data;

  vsc_apb u_apb (
    .pclk            (pclk),
    .apb_rst_n       (apb_rst_n),
    .core_active     (core_active_pclk),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (apb_request),
    .request_address (apb_request_address),
    .request_data    (apb_request_data),
    .request_write   (apb_request_write),
    .acknowledge     (apb_acknowledge),
    .response_data   (apb_response_data)
  );

  logic        system_idle;
  logic        apb_bist_start;
  logic        bist_done_status;
  logic        bist_passed;
  logic [2:0]  bist_code;
  logic [15:0] bist_fail;
  logic [15:0] demand_count [4];
  logic [15:0] fill_count [4];

  vsc_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .request         (apb_request),
    .request_address (apb_request_address),
    .request_data    (apb_request_data),
    .request_write   (apb_request_write),
    .acknowledge     (apb_acknowledge),
    .response_data   (apb_response_data),
    .bist_running    (bist_running),
    .bist_done       (bist_done_status),
    .bist_passed     (bist_passed),
    .bist_code       (bist_code),
    .bist_fail       (bist_fail),
    .system_idle     (system_idle),
    .frame_count     (frame_count),
    .reserved_count  (reserved_count),
    .axi_error_count (axi_error_count),
    .demand_count    (demand_count),
    .fill_count      (fill_count),
    .bist_start      (apb_bist_start),
    .brick_only      (brick_only)
  );

  logic        tap_start_request;
  logic        tap_start_acknowledge;
  logic        tap_status_request;
  logic        tap_status_acknowledge;
  logic [22:0] tap_status_data;

  vsc_tap u_tap (
    .tck                (tck),
    .tap_rst_n          (tap_rst_n),
    .core_active        (core_active_tck),
    .jtag_tms           (jtag_tms),
    .jtag_tdi           (jtag_tdi),
    .jtag_tdo           (jtag_tdo),
    .start_request      (tap_start_request),
    .start_acknowledge  (tap_start_acknowledge),
    .status_request     (tap_status_request),
    .status_acknowledge (tap_status_acknowledge),
    .status_data        (tap_status_data)
  );

  logic       bist_en;
  logic       bist_men;
  logic       bist_wen;
  logic       bist_ren;
  logic [8:0] bist_addr;
  logic       bist_data;
  logic       bist_port_b;
  logic       bist_compare;
  logic       bist_clear;
  logic       bist_done;

  vsc_mbist u_mbist (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .apb_start              (apb_bist_start),
    .tap_start_request      (tap_start_request),
    .tap_start_acknowledge  (tap_start_acknowledge),
    .tap_status_request     (tap_status_request),
    .tap_status_acknowledge (tap_status_acknowledge),
    .tap_status_data        (tap_status_data),
    .system_idle            (system_idle),
    .fail                   (bist_fail),
    .bist_hold              (bist_hold),
    .bist_running           (bist_running),
    .bist_en                (bist_en),
    .bist_men               (bist_men),
    .bist_wen               (bist_wen),
    .bist_ren               (bist_ren),
    .bist_addr              (bist_addr),
    .bist_data              (bist_data),
    .bist_port_b            (bist_port_b),
    .bist_compare           (bist_compare),
    .bist_clear             (bist_clear),
    .bist_done              (bist_done),
    .status_done            (bist_done_status),
    .status_passed          (bist_passed),
    .status_code            (bist_code)
  );

  // ==========================================================================
  // Pipe boundary registers
  // ==========================================================================

  logic [3:0]          work_valid;
  logic [3:0]          work_ready;
  logic [3:0][2:0]     work_kind;
  logic [3:0][39:0]    work_data;
  logic [3:0]          poly_valid;
  logic [3:0]          poly_ready;
  logic [3:0][133:0]   poly_data;

  logic [3:0]          pipe_bist_en;
  logic [3:0]          pipe_bist_men;
  logic [3:0]          pipe_bist_wen;
  logic [3:0]          pipe_bist_ren;
  logic [3:0][8:0]     pipe_bist_addr;
  logic [3:0]          pipe_bist_data;
  logic [3:0]          pipe_bist_port_b;
  logic [3:0]          pipe_bist_compare;
  logic [3:0]          pipe_bist_clear;
  logic [3:0]          pipe_bist_done;
  logic [17:0]         bist_control;

  assign bist_control = {bist_en, bist_men, bist_wen, bist_ren, bist_addr, bist_data, bist_port_b,
                         bist_compare, bist_clear, bist_done};

  logic [3:0]          pipe_idle;
  logic [3:0][3:0]     pipe_bist_fail;
  logic [3:0][15:0]    pipe_demand_count;
  logic [3:0][15:0]    pipe_fill_count;

  for (genvar p = 0; p < 4; p++) begin : g_link

    vsc_link_send #(.WIDTH(43)) u_work_link (
      .clk          (link_clk[p]),
      .rst_n        (core_rst_n),
      .clock_ready  (pipe_clock_ready[p]),
      .source_valid (walk_work_valid[p]),
      .source_data  ({walk_work_kind[p], walk_work_data[p]}),
      .source_ready (walk_work_ready[p]),
      /* verilator lint_off PINCONNECTEMPTY */
      .source_room  (),
      /* verilator lint_on PINCONNECTEMPTY */
      .link_valid   (work_valid[p]),
      .link_data    ({work_kind[p], work_data[p]}),
      .link_ready   (work_ready[p])
    );

    vsc_link_send #(.WIDTH(134)) u_poly_link (
      .clk          (link_clk[p]),
      .rst_n        (core_rst_n),
      .clock_ready  (pipe_clock_ready[p]),
      .source_valid (setup_poly_valid[p]),
      .source_data  (setup_poly_data[p]),
      .source_ready (setup_poly_ready[p]),
      .source_room  (setup_poly_room[p]),
      .link_valid   (poly_valid[p]),
      .link_data    (poly_data[p]),
      .link_ready   (poly_ready[p])
    );

    // Each link clock writes only registers of its own generate block, so no
    // variable has drivers on two clocks.
    logic [17:0] bist_link;
    logic        idle_link;
    logic [3:0]  fail_link;
    logic [15:0] demand_link;
    logic [15:0] fill_link;

    // BIST controls
    always_ff @(posedge link_clk[p] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        bist_link <= '0;
      end else begin
        bist_link <= bist_control;
      end
    end

    assign {pipe_bist_en[p], pipe_bist_men[p], pipe_bist_wen[p], pipe_bist_ren[p], pipe_bist_addr[p],
            pipe_bist_data[p], pipe_bist_port_b[p], pipe_bist_compare[p], pipe_bist_clear[p],
            pipe_bist_done[p]} = bist_link;

    assign bist_change[p] = (bist_control != bist_link);

    // pipe status outputs
    always_ff @(posedge link_clk[p] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        idle_link   <= 1'b0;
        fail_link   <= '0;
        demand_link <= 16'd0;
        fill_link   <= 16'd0;
      end else begin
        idle_link   <= pipe_idle[p];
        fail_link   <= pipe_bist_fail[p];
        demand_link <= pipe_demand_count[p];
        fill_link   <= pipe_fill_count[p];
      end
    end

    assign pipe_idle_registered[p] = idle_link;
    assign bist_fail[4 * p +: 4]   = fail_link;
    assign demand_count[p]         = demand_link;
    assign fill_count[p]           = fill_link;

  end

  // ==========================================================================
  // Pipes
  // ==========================================================================

  vsc_pipe u_pipe0 (
    .clk          (pipe_clk[0]),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[0 * PIPE_CHAINS +: PIPE_CHAINS]),
    .scan_out     (scan_out[0 * PIPE_CHAINS +: PIPE_CHAINS]),
    .work_valid   (work_valid[0]),
    .work_ready   (work_ready[0]),
    .work_kind    (work_kind[0]),
    .work_data    (work_data[0]),
    .poly_valid   (poly_valid[0]),
    .poly_ready   (poly_ready[0]),
    .poly_data    (poly_data[0]),
    .fetch_valid  (pipe_fetch_valid[0]),
    .fetch_ready  (pipe_fetch_ready[0]),
    .fetch_data   (pipe_fetch_data[0]),
    .fill_valid   (fill_valid[0]),
    .fill_data    (fill_data[0]),
    .fill_slot    (fill_slot[0]),
    .fill_beat    (fill_beat[0]),
    .drain_valid  (pipe_drain_valid[0]),
    .drain_ready  (pipe_drain_ready[0]),
    .drain_data   (pipe_drain_data[0]),
    .drain_last   (pipe_drain_last[0]),
    .drain_tile   (pipe_drain_tile[0]),
    .bist_en      (pipe_bist_en[0]),
    .bist_men     (pipe_bist_men[0]),
    .bist_wen     (pipe_bist_wen[0]),
    .bist_ren     (pipe_bist_ren[0]),
    .bist_addr    (pipe_bist_addr[0]),
    .bist_data    (pipe_bist_data[0]),
    .bist_port_b  (pipe_bist_port_b[0]),
    .bist_compare (pipe_bist_compare[0]),
    .bist_clear   (pipe_bist_clear[0]),
    .bist_fail    (pipe_bist_fail[0]),
    .bist_done    (pipe_bist_done[0]),
    .pipe_idle    (pipe_idle[0]),
    .demand_count (pipe_demand_count[0]),
    .fill_count   (pipe_fill_count[0])
  );

  vsc_pipe u_pipe1 (
    .clk          (pipe_clk[1]),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1 * PIPE_CHAINS +: PIPE_CHAINS]),
    .scan_out     (scan_out[1 * PIPE_CHAINS +: PIPE_CHAINS]),
    .work_valid   (work_valid[1]),
    .work_ready   (work_ready[1]),
    .work_kind    (work_kind[1]),
    .work_data    (work_data[1]),
    .poly_valid   (poly_valid[1]),
    .poly_ready   (poly_ready[1]),
    .poly_data    (poly_data[1]),
    .fetch_valid  (pipe_fetch_valid[1]),
    .fetch_ready  (pipe_fetch_ready[1]),
    .fetch_data   (pipe_fetch_data[1]),
    .fill_valid   (fill_valid[1]),
    .fill_data    (fill_data[1]),
    .fill_slot    (fill_slot[1]),
    .fill_beat    (fill_beat[1]),
    .drain_valid  (pipe_drain_valid[1]),
    .drain_ready  (pipe_drain_ready[1]),
    .drain_data   (pipe_drain_data[1]),
    .drain_last   (pipe_drain_last[1]),
    .drain_tile   (pipe_drain_tile[1]),
    .bist_en      (pipe_bist_en[1]),
    .bist_men     (pipe_bist_men[1]),
    .bist_wen     (pipe_bist_wen[1]),
    .bist_ren     (pipe_bist_ren[1]),
    .bist_addr    (pipe_bist_addr[1]),
    .bist_data    (pipe_bist_data[1]),
    .bist_port_b  (pipe_bist_port_b[1]),
    .bist_compare (pipe_bist_compare[1]),
    .bist_clear   (pipe_bist_clear[1]),
    .bist_fail    (pipe_bist_fail[1]),
    .bist_done    (pipe_bist_done[1]),
    .pipe_idle    (pipe_idle[1]),
    .demand_count (pipe_demand_count[1]),
    .fill_count   (pipe_fill_count[1])
  );

  vsc_pipe u_pipe2 (
    .clk          (pipe_clk[2]),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2 * PIPE_CHAINS +: PIPE_CHAINS]),
    .scan_out     (scan_out[2 * PIPE_CHAINS +: PIPE_CHAINS]),
    .work_valid   (work_valid[2]),
    .work_ready   (work_ready[2]),
    .work_kind    (work_kind[2]),
    .work_data    (work_data[2]),
    .poly_valid   (poly_valid[2]),
    .poly_ready   (poly_ready[2]),
    .poly_data    (poly_data[2]),
    .fetch_valid  (pipe_fetch_valid[2]),
    .fetch_ready  (pipe_fetch_ready[2]),
    .fetch_data   (pipe_fetch_data[2]),
    .fill_valid   (fill_valid[2]),
    .fill_data    (fill_data[2]),
    .fill_slot    (fill_slot[2]),
    .fill_beat    (fill_beat[2]),
    .drain_valid  (pipe_drain_valid[2]),
    .drain_ready  (pipe_drain_ready[2]),
    .drain_data   (pipe_drain_data[2]),
    .drain_last   (pipe_drain_last[2]),
    .drain_tile   (pipe_drain_tile[2]),
    .bist_en      (pipe_bist_en[2]),
    .bist_men     (pipe_bist_men[2]),
    .bist_wen     (pipe_bist_wen[2]),
    .bist_ren     (pipe_bist_ren[2]),
    .bist_addr    (pipe_bist_addr[2]),
    .bist_data    (pipe_bist_data[2]),
    .bist_port_b  (pipe_bist_port_b[2]),
    .bist_compare (pipe_bist_compare[2]),
    .bist_clear   (pipe_bist_clear[2]),
    .bist_fail    (pipe_bist_fail[2]),
    .bist_done    (pipe_bist_done[2]),
    .pipe_idle    (pipe_idle[2]),
    .demand_count (pipe_demand_count[2]),
    .fill_count   (pipe_fill_count[2])
  );

  vsc_pipe u_pipe3 (
    .clk          (pipe_clk[3]),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3 * PIPE_CHAINS +: PIPE_CHAINS]),
    .scan_out     (scan_out[3 * PIPE_CHAINS +: PIPE_CHAINS]),
    .work_valid   (work_valid[3]),
    .work_ready   (work_ready[3]),
    .work_kind    (work_kind[3]),
    .work_data    (work_data[3]),
    .poly_valid   (poly_valid[3]),
    .poly_ready   (poly_ready[3]),
    .poly_data    (poly_data[3]),
    .fetch_valid  (pipe_fetch_valid[3]),
    .fetch_ready  (pipe_fetch_ready[3]),
    .fetch_data   (pipe_fetch_data[3]),
    .fill_valid   (fill_valid[3]),
    .fill_data    (fill_data[3]),
    .fill_slot    (fill_slot[3]),
    .fill_beat    (fill_beat[3]),
    .drain_valid  (pipe_drain_valid[3]),
    .drain_ready  (pipe_drain_ready[3]),
    .drain_data   (pipe_drain_data[3]),
    .drain_last   (pipe_drain_last[3]),
    .drain_tile   (pipe_drain_tile[3]),
    .bist_en      (pipe_bist_en[3]),
    .bist_men     (pipe_bist_men[3]),
    .bist_wen     (pipe_bist_wen[3]),
    .bist_ren     (pipe_bist_ren[3]),
    .bist_addr    (pipe_bist_addr[3]),
    .bist_data    (pipe_bist_data[3]),
    .bist_port_b  (pipe_bist_port_b[3]),
    .bist_compare (pipe_bist_compare[3]),
    .bist_clear   (pipe_bist_clear[3]),
    .bist_fail    (pipe_bist_fail[3]),
    .bist_done    (pipe_bist_done[3]),
    .pipe_idle    (pipe_idle[3]),
    .demand_count (pipe_demand_count[3]),
    .fill_count   (pipe_fill_count[3])
  );

  // ==========================================================================
  // Clock enables and idle state
  // ==========================================================================

  assign pipe_work_held = queue_busy | walk_busy | setup_busy | work_valid | poly_valid;

  assign pipe_transfer = work_valid
                       | poly_valid
                       | fill_valid
                       | pipe_fetch_valid
                       | pipe_drain_valid;

  assign command_pending = command_valid || !cmd_empty;
  assign view_busy       = !view_ready;
  assign walk_active     = (walk_busy != 4'd0) || walk_prepare_busy;
  assign setup_active    = !setup_idle;
  assign fetch_active    = (pipe_fetch_busy != 4'd0) || (fill_valid != 4'd0) || (pipe_fetch_valid != 4'd0);
  assign drain_active    = !drain_idle || (tile_done != 4'd0) || (pipe_drain_valid != 4'd0);

  // transfers that a closed gate would lose or repeat, for the assertions
  assign walk_transfer  = ((queue_valid & queue_ready) != 4'd0)
                       || ((job_valid & job_ready) != 4'd0)
                       || ((walk_work_valid & walk_work_ready) != 4'd0)
                       || view_update
                       || volume_update
                       || !view_ready;
  assign setup_transfer = view_update
                       || ((job_valid & job_ready) != 4'd0)
                       || ((setup_poly_valid & setup_poly_ready) != 4'd0);
  assign fetch_transfer = volume_update
                       || (pipe_fetch_valid != 4'd0)
                       || (fill_valid != 4'd0)
                       || (m_axi_arvalid && m_axi_arready)
                       || (m_axi_rvalid && m_axi_rready);
  assign drain_transfer = (pipe_drain_valid != 4'd0)
                       || (tile_tvalid && tile_tready)
                       || (tile_done != 4'd0);

  for (genvar p = 0; p < 4; p++) begin : g_transfer
    assign pipe_input[p] = work_valid[p] || poly_valid[p] || fill_valid[p]
                        || pipe_bist_men[p] || pipe_bist_clear[p] || pipe_bist_done[p];

    // a register of the link whose next value differs from its own
    assign link_transfer[p] = (walk_work_valid[p] && walk_work_ready[p])
                           || (setup_poly_valid[p] && setup_poly_ready[p])
                           || work_valid[p]
                           || poly_valid[p]
                           || (pipe_idle[p] != pipe_idle_registered[p])
                           || (pipe_bist_fail[p] != bist_fail[4 * p +: 4])
                           || (pipe_demand_count[p] != demand_count[p])
                           || (pipe_fill_count[p] != fill_count[p])
                           || bist_change[p];
  end

  assign pipes_quiet = (pipe_idle_registered == 4'hF)
                    && (pipe_work_held == 4'd0)
                    && fetch_idle;

  assign system_idle = pipes_quiet
                    && !command_valid
                    && cmd_empty
                    && walk_idle
                    && setup_idle
                    && drain_idle;

  assign scan_out[SCAN_CHAINS-1:PIPE_COUNT * PIPE_CHAINS] = '0;

endmodule
