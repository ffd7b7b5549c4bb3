// ============================================================================
// vsc_reset_crossing_tb.sv : resets at the APB and TAP crossings
// ============================================================================

`timescale 1ns/1ps

module vsc_reset_crossing_tb;

  localparam real CLK_PERIOD  = 8.51;
  localparam real PCLK_PERIOD = 20.0;
  localparam real TCK_PERIOD  = 50.0;
  localparam real SETUP_NS    = 0.3;

  // rst_n is held 40 ns, above its minimum of 34.04 ns
  localparam real CORE_RESET_NS  = 40.0;
  localparam real POWER_RESET_NS = 200.0;

  // presetn and trst_n at their minimum lengths, 5 pclk and 4 tck
  localparam real APB_RESET_NS = 100.0;
  localparam real TAP_RESET_NS = 200.0;

  localparam int APB_READY_CYCLES    = 16;
  localparam int APB_HANG_CYCLES     = 200;
  localparam int ANSWER_ACCESSES     = 12;
  localparam int STATUS_DELAY_CLOCKS = 300;
  localparam int START_WAIT_CLOCKS   = 400;

  localparam logic [11:0] REG_ID     = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;

  localparam logic [31:0] DEVICE_ID = 32'h5653_4301;

  // STATUS after a core reset with no BIST request: out of reset and idle
  localparam logic [31:0] STATUS_AFTER_RESET = 32'h0000_0005;

  // MBIST_STATUS after a TAP start cut by a core reset: code 4 alone
  localparam logic [23:0] TAP_ABORTED = 24'h20_0000;

  localparam logic [3:0] IR_MBIST_START  = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  // ==========================================================================
  // Sweep
  // ==========================================================================
  // rst_n falls at each offset from each of the receiving edges that follow
  // the rise of the request, so its effect lands inside and outside the
  // setup window of the bridge and of the TAP.
  localparam int OFFSETS = 18;

  real offset_ns [OFFSETS] = '{-2.0, -1.0, -0.5, -0.35, -0.29, -0.25, -0.2, -0.15, -0.1, -0.05,
                               -0.01, 0.01, 0.05, 0.1, 0.2, 0.5, 1.0, 2.0};
  localparam int  APB_EDGES = 6;
  localparam int  TAP_EDGES = 14;

  // ==========================================================================
  // Clocks with their setup windows
  // ==========================================================================
  logic clk         = 1'b0;
  logic clk_window  = 1'b0;
  logic pclk        = 1'b0;
  logic pclk_window = 1'b0;
  logic tck         = 1'b0;
  logic tck_window  = 1'b0;
  real  pclk_rise   = 0.0;
  real  tck_rise    = 0.0;

  initial begin
    #1.7;
    forever begin
      clk_window = 1'b1;
      #(SETUP_NS);
      clk        = 1'b1;
      clk_window = 1'b0;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
      #(CLK_PERIOD / 2.0 - SETUP_NS);
    end
  end

  initial begin
    #3.1;
    forever begin
      pclk_window = 1'b1;
      #(SETUP_NS);
      pclk        = 1'b1;
      pclk_window = 1'b0;
      pclk_rise   = $realtime;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0 - SETUP_NS);
    end
  end

  initial begin
    #7.3;
    forever begin
      tck_window = 1'b1;
      #(SETUP_NS);
      tck        = 1'b1;
      tck_window = 1'b0;
      tck_rise   = $realtime;
      #(TCK_PERIOD / 2.0);
      tck = 1'b0;
      #(TCK_PERIOD / 2.0 - SETUP_NS);
    end
  end

  // ==========================================================================
  // Units, wired as in vsc_top
  // ==========================================================================
  logic        rst_n       = 1'b1;
  logic        presetn     = 1'b1;
  logic        trst_n      = 1'b1;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic        jtag_tms    = 1'b1;
  logic        jtag_tdi    = 1'b0;
  logic        system_idle = 1'b1;

  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        jtag_tdo;

  logic        core_rst_n;
  logic        apb_rst_n;
  logic        tap_rst_n;
  logic        core_active_pclk;
  logic        core_active_tck;
  logic        bist_running;

  vsc_clkrst u_clkrst (
    .clk                  (clk),
    .rst_n                (rst_n),
    .pclk                 (pclk),
    .presetn              (presetn),
    .tck                  (tck),
    .trst_n               (trst_n),
    .test_mode            (1'b0),
    .scan_en              (1'b0),
    .core_rst_n           (core_rst_n),
    .apb_rst_n            (apb_rst_n),
    .tap_rst_n            (tap_rst_n),
    .core_active_pclk     (core_active_pclk),
    .core_active_tck      (core_active_tck),
    .pipe_work_held       (4'd0),
    .pipe_fetch_busy      (4'd0),
    .pipe_idle_registered (4'hF),
    .pipe_transfer        (4'd0),
    .bist_running         (bist_running),
    .command_pending      (1'b0),
    .view_busy            (1'b0),
    .walk_active          (1'b0),
    .setup_active         (1'b0),
    .fetch_active         (1'b0),
    .drain_active         (1'b0),
    .pipe_input           (4'd0),
    .link_transfer        (4'd0),
    .bist_change          (4'd0),
    .walk_transfer        (1'b0),
    .setup_transfer       (1'b0),
    .fetch_transfer       (1'b0),
    .drain_transfer       (1'b0),
    .pipe_clk             (),
    .pipe_clock_ready     (),
    .link_clk             (),
    .walk_clk             (),
    .setup_clk            (),
    .fetch_clk            (),
    .drain_clk            ()
  );

  // bridge and register file
  logic        apb_request;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic        apb_request_write;
  logic        apb_acknowledge;
  logic [31:0] apb_response_data;

  logic        core_active_pclk_seen;
  logic        apb_request_seen;
  logic [44:0] apb_request_held_seen;
  logic        apb_acknowledge_seen;
  logic [31:0] apb_response_data_seen;

  vsc_apb u_apb (
    .pclk            (pclk),
    .apb_rst_n       (apb_rst_n),
    .core_active     (core_active_pclk_seen),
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
    .acknowledge     (apb_acknowledge_seen),
    .response_data   (apb_response_data_seen)
  );

  // The gate view packs the count arrays into one vector.
`ifdef GATE_VIEW
  logic [63:0] zero_counts = '0;
`else
  logic [15:0] zero_counts [4];

  initial
    foreach (zero_counts[i])
      zero_counts[i] = '0;
`endif

  logic        apb_bist_start;
  logic        bist_done_status;
  logic        bist_passed;
  logic [2:0]  bist_code;
  logic        bist_hold;

  vsc_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .request         (apb_request_seen),
    .request_address (apb_request_held_seen[44:33]),
    .request_data    (apb_request_held_seen[32:1]),
    .request_write   (apb_request_held_seen[0]),
    .acknowledge     (apb_acknowledge),
    .response_data   (apb_response_data),
    .bist_running    (bist_running),
    .bist_done       (bist_done_status),
    .bist_passed     (bist_passed),
    .bist_code       (bist_code),
    .bist_fail       (16'd0),
    .system_idle     (system_idle),
    .frame_count     (16'd0),
    .reserved_count  (16'd0),
    .axi_error_count (16'd0),
    .demand_count    (zero_counts),
    .fill_count      (zero_counts),
    .bist_start      (apb_bist_start),
    .brick_only      ()
  );

  // TAP and BIST controller
  logic        tap_start_request;
  logic        tap_start_acknowledge;
  logic        tap_status_request;
  logic        tap_status_acknowledge;
  logic [22:0] tap_status_data;

  logic        core_active_tck_seen;
  logic        tap_start_request_seen;
  logic        tap_start_acknowledge_seen;
  logic        tap_status_request_seen;
  logic        tap_status_acknowledge_seen;
  logic [22:0] tap_status_data_seen;

  vsc_tap u_tap (
    .tck                (tck),
    .tap_rst_n          (tap_rst_n),
    .core_active        (core_active_tck_seen),
    .jtag_tms           (jtag_tms),
    .jtag_tdi           (jtag_tdi),
    .jtag_tdo           (jtag_tdo),
    .start_request      (tap_start_request),
    .start_acknowledge  (tap_start_acknowledge_seen),
    .status_request     (tap_status_request),
    .status_acknowledge (tap_status_acknowledge_seen),
    .status_data        (tap_status_data_seen)
  );

  vsc_mbist u_mbist (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .apb_start              (apb_bist_start),
    .tap_start_request      (tap_start_request_seen),
    .tap_start_acknowledge  (tap_start_acknowledge),
    .tap_status_request     (tap_status_request_seen),
    .tap_status_acknowledge (tap_status_acknowledge),
    .tap_status_data        (tap_status_data),
    .system_idle            (system_idle),
    .fail                   (16'd0),
    .bist_hold              (bist_hold),
    .bist_running           (bist_running),
    .bist_en                (),
    .bist_men               (),
    .bist_wen               (),
    .bist_ren               (),
    .bist_addr              (),
    .bist_data              (),
    .bist_port_b            (),
    .bist_compare           (),
    .bist_clear             (),
    .bist_done              (),
    .status_done            (bist_done_status),
    .status_passed          (bist_passed),
    .status_code            (bist_code)
  );

  // ==========================================================================
  // Crossings
  // ==========================================================================
  // The core reset state and held data are taken by plain flops, so a late
  // change is X. Requests and acknowledges enter synchronizers.
  vsc_tb_crossing #(.WIDTH(1)) u_core_state_to_apb (
    .window (pclk_window),
    .clk    (pclk),
    .source (core_active_pclk),
    .seen   (core_active_pclk_seen)
  );

  vsc_tb_crossing #(.WIDTH(1)) u_core_state_to_tap (
    .window (tck_window),
    .clk    (tck),
    .source (core_active_tck),
    .seen   (core_active_tck_seen)
  );

  vsc_tb_crossing #(.WIDTH(1), .SYNCHRONIZED(1'b1)) u_apb_request (
    .window (clk_window),
    .clk    (clk),
    .source (apb_request),
    .seen   (apb_request_seen)
  );

  vsc_tb_crossing #(.WIDTH(45)) u_apb_request_held (
    .window (clk_window),
    .clk    (clk),
    .source ({apb_request_address, apb_request_data, apb_request_write}),
    .seen   (apb_request_held_seen)
  );

  vsc_tb_crossing #(.WIDTH(1), .SYNCHRONIZED(1'b1)) u_apb_acknowledge (
    .window (pclk_window),
    .clk    (pclk),
    .source (apb_acknowledge),
    .seen   (apb_acknowledge_seen)
  );

  vsc_tb_crossing #(.WIDTH(32)) u_apb_response (
    .window (pclk_window),
    .clk    (pclk),
    .source (apb_response_data),
    .seen   (apb_response_data_seen)
  );

  vsc_tb_crossing #(.WIDTH(1), .SYNCHRONIZED(1'b1)) u_tap_start_request (
    .window (clk_window),
    .clk    (clk),
    .source (tap_start_request),
    .seen   (tap_start_request_seen)
  );

  vsc_tb_crossing #(.WIDTH(1), .SYNCHRONIZED(1'b1)) u_tap_status_request (
    .window (clk_window),
    .clk    (clk),
    .source (tap_status_request),
    .seen   (tap_status_request_seen)
  );

  vsc_tb_crossing #(.WIDTH(1), .SYNCHRONIZED(1'b1)) u_tap_start_acknowledge (
    .window (tck_window),
    .clk    (tck),
    .source (tap_start_acknowledge),
    .seen   (tap_start_acknowledge_seen)
  );

  vsc_tb_crossing #(.WIDTH(1), .SYNCHRONIZED(1'b1)) u_tap_status_acknowledge (
    .window (tck_window),
    .clk    (tck),
    .source (tap_status_acknowledge),
    .seen   (tap_status_acknowledge_seen)
  );

  vsc_tb_crossing #(.WIDTH(23)) u_tap_status (
    .window (tck_window),
    .clk    (tck),
    .source (tap_status_data),
    .seen   (tap_status_data_seen)
  );

  // ==========================================================================
  // Results
  // ==========================================================================
  // The first failure of each kind in a case is printed, and each kind
  // counts the cases in which it failed.
  typedef enum int {UNKNOWN, HELD_DATA, OUTCOME, STATE_COPY, KINDS} kind_t;

  int    errors = 0;
  int    failed_cases [KINDS];
  bit    case_failed [KINDS];
  string case_name = "power-on";

  function automatic string kind_name(kind_t kind);
    case (kind)
      UNKNOWN:    return "unknown level";
      HELD_DATA:  return "held data";
      STATE_COPY: return "core state copy";
      default:    return "outcome";
    endcase
  endfunction

  function automatic void fail(kind_t kind, string message);
    errors++;
    if (!case_failed[kind]) begin
      case_failed[kind] = 1'b1;
      failed_cases[kind]++;
      $display("CROSSING FAIL %s: %s: %s (%0.3f ns)", case_name, kind_name(kind), message,
               $realtime);
    end
  endfunction

  function automatic void next_case(string name);
    case_name = name;
    foreach (case_failed[k])
      case_failed[k] = 1'b0;
  endfunction

  // ==========================================================================
  // Unknown levels
  // ==========================================================================
  // Each domain is sampled half a cycle after its rising edge, where a late
  // change has either been taken or not.
  bit watching = 1'b0;

  // $isunknown of a concatenation is unreliable in Icarus 13
  function automatic bit unknown(logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  always @(negedge pclk)
    if (watching && unknown({apb_request, apb_pready, apb_pslverr, apb_prdata, u_apb.state}))
      fail(UNKNOWN, $sformatf("pclk: request %b state %b pready %b pslverr %b prdata %h",
                              apb_request, u_apb.state, apb_pready, apb_pslverr, apb_prdata));

  always @(negedge tck)
    if (watching && unknown({tap_start_request, tap_status_request, u_tap.state}))
      fail(UNKNOWN, $sformatf("tck: start_request %b status_request %b state %b",
                              tap_start_request, tap_status_request, u_tap.state));

  always @(posedge tck)
    if (watching && unknown(jtag_tdo))
      fail(UNKNOWN, "jtag_tdo");

  always @(negedge clk)
    if (watching && unknown({apb_acknowledge, apb_bist_start, tap_start_acknowledge,
                             tap_status_acknowledge, bist_running, bist_hold, bist_code,
                             bist_done_status, bist_passed}))
      fail(UNKNOWN, $sformatf("clk: acknowledge %b start %b status %b running %b code %b",
                              apb_acknowledge, tap_start_acknowledge, tap_status_acknowledge,
                              bist_running, bist_code));

  // ==========================================================================
  // Held data
  // ==========================================================================
  vsc_tb_held_data #(.WIDTH(32)) u_response_held (
    .enable         (watching),
    .clk            (pclk),
    .receiver_rst_n (apb_rst_n),
    .qualifier      (apb_acknowledge),
    .data           (apb_response_data)
  );

  vsc_tb_held_data #(.WIDTH(23)) u_status_held (
    .enable         (watching),
    .clk            (tck),
    .receiver_rst_n (tap_rst_n),
    .qualifier      (tap_status_acknowledge),
    .data           (tap_status_data)
  );

  vsc_tb_held_data #(.WIDTH(45)) u_request_held (
    .enable         (watching),
    .clk            (clk),
    .receiver_rst_n (core_rst_n),
    .qualifier      (apb_request),
    .data           ({apb_request_address, apb_request_data, apb_request_write})
  );

  always @(u_response_held.violation)
    fail(HELD_DATA, {"response_data ", u_response_held.message});

  always @(u_status_held.violation)
    fail(HELD_DATA, {"tap_status_data ", u_status_held.message});

  always @(u_request_held.violation)
    fail(HELD_DATA, {"held APB request ", u_request_held.message});

  // ==========================================================================
  // No BIST run after a cut TAP start
  // ==========================================================================
  bit run_forbidden = 1'b0;

  always @(negedge clk)
    if (run_forbidden && (bist_running !== 1'b0 || bist_hold !== 1'b0))
      fail(OUTCOME, $sformatf("BIST start check or run after the core reset: hold %b running %b",
                              bist_hold, bist_running));

  // ==========================================================================
  // APB master
  // ==========================================================================
  // waited counts the access-phase cycles before the one with PREADY high
  task automatic apb_access(input logic [11:0] address, output logic [31:0] data,
                            output bit slverr, output int waited);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited      = 0;
    while (apb_pready !== 1'b1 && waited < APB_HANG_CYCLES) begin
      @(negedge pclk);
      waited++;
    end
    data   = apb_prdata;
    slverr = apb_pslverr;
    if (waited >= APB_READY_CYCLES)
      fail(OUTCOME, $sformatf("read of %h: no PREADY for %0d pclk", address, waited));
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    bit slverr;
    int waited;
    apb_access(address, data, slverr, waited);
    if (slverr || data !== value)
      fail(OUTCOME, $sformatf("read of %h: PSLVERR %b PRDATA %h, expected %h", address, slverr,
                              data, value));
  endtask

  // ==========================================================================
  // JTAG driver
  // ==========================================================================
  task automatic tap_move(input bit tms, input bit tdi = 1'b0);
    @(negedge tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
  endtask

  task automatic tap_reset();
    repeat (5)
      tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // from Run-Test/Idle through Update and back to Run-Test/Idle
  task automatic tap_scan(input bit instruction, input int length, input logic [31:0] data_in,
                          output logic [31:0] data_out);
    data_out = '0;
    tap_move(1'b1);
    if (instruction)
      tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++) begin
      tap_move(i == length - 1, data_in[i]);
      @(posedge tck);
      data_out[i] = jtag_tdo;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_start();
    logic [31:0] unused;
    tap_scan(1'b1, 4, 32'(IR_MBIST_START), unused);
    tap_scan(1'b0, 1, 32'd1, unused);
  endtask

  task automatic tap_status(output logic [23:0] status);
    logic [31:0] captured;
    tap_scan(1'b1, 4, 32'(IR_MBIST_STATUS), captured);
    tap_scan(1'b0, 24, '0, captured);
    status = captured[23:0];
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // The receivers' resets fall first, so that data cleared by rst_n at
  // power-on meets no receiver out of reset. Unknown levels left by the
  // last case are not judged again.
  task automatic power_on();
    watching = 1'b0;
    presetn  = 1'b0;
    trst_n   = 1'b0;
    #1.0;
    rst_n = 1'b0;
    #(POWER_RESET_NS);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    watching = 1'b1;
    tap_reset();
    wait_core_ready();
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    bit slverr;
    int waited;
    for (int tries = 0; tries < ANSWER_ACCESSES; tries++) begin
      apb_access(REG_STATUS, data, slverr, waited);
      if (!slverr)
        return;
    end
    fail(OUTCOME, "core never answered after power-on");
  endtask

  // rst_n falls offset ns from the edge at target and is held CORE_RESET_NS
  task automatic core_reset_at(input real target, input real offset);
    #(target + offset - $realtime);
    rst_n = 1'b0;
    #(CORE_RESET_NS);
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // APB access cut by the core reset
  // ==========================================================================
  int late_core_state = 0;
  int cut_with_error  = 0;
  int cut_completed   = 0;

  task automatic apb_case(input int edge_index, input real offset);
    logic [31:0] data;
    bit   slverr;
    int   waited;
    int   changes;
    int   answered;
    real  request_edge;
    next_case($sformatf("APB, pclk edge %0d after request, offset %0.2f ns", edge_index, offset));
    power_on();
    apb_expect(REG_ID, DEVICE_ID);

    changes = u_core_state_to_apb.late_changes;
    fork
      apb_access(REG_ID, data, slverr, waited);
      begin
        wait (apb_request === 1'b1);
        request_edge = pclk_rise;
        core_reset_at(request_edge + edge_index * PCLK_PERIOD, offset);
      end
    join
    if (u_core_state_to_apb.late_changes != changes)
      late_core_state++;
    if (slverr)
      cut_with_error++;
    else if (data === DEVICE_ID)
      cut_completed++;
    else
      fail(OUTCOME, $sformatf("cut read of ID completed OKAY with PRDATA %h", data));

    // ID and STATUS in turn until both read correctly
    answered = 0;
    for (int i = 0; i < ANSWER_ACCESSES && answered < 2; i++) begin
      logic [11:0] address;
      address = (answered == 1) ? REG_STATUS : REG_ID;
      apb_access(address, data, slverr, waited);
      if (slverr) begin
        if (answered > 0)
          fail(OUTCOME, $sformatf("read of %h: PSLVERR after the core answered", address));
        else if (waited == 0 && data !== '0)
          fail(OUTCOME, $sformatf("read of %h refused at once with PRDATA %h", address, data));
      end else if (address == REG_ID && data !== DEVICE_ID) begin
        fail(OUTCOME, $sformatf("ID reads %h", data));
      end else if (address == REG_STATUS && data !== STATUS_AFTER_RESET) begin
        fail(OUTCOME, $sformatf("STATUS reads %h, expected %h", data, STATUS_AFTER_RESET));
      end else begin
        answered++;
      end
    end
    if (answered < 2)
      fail(OUTCOME, $sformatf("ID and STATUS not read correctly in %0d accesses after the reset",
                              ANSWER_ACCESSES));
  endtask

  // ==========================================================================
  // TAP start cut by the core reset
  // ==========================================================================
  int late_tap_state = 0;

  task automatic tap_case(input int edge_index, input real offset);
    logic [23:0] status;
    logic [31:0] data;
    bit   slverr;
    int   waited;
    int   changes;
    real  request_edge;
    next_case($sformatf("TAP, tck edge %0d after request, offset %0.2f ns", edge_index, offset));
    power_on();

    changes = u_core_state_to_tap.late_changes;
    fork
      tap_start();
      begin
        wait (tap_start_request === 1'b1);
        request_edge = tck_rise;
        core_reset_at(request_edge + edge_index * TCK_PERIOD, offset);
        run_forbidden = 1'b1;
      end
    join
    if (u_core_state_to_tap.late_changes != changes)
      late_tap_state++;

    repeat (STATUS_DELAY_CLOCKS)
      @(negedge clk);
    tap_status(status);
    if (status !== TAP_ABORTED)
      fail(OUTCOME, $sformatf("MBIST_STATUS %h, expected %h", status, TAP_ABORTED));
    apb_access(REG_STATUS, data, slverr, waited);
    if (slverr || data[1] !== 1'b0)
      fail(OUTCOME, $sformatf("STATUS after the cut start: PSLVERR %b PRDATA %h", slverr, data));
    run_forbidden = 1'b0;

    // a new start is taken
    tap_start();
    waited = 0;
    while (bist_running !== 1'b1 && waited < START_WAIT_CLOCKS) begin
      @(negedge clk);
      waited++;
    end
    if (bist_running !== 1'b1)
      fail(OUTCOME, "a TAP start after the core reset started no run");
  endtask

  // ==========================================================================
  // presetn and trst_n with the core out of reset
  // ==========================================================================
  // Each reset is released at these delays after a rising edge of its clock.
  localparam int APB_RESET_PHASES = 6;
  localparam int TAP_RESET_PHASES = 4;

  real apb_reset_phase_ns [APB_RESET_PHASES] = '{0.5, 4.0, 9.0, 11.0, 16.0, 19.5};
  real tap_reset_phase_ns [TAP_RESET_PHASES] = '{1.0, 20.0, 30.0, 49.0};

  bit watch_apb_copy = 1'b0;
  bit watch_tap_copy = 1'b0;

  always @(core_active_pclk or watch_apb_copy)
    if (watch_apb_copy && core_active_pclk !== 1'b1)
      fail(STATE_COPY, $sformatf("core_active_pclk %b over presetn", core_active_pclk));

  always @(core_active_tck or watch_tap_copy)
    if (watch_tap_copy && core_active_tck !== 1'b1)
      fail(STATE_COPY, $sformatf("core_active_tck %b over trst_n", core_active_tck));

  // A read of ID is set up as presetn rises, so its setup phase is the
  // first pclk cycle after the release.
  task automatic apb_reset_case(input real phase);
    logic [31:0] data;
    bit   slverr;
    int   waited;
    next_case($sformatf("presetn with the core running, released %0.1f ns after pclk", phase));
    power_on();
    repeat (8)
      @(negedge pclk);

    @(posedge pclk);
    #(phase);
    watch_apb_copy = 1'b1;
    presetn = 1'b0;
    #(APB_RESET_NS);
    presetn     = 1'b1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = REG_ID;
    @(posedge pclk);
    @(negedge pclk);
    apb_penable = 1'b1;
    waited      = 0;
    while (apb_pready !== 1'b1 && waited < APB_HANG_CYCLES) begin
      @(negedge pclk);
      waited++;
    end
    data   = apb_prdata;
    slverr = apb_pslverr;
    @(negedge pclk);
    apb_psel       = 1'b0;
    apb_penable    = 1'b0;
    watch_apb_copy = 1'b0;

    if (waited >= APB_READY_CYCLES || slverr !== 1'b0 || data !== DEVICE_ID)
      fail(OUTCOME, $sformatf("first read of ID: PSLVERR %b PRDATA %h, PREADY after %0d pclk",
                              slverr, data, waited + 1));
  endtask

  task automatic tap_reset_case(input real phase);
    next_case($sformatf("trst_n with the core running, released %0.1f ns after tck", phase));
    power_on();
    repeat (4)
      @(negedge tck);

    @(posedge tck);
    #(phase);
    watch_tap_copy = 1'b1;
    trst_n = 1'b0;
    #(TAP_RESET_NS);
    trst_n = 1'b1;
    repeat (8)
      @(negedge tck);
    watch_tap_copy = 1'b0;
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    #(20.0e6);
    $display("CROSSING FAIL watchdog");
    $finish;
  end

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    int seed;
    int cases;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    cases = 0;
    for (int edge_index = 1; edge_index <= APB_EDGES; edge_index++)
      for (int i = 0; i < OFFSETS; i++) begin
        apb_case(edge_index, offset_ns[i]);
        cases++;
      end
    $display("APB: %0d cases, %0d with the core state changing inside a pclk setup window, %0d %s",
             cases, late_core_state, cut_with_error,
             $sformatf("cut with PSLVERR, %0d completed", cut_completed));

    cases = 0;
    for (int edge_index = 1; edge_index <= TAP_EDGES; edge_index++)
      for (int i = 0; i < OFFSETS; i++) begin
        tap_case(edge_index, offset_ns[i]);
        cases++;
      end
    $display("TAP: %0d cases, %0d with the core state changing inside a tck setup window",
             cases, late_tap_state);

    foreach (apb_reset_phase_ns[i])
      apb_reset_case(apb_reset_phase_ns[i]);
    $display("APB: %0d presetn pulses with the core running, each with a read in the first cycle",
             APB_RESET_PHASES);

    foreach (tap_reset_phase_ns[i])
      tap_reset_case(tap_reset_phase_ns[i]);
    $display("TAP: %0d trst_n pulses with the core running", TAP_RESET_PHASES);

    next_case("end");
    foreach (failed_cases[k])
      $display("%s: failed in %0d cases", kind_name(kind_t'(k)), failed_cases[k]);
    if (errors == 0)
      $display("CROSSING PASS");
    else
      $display("CROSSING FAIL %0d errors", errors);
    $finish;
  end

endmodule
