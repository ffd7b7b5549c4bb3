// ============================================================================
// vsc_tb.sv : self-checking top-level testbench of vsc_top
// ============================================================================

`timescale 1ns/1ps

module vsc_tb;

  import vsc_tb_sram_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int COMMAND_LINES = 16384;
  localparam int EXPECT_LINES  = 131072;
  localparam int MEMORY_LINES  = 65536;
  localparam int TILE_LIMIT    = 1024;
  localparam int BEATS         = 128;
  localparam int MAX_BURSTS    = 3;

  // minimum reset lengths in cycles of each reset's own clock
  localparam int CORE_RESET_CYCLES = 4;
  localparam int APB_RESET_CYCLES  = 5;
  localparam int TAP_RESET_CYCLES  = 4;
  localparam int APB_READY_CYCLES  = 16;

  // A TAP start is cut by a core reset at each delay from the falling tck
  // edge after Update-DR until well past the start check and the status
  // round trip that shows the run. MBIST_STATUS is read this many clocks
  // after the reset ends.
  localparam int TAP_CUT_FIRST_NS      = 0;
  localparam int TAP_CUT_LAST_NS       = 720;
  localparam int TAP_CUT_STEP_NS       = 8;
  localparam int STATUS_DELAY_CYCLES   = 300;
  localparam int LEFT_OVER_RUN_CYCLES  = 2000;

  // pclk cycles the core spends idle out of reset before presetn rises
  localparam int APB_LATE_RELEASE_CYCLES = 200;

  // March C- is 10 operations an address, 512 addresses, run on port A and then port B
  localparam int BIST_MIN_CYCLES   = 2 * 10 * 512;
  localparam int BIST_MAX_CYCLES   = 40000;

  // prefetch timing moves a pipe's fill count a little off the model's,
  // except where every brick of the volume fits in the 16 cache slots
  localparam int FILL_SLACK         = 2;
  localparam int FILL_SLACK_PERCENT = 10;
  localparam int CACHE_SLOTS        = 16;

  // benchmark measured at 11,628 clocks and 268 bursts, plus 5%
  localparam int WORKLOAD_CLOCK_LIMIT = 12209;
  localparam int WORKLOAD_BURST_LIMIT = 281;

  // The root gates close a few clocks after the last transfer, so a quiet
  // pipe is given this long before its clock is watched
  localparam int GATE_SETTLE_CYCLES   = 100;
  localparam int GATE_WATCH_CYCLES    = 200;
  localparam int GATE_QUIET_CYCLES    = 16;
  localparam int GATE_IDLE_CYCLES     = 64;
  localparam int WORKLOAD_IDLE_CYCLES = 2100;

  // Every request of a frame reaches u_fetch well within this many cycles of
  // its last TILE command, while the read address channel is stopped
  localparam int MERGE_WINDOW_CYCLES = 1000;
  localparam int WAKE_SWEEP_CYCLES   = 10;

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_STATUS       = 12'h004;
  localparam logic [11:0] REG_BIST_CONTROL = 12'h008;
  localparam logic [11:0] REG_BIST_FAIL    = 12'h00C;
  localparam logic [11:0] REG_FRAME_COUNT  = 12'h010;
  localparam logic [11:0] REG_ERROR_COUNT  = 12'h014;
  localparam logic [11:0] REG_CONTROL      = 12'h018;
  localparam logic [11:0] REG_DEMAND_COUNT = 12'h020;
  localparam logic [11:0] REG_FILL_COUNT   = 12'h030;

  localparam logic [31:0] DEVICE_ID   = 32'h5653_4301;
  localparam logic [31:0] JTAG_IDCODE = 32'h1056_4301;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_START  = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;

  localparam logic [2:0] CODE_NONE        = 3'd0;
  localparam logic [2:0] CODE_FINISHED    = 3'd1;
  localparam logic [2:0] CODE_NOT_IDLE    = 3'd2;
  localparam logic [2:0] CODE_IN_PROGRESS = 3'd3;
  localparam logic [2:0] CODE_ABORTED     = 3'd4;

  localparam logic [63:0] END_MARK = 64'hFFFF_FFFF_FFFF_FFFF;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  real  period_ns = 8.51;
  logic clk       = 1'b0;
  logic pclk      = 1'b0;
  logic tck       = 1'b0;
  // The resets start released so that power_on gives every asynchronous
  // reset a falling edge. From a random start state the core synchronizer
  // otherwise held its random output until the first clock edge, and the
  // walker's assertions fired on random state at that edge.
  logic rst_n     = 1'b1;
  logic presetn   = 1'b1;
  logic trst_n    = 1'b1;

  // The three clocks start at unrelated offsets to avoid coincident edges.
  // The clk process notes each falling edge before any process it wakes runs.
  real clk_fall_time = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (!clk)
        clk_fall_time = $realtime;
    end
  end

  initial begin
    #3.1;
    forever #10.0 pclk = ~pclk;
  end

  // tck_stopped holds tck low from its next falling edge, as a chip may stop
  // the JTAG clock between scans
  bit tck_stopped = 1'b0;

  initial begin
    #7.3;
    forever begin
      #25.0;
      if (!(tck_stopped && !tck))
        tck = ~tck;
    end
  end

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b0;
  logic [31:0]  m_axi_araddr;
  logic [1:0]   m_axi_arid;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid  = 1'b0;
  logic         m_axi_rready;
  logic [127:0] m_axi_rdata   = '0;
  logic [1:0]   m_axi_rid     = '0;
  logic [1:0]   m_axi_rresp   = '0;
  logic         m_axi_rlast   = 1'b0;
  logic         cmd_valid     = 1'b0;
  logic         cmd_ready;
  logic [63:0]  cmd_data      = '0;
  logic         tile_tvalid;
  logic         tile_tready   = 1'b0;
  logic [63:0]  tile_tdata;
  logic         tile_tlast;
  logic [15:0]  tile_tuser;
  logic         apb_psel      = 1'b0;
  logic         apb_penable   = 1'b0;
  logic         apb_pwrite    = 1'b0;
  logic [11:0]  apb_paddr     = '0;
  logic [31:0]  apb_pwdata    = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         jtag_tms      = 1'b1;
  logic         jtag_tdi      = 1'b0;
  logic         jtag_tdo;
  logic         test_mode     = 1'b0;
  logic         scan_en       = 1'b0;
  logic [vsc_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  logic [vsc_pkg::SCAN_CHAINS-1:0] scan_out;

  vsc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .tile_tvalid   (tile_tvalid),
    .tile_tready   (tile_tready),
    .tile_tdata    (tile_tdata),
    .tile_tlast    (tile_tlast),
    .tile_tuser    (tile_tuser),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .tck           (tck),
    .trst_n        (trst_n),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_tdo      (jtag_tdo),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Results and random numbers
  // ==========================================================================
  int          errors = 0;
  string       test_name = "workload";
  int unsigned random_state = 32'h1234_5678;

  function automatic void fail(string message);
    errors++;
    if (errors <= 60)
      $display("BENCH FAIL %s (cycle %0d, %0.1f ns)", message, cycle, $realtime);
  endfunction

  // $fatal ends the run at once, where $finish would let the caller go on
  function automatic void stop(string message);
    fail(message);
    $display("BENCH FAIL run stopped after %0d errors", errors);
    $fatal(1, "run stopped");
  endfunction

  function automatic void note(string message);
    $display("NOTE %s (cycle %0d)", message, cycle);
  endfunction

  // xorshift32, so that a run repeats on every simulator
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================
  logic [63:0]  commands     [COMMAND_LINES];
  logic [63:0]  expect_lines [EXPECT_LINES];
  logic [127:0] memory       [MEMORY_LINES];
  logic [31:0]  info         [8];
  int           command_count;
  int           expect_count;
  int           volume_bricks;
  int           expect_header [TILE_LIMIT];
  string        case_name;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic void require_file(string path);
    if (!file_exists(path))
      stop($sformatf("cannot open %s", path));
  endfunction

  function automatic void load_memory(int image);
    string path;
    path = $sformatf("tests/cases/%s.mem%0d.hex", case_name, image);
    require_file(path);
    foreach (memory[i])
      memory[i] = '0;
    $readmemh(path, memory);
  endfunction

  // a second image beside the first, from byte address base
  function automatic void add_memory(int image, logic [31:0] base);
    string path;
    path = $sformatf("tests/cases/%s.mem%0d.hex", case_name, image);
    require_file(path);
    $readmemh(path, memory, int'(base >> 4));
  endfunction

  // Expected tiles are found by structure: a header line, then 128 beats. A beat
  // may legally be all ones, so the end mark is only looked for at a header.
  function automatic void load_case(string name);
    string path;
    int    line;
    case_name = name;

    path = $sformatf("tests/cases/%s.cmd.hex", name);
    require_file(path);
    foreach (commands[i])
      commands[i] = '0;
    $readmemh(path, commands);
    command_count = -1;
    for (int i = 0; i < COMMAND_LINES; i++)
      if (commands[i] == END_MARK) begin
        command_count = i;
        break;
      end
    if (command_count < 0)
      stop($sformatf("%s has no end mark", path));
    for (int i = 0; i < command_count; i++)
      if (commands[i][63:60] == 4'hE && !(commands[i][3:0] inside {4'd1, 4'd2, 4'd3, 4'd4}))
        stop($sformatf("%s line %0d: unknown bench directive %h", path, i, commands[i]));

    // largest volume of the case, in bricks
    volume_bricks = 0;
    for (int i = 0; i < command_count; i++)
      if (commands[i][63:60] == 4'd2) begin
        int bricks;
        bricks = (int'(commands[i][35:32]) + 1) * (int'(commands[i][39:36]) + 1) *
                 (int'(commands[i][43:40]) + 1);
        if (bricks > volume_bricks)
          volume_bricks = bricks;
      end

    path = $sformatf("tests/cases/%s.expect.hex", name);
    require_file(path);
    foreach (expect_lines[i])
      expect_lines[i] = '0;
    $readmemh(path, expect_lines);
    expect_count = 0;
    line = 0;
    forever begin
      if (line >= EXPECT_LINES || expect_count >= TILE_LIMIT)
        stop($sformatf("%s has no end mark", path));
      if (expect_lines[line] == END_MARK)
        break;
      if (expect_lines[line][63:18] != '0)
        stop($sformatf("%s line %0d: bad tile header %h", path, line, expect_lines[line]));
      expect_header[expect_count] = line;
      expect_count++;
      line += 1 + BEATS;
    end

    path = $sformatf("tests/cases/%s.info.hex", name);
    require_file(path);
    foreach (info[i])
      info[i] = '0;
    $readmemh(path, info);

    load_memory(0);
    $display("case %s: %0d commands, %0d tiles, %0d samples", name, command_count,
             expect_count, info[0]);
  endfunction

  // ==========================================================================
  // Agent settings, chosen by each test
  // ==========================================================================
  bit axi_scrambled       = 1'b0;
  int axi_latency         = 40;
  int axi_error_percent   = 0;
  int sink_ready_percent  = 100;
  bit sink_hold           = 1'b0;
  int command_gap_max     = 0;

  // With a nonzero base, the second VOLUME of a case points at its image
  // placed there, and the waits and the memory swap before it are skipped.
  logic [31:0] second_volume_base = '0;

  // Read slave controls of the fill tests. A held burst is returned only once
  // released, and a pause stops every read beat after the named beat of the
  // burst at the named address until the test clears it.
  int          address_stop_until = 0;
  int          tile_stop_cycles   = 0;
  bit          axi_hold_new       = 1'b0;
  bit          axi_interleave     = 1'b0;
  int          axi_stall_percent  = 0;
  bit          axi_pause_armed    = 1'b0;
  logic [31:0] axi_pause_address;
  int          axi_pause_beat;
  bit          axi_paused         = 1'b0;

  // ==========================================================================
  // Transfers seen while the core is in reset
  // ==========================================================================
  // Every agent drives at the falling clock edge and samples 0.1 ns later, so
  // what it samples is what the next rising edge takes.
  // The first cycles after time 0 are skipped, because a gate-level start
  // holds random flop states until the first clock edge applies the reset.
  always @(negedge clk) begin
    #0.1;
    if (!rst_n && cycle > 2) begin
      if (cmd_valid && cmd_ready)
        fail("command accepted while rst_n is low");
      if (tile_tvalid && tile_tready)
        fail("tile beat transferred while rst_n is low");
      if (m_axi_arvalid && m_axi_arready)
        fail("read address transferred while rst_n is low");
    end
  end

  // The synchronized core reset rises on the second clk edge after rst_n
  // and m_axi_rready on the third. In test_mode the synchronizer is bypassed.
  int release_edge    = 0;
  bit release_in_test = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      release_edge    = 0;
      release_in_test = test_mode;
    end else if (release_edge < 8) begin
      release_edge++;
    end
  end

  always @(negedge clk) begin
    #0.1;
    if (rst_n && !release_in_test && cycle > 2 && release_edge inside {[1:3]} &&
        m_axi_rready != (release_edge == 3))
      fail($sformatf("m_axi_rready %0b after clk edge %0d of the core reset's release", m_axi_rready,
                     release_edge));
  end

  // ==========================================================================
  // AXI4 read slave
  // ==========================================================================
  typedef struct {
    logic [31:0] addr;
    int          ready_cycle;
    int          beat;
    bit          error_beat_used;
    bit          held;
  } burst_t;

  burst_t burst_queue [4][$];
  int     burst_order [$];
  int     bursts_accepted = 0;
  int     bursts_by_id [4] = '{default: 0};
  int     beats_sent      = 0;
  int     axi_errors_sent = 0;
  bit     r_holding       = 1'b0;
  int     r_current_id    = 0;
  bit     ar_held         = 1'b0;
  logic [31:0] ar_held_addr;
  logic [1:0]  ar_held_id;
  int     rst_high_cycles = 0;

  // reads of each address, and beats that switched to another ID mid-burst
  int     reads_of [logic [31:0]];
  int     interleaved_beats = 0;
  int     last_read_id      = -1;
  bit     last_read_open    = 1'b0;

  function automatic void axi_clear();
    foreach (burst_queue[id])
      burst_queue[id].delete();
    burst_order.delete();
    r_holding = 1'b0;
    ar_held   = 1'b0;
  endfunction

  // The memory repeats every 1 MiB, so that a volume at a high base reads the
  // image that its case places at the base modulo 1 MiB
  function automatic logic [127:0] memory_word(logic [31:0] addr);
    return memory[addr[19:4]];
  endfunction

  function automatic bit burst_ready(int id);
    return burst_queue[id].size() > 0 && !burst_queue[id][0].held &&
           cycle + 1 >= burst_queue[id][0].ready_cycle;
  endfunction

  // choose the next read beat, or none
  function automatic int axi_choose();
    int candidates [$];
    if (axi_paused)
      return -1;

    // in order, skipping an ID whose head burst is held
    if (!axi_scrambled && !axi_interleave) begin
      bit seen [4];
      foreach (burst_order[i]) begin
        if (!seen[burst_order[i]] && burst_ready(burst_order[i]))
          return burst_order[i];
        seen[burst_order[i]] = 1'b1;
      end
      return -1;
    end

    if (chance(axi_interleave ? axi_stall_percent : 25))
      return -1;
    for (int id = 0; id < 4; id++)
      if (burst_ready(id))
        candidates.push_back(id);
    if (candidates.size() == 0)
      return -1;

    // interleave: another ID than the last beat's whenever one is ready
    if (axi_interleave && candidates.size() > 1)
      foreach (candidates[i])
        if (candidates[i] == last_read_id) begin
          candidates.delete(i);
          break;
        end
    return candidates[next_random() % candidates.size()];
  endfunction

  task automatic axi_release_held();
    foreach (burst_queue[id])
      foreach (burst_queue[id][n])
        if (burst_queue[id][n].held) begin
          burst_queue[id][n].held        = 1'b0;
          burst_queue[id][n].ready_cycle = cycle + 1 + axi_latency;
        end
  endtask

  function automatic int held_bursts();
    int count;
    count = 0;
    foreach (burst_queue[id])
      foreach (burst_queue[id][n])
        if (burst_queue[id][n].held)
          count++;
    return count;
  endfunction

  always @(negedge clk) begin
    int id;

    // drive
    if (!rst_n) begin
      axi_clear();
      m_axi_rvalid  = 1'b0;
      m_axi_arready = 1'b1;
      rst_high_cycles = 0;
    end else begin
      rst_high_cycles++;
      m_axi_arready = (axi_scrambled || axi_interleave) ? chance(60) : 1'b1;
      if (cycle < address_stop_until)
        m_axi_arready = 1'b0;
      if (!r_holding) begin
        id = axi_choose();
        if (id < 0) begin
          m_axi_rvalid = 1'b0;
        end else begin
          burst_t burst;
          burst = burst_queue[id][0];
          r_current_id  = id;
          m_axi_rvalid  = 1'b1;
          m_axi_rid     = 2'(id);
          m_axi_rdata   = memory_word(burst.addr + 32'(16 * burst.beat));
          m_axi_rlast   = burst.beat == 31;
          m_axi_rresp   = 2'b00;
          if (axi_error_percent > 0 && !burst.error_beat_used && chance(axi_error_percent)) begin
            // at most one error beat a burst, so a count by beat equals a count by burst
            m_axi_rresp = 2'b10;
            burst_queue[id][0].error_beat_used = 1'b1;
            axi_errors_sent++;
          end
          r_holding = 1'b1;
        end
      end
    end

    // sample
    #0.1;
    if (rst_n) begin
      if (ar_held && !(m_axi_arvalid && m_axi_araddr == ar_held_addr && m_axi_arid == ar_held_id))
        fail("m_axi_arvalid dropped or the address changed before m_axi_arready");
      ar_held = 1'b0;
      if (m_axi_arvalid) begin
        if (m_axi_arlen != 8'd31 || m_axi_arsize != 3'd4 || m_axi_arburst != 2'd1)
          fail($sformatf("read burst len %0d size %0d burst %0d", m_axi_arlen, m_axi_arsize,
                         m_axi_arburst));
        if (m_axi_araddr[8:0] != '0)
          fail($sformatf("read address %h is not brick aligned", m_axi_araddr));
        if (m_axi_arready) begin
          burst_t burst;
          int   outstanding;
          id = int'(m_axi_arid);
          if (burst_queue[id].size() >= 4)
            fail($sformatf("fifth read burst outstanding on ID %0d", id));

          // a burst whose last beat goes in this cycle no longer counts
          outstanding = 0;
          foreach (burst_queue[n])
            outstanding += burst_queue[n].size();
          if (m_axi_rvalid && m_axi_rready && m_axi_rlast)
            outstanding--;
          if (outstanding >= MAX_BURSTS)
            fail($sformatf("read burst issued with %0d outstanding", outstanding));
          burst.addr            = m_axi_araddr;
          burst.ready_cycle     = cycle + 1 + axi_latency +
                                  ((axi_scrambled || axi_interleave) ? pick(0, 40) : 0);
          burst.beat            = 0;
          burst.error_beat_used = 1'b0;
          burst.held            = axi_hold_new;
          burst_queue[id].push_back(burst);
          if (reads_of.exists(m_axi_araddr))
            reads_of[m_axi_araddr]++;
          else
            reads_of[m_axi_araddr] = 1;
          burst_order.push_back(id);
          bursts_accepted++;
          bursts_by_id[id]++;
        end else begin
          ar_held      = 1'b1;
          ar_held_addr = m_axi_araddr;
          ar_held_id   = m_axi_arid;
        end
      end
      if (m_axi_rvalid && rst_high_cycles > 4 && !m_axi_rready)
        fail("m_axi_rready low outside reset");
      if (m_axi_rvalid && m_axi_rready) begin
        id = r_current_id;
        r_holding = 1'b0;
        beats_sent++;
        if (last_read_id >= 0 && id != last_read_id && last_read_open)
          interleaved_beats++;
        if (axi_pause_armed && burst_queue[id][0].addr == axi_pause_address &&
            burst_queue[id][0].beat == axi_pause_beat) begin
          axi_paused      = 1'b1;
          axi_pause_armed = 1'b0;
        end
        burst_queue[id][0].beat++;
        last_read_id   = id;
        last_read_open = burst_queue[id][0].beat != 32;
        if (burst_queue[id][0].beat == 32) begin
          void'(burst_queue[id].pop_front());
          foreach (burst_order[i])
            if (burst_order[i] == id) begin
              burst_order.delete(i);
              break;
            end
        end
      end
    end
  end

  // ==========================================================================
  // Tile sink
  // ==========================================================================
  typedef struct {
    int          line;
    logic [15:0] id;
  } expected_tile_t;

  expected_tile_t pipe_queue [4][$];
  int          tiles_expected   = 0;
  int          tiles_received   = 0;
  int          sink_pipe        = -1;
  int          sink_beat        = 0;
  int          sink_line        = 0;
  logic [15:0] sink_tile;
  int          last_beat_cycle  = 0;
  int          sink_wrong_beats = 0;
  string       sink_first_wrong;
  bit          tile_held        = 1'b0;
  logic [63:0] tile_held_data;
  logic        tile_held_last;
  logic [15:0] tile_held_user;
  int          received_pipes [$];

  function automatic void sink_clear();
    foreach (pipe_queue[p])
      pipe_queue[p].delete();
    tiles_expected = 0;
    tiles_received = 0;
    sink_pipe      = -1;
    sink_beat      = 0;
    tile_held      = 1'b0;
    sink_wrong_beats = 0;
  endfunction

  function automatic void expect_tile(int pipe, int line, logic [15:0] id);
    expected_tile_t entry;
    entry.line = line;
    entry.id   = id;
    pipe_queue[pipe].push_back(entry);
    tiles_expected++;
  endfunction

  function automatic void sink_beat_check();
    logic [63:0] expected;
    if (sink_beat == 0) begin
      int candidates;
      candidates   = 0;
      sink_pipe = -1;
      for (int p = 0; p < 4; p++)
        if (pipe_queue[p].size() > 0 && pipe_queue[p][0].id == tile_tuser) begin
          candidates++;
          sink_pipe = p;
        end
      if (candidates != 1) begin
        stop($sformatf("tile %h arrived but %0d pipes expect it next", tile_tuser, candidates));
        return;
      end
      sink_tile = tile_tuser;
      sink_line = pipe_queue[sink_pipe][0].line;
    end

    if (tile_tuser != sink_tile)
      fail($sformatf("tile_tuser changed from %h to %h inside a tile", sink_tile, tile_tuser));
    if (tile_tlast != (sink_beat == BEATS - 1))
      fail($sformatf("tile %h beat %0d: tile_tlast %0b", sink_tile, sink_beat, tile_tlast));
    expected = sink_line < 0 ? 64'd0 : expect_lines[sink_line + 1 + sink_beat];
    if (tile_tdata != expected) begin
      if (sink_wrong_beats == 0)
        sink_first_wrong = $sformatf("beat %0d (x %0d y %0d) is %h, expected %h", sink_beat,
                                     2 * (sink_beat % 8), sink_beat / 8, tile_tdata, expected);
      sink_wrong_beats++;
    end

    sink_beat++;
    if (sink_beat == BEATS) begin
      if (sink_wrong_beats > 0)
        fail($sformatf("tile %h of pipe %0d: %0d of 128 beats differ, first %s", sink_tile,
                       sink_pipe, sink_wrong_beats, sink_first_wrong));
      sink_wrong_beats = 0;
      void'(pipe_queue[sink_pipe].pop_front());
      received_pipes.push_back(sink_pipe);
      tiles_received++;
      last_beat_cycle = cycle + 1;
      sink_beat = 0;
    end
  endfunction

  always @(negedge clk) begin
    if (!rst_n) begin
      sink_clear();
      tile_tready = 1'b1;
    end else begin
      tile_tready = !sink_hold && chance(sink_ready_percent);
    end

    #0.1;
    if (rst_n) begin
      if (tile_held && !(tile_tvalid && tile_tdata == tile_held_data && tile_tlast == tile_held_last
                         && tile_tuser == tile_held_user))
        fail("tile_tvalid dropped or the beat changed before tile_tready");
      tile_held = tile_tvalid && !tile_tready;
      tile_held_data = tile_tdata;
      tile_held_last = tile_tlast;
      tile_held_user = tile_tuser;
      if (tile_tvalid && tile_tready)
        sink_beat_check();
    end
  end

  // ==========================================================================
  // Command source
  // ==========================================================================
  int commands_accepted   = 0;
  int first_command_cycle = -1;
  int frames_sent         = 0;
  int reserved_sent       = 0;

  // Commands are driven at a falling clk edge. A caller that comes from pclk
  // or tck timing would otherwise change cmd_data before its command is taken.
  task automatic align_clk();
    if ($realtime != clk_fall_time)
      @(negedge clk);
  endtask

  // Offer one command from a falling edge and return at the falling edge after
  // it was taken, with cmd_valid still high. Returns 0 when a core reset cut it.
  task automatic send_command(input logic [63:0] data, output bit taken);
    int waited;
    align_clk();
    cmd_valid = 1'b1;
    cmd_data  = data;
    waited    = 0;
    forever begin
      #0.1;
      if (!rst_n) begin
        taken = 1'b0;
        return;
      end
      if (cmd_ready)
        break;
      waited++;
      if (waited > 400000)
        stop($sformatf("command %h not taken for 400000 cycles", data));
      @(negedge clk);
    end
    commands_accepted++;
    if (first_command_cycle < 0)
      first_command_cycle = cycle + 1;
    if (data[63:60] == 4'd5)
      frames_sent++;
    if (!(data[63:60] inside {4'd1, 4'd2, 4'd3, 4'd4, 4'd5}))
      reserved_sent++;
    @(negedge clk);
    taken = 1'b1;
  endtask

  task automatic command_idle(input int cycles);
    cmd_valid = 1'b0;
    repeat (cycles)
      @(negedge clk);
  endtask

  // a tile that no brick reaches, so its 128 beats are all transparent
  task automatic send_empty_tile(input int pipe, input logic [7:0] tx, input logic [7:0] ty,
                                 output bit taken);
    send_command({4'd4, 10'd0, 2'(pipe), ty, tx, 32'd0}, taken);
    if (taken)
      expect_tile(pipe, -1, {ty, tx});
  endtask

  task automatic wait_tiles(input int limit, output bit done);
    int waited;
    waited = 0;
    done   = 1'b0;
    while (tiles_received < tiles_expected) begin
      @(negedge clk);
      if (!rst_n)
        return;
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d of %0d tiles received after %0d cycles", tiles_received,
                       tiles_expected, limit));
        for (int p = 0; p < 4; p++)
          if (pipe_queue[p].size() > 0)
            $display("  pipe %0d still expects %0d tiles, next %h", p, pipe_queue[p].size(),
                     pipe_queue[p][0].id);
        return;
      end
    end
    done = 1'b1;
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================
  bit apb_busy      = 1'b0;
  bit apb_start_now = 1'b0;
  int apb_waited;
  int apb_access_cycles = 8;

  // Returns completed = 0 when presetn cut the access. With apb_start_now set
  // by a caller at a falling pclk edge, the setup phase starts at that edge.
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit completed);
    int waited;
    while (apb_busy)
      @(negedge pclk);
    apb_busy  = 1'b1;
    completed = 1'b0;
    rdata     = '0;
    slverr    = 1'b0;
    if (!apb_start_now)
      @(negedge pclk);
    apb_start_now = 1'b0;
    if (presetn) begin
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = write;
      apb_paddr   = addr;
      apb_pwdata  = wdata;
      @(negedge pclk);
      apb_penable = presetn;
      waited = 0;
      forever begin
        #0.1;
        if (!presetn)
          break;
        if (apb_pready) begin
          rdata      = apb_prdata;
          slverr     = apb_pslverr;
          completed  = 1'b1;
          apb_waited = waited;
          @(negedge pclk);
          break;
        end
        waited++;
        if (waited > 2000)
          stop($sformatf("APB access to %h got no PREADY in 2000 cycles", addr));
        @(negedge pclk);
      end
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
    end
    apb_busy = 1'b0;
  endtask

  // plain register access with the core out of reset
  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    bit slverr;
    bit completed;
    apb_access(1'b0, addr, '0, data, slverr, completed);
    if (!completed || slverr)
      fail($sformatf("APB read of %h: completed %0b PSLVERR %0b", addr, completed, slverr));
    else if (apb_waited >= APB_READY_CYCLES)
      fail($sformatf("APB read of %h took %0d cycles to PREADY", addr, apb_waited + 1));
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit slverr;
    bit completed;
    apb_access(1'b1, addr, data, unused, slverr, completed);
    if (!completed || slverr)
      fail($sformatf("APB write of %h: completed %0b PSLVERR %0b", addr, completed, slverr));
    else if (apb_waited >= APB_READY_CYCLES)
      fail($sformatf("APB write of %h took %0d cycles to PREADY", addr, apb_waited + 1));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] mask,
                            input logic [31:0] value, input string what);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) != value)
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data,
                     value, mask));
  endtask

  // poll until the masked register equals value
  task automatic apb_wait(input logic [11:0] addr, input logic [31:0] mask,
                          input logic [31:0] value, input int limit, input string what,
                          output logic [31:0] data);
    int polls;
    polls = 0;
    forever begin
      apb_read(addr, data);
      if ((data & mask) == value)
        return;
      polls++;
      if (polls > limit) begin
        fail($sformatf("%s: register %h stays %h, waiting for %h under mask %h", what, addr,
                       data, value, mask));
        return;
      end
      repeat (8)
        @(negedge pclk);
    end
  endtask

  // ==========================================================================
  // JTAG driver
  // ==========================================================================
  event tap_update;
  event tap_exit;

  bit tap_cut = 1'b0;

  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tck);
    if (!trst_n)
      tap_cut = 1'b1;
    jtag_tms = tms;
    jtag_tdi = tdi;
    #0.1;
    tdo = jtag_tdo;
  endtask

  task automatic tap_move(input bit tms);
    bit unused;
    tap_step(tms, 1'b0, unused);
  endtask

  task automatic tap_reset();
    repeat (5)
      tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Shift from Run-Test/Idle and back. tap_update fires at the Update edge.
  task automatic tap_shift(input bit instruction, input int length, input logic [63:0] data_in,
                           output logic [63:0] data_out);
    bit tdo;
    data_out = '0;
    tap_move(1'b1);
    if (instruction)
      tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
      if (tap_cut)
        return;
    end
    @(posedge tck);
    -> tap_exit;
    tap_move(1'b1);
    @(posedge tck);
    -> tap_update;
    tap_move(1'b0);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [63:0] captured;
    tap_shift(1'b1, 4, 64'(code), captured);
    if (captured[3:0] != 4'b0001)
      fail($sformatf("Capture-IR loaded %b", captured[3:0]));
  endtask

  task automatic tap_check_idcode();
    logic [63:0] captured;
    tap_instruction(IR_IDCODE);
    tap_shift(1'b0, 32, '0, captured);
    if (captured[31:0] != JTAG_IDCODE)
      fail($sformatf("IDCODE reads %h", captured[31:0]));
  endtask

  task automatic tap_check_bypass();
    logic [63:0] captured;
    tap_instruction(IR_BYPASS);
    tap_shift(1'b0, 9, 64'h0FF, captured);
    if (captured[8:0] != 9'h1FE)
      fail($sformatf("BYPASS shifted out %b", captured[8:0]));
  endtask

  task automatic tap_status(output logic [23:0] status);
    logic [63:0] captured;
    tap_instruction(IR_MBIST_STATUS);
    tap_shift(1'b0, 24, '0, captured);
    status = captured[23:0];
    if (status[23:22] != 2'b00)
      fail($sformatf("MBIST_STATUS bits 23:22 read %b", status[23:22]));
  endtask

  // IR and DR scans paused halfway and before Update, then scans of no bits
  task automatic tap_check_pauses();
    logic [31:0] captured;
    logic [63:0] shifted;
    bit tdo;

    // IDCODE into IR, two bits, Pause-IR, two bits
    tap_instruction(IR_BYPASS);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 1 || i == 3, IR_IDCODE[i], tdo);
      if (i == 1) begin
        tap_move(1'b0);
        tap_move(1'b0);
        tap_move(1'b1);
        tap_move(1'b0);
      end
    end

    // Pause-IR, Exit2-IR, Update-IR
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);

    // IDCODE out, twelve bits, Pause-DR, twenty bits, Pause-DR, Update-DR
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 11 || i == 31, 1'b0, tdo);
      captured[i] = tdo;
      if (i == 11) begin
        tap_move(1'b0);
        tap_move(1'b0);
        tap_move(1'b1);
        tap_move(1'b0);
      end
    end
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    if (captured != JTAG_IDCODE)
      fail($sformatf("IDCODE read through Pause-DR after an IR scan through Pause-IR: %h",
                     captured));

    // Capture-IR to Exit1-IR loads the captured 0001, which is IDCODE
    tap_instruction(IR_BYPASS);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);

    // Capture-DR to Exit1-DR
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_shift(1'b0, 32, '0, shifted);
    if (shifted[31:0] != JTAG_IDCODE)
      fail($sformatf("IDCODE after an IR scan of no bits reads %h", shifted[31:0]));
  endtask

  task automatic tap_start();
    logic [63:0] captured;
    tap_instruction(IR_MBIST_START);
    tap_shift(1'b0, 1, 64'd1, captured);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic core_reset_pulse();
    @(negedge clk);
    rst_n = 1'b0;
    checks_armed    = 1'b0;
    frames_sent     = 0;
    reserved_sent   = 0;
    axi_errors_sent = 0;
    repeat (CORE_RESET_CYCLES)
      @(negedge clk);
    rst_n = 1'b1;
  endtask

  // rst_n low for its minimum length from now, whatever the clk phase
  task automatic core_reset_now();
    rst_n = 1'b0;
    checks_armed    = 1'b0;
    frames_sent     = 0;
    reserved_sent   = 0;
    axi_errors_sent = 0;
    #(real'(CORE_RESET_CYCLES) * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse();
    @(negedge pclk);
    presetn = 1'b0;
    repeat (APB_RESET_CYCLES)
      @(negedge pclk);
    presetn = 1'b1;
  endtask

  task automatic tap_reset_pulse();
    @(negedge tck);
    trst_n = 1'b0;
    repeat (TAP_RESET_CYCLES)
      @(negedge tck);
    trst_n = 1'b1;
  endtask

  // wait until the core answers APB accesses again, then rearm the macro checks
  task automatic wait_core_ready();
    logic [31:0] data;
    bit slverr;
    bit completed;
    int tries;
    tries = 0;
    forever begin
      apb_access(1'b0, REG_STATUS, '0, data, slverr, completed);
      if (completed && !slverr && data[0])
        break;
      if (completed && slverr && apb_waited == 0 && data != '0)
        fail($sformatf("access refused in core reset returned PRDATA %h", data));
      tries++;
      if (tries > 200)
        stop("core never reported itself out of reset");
    end
    repeat (4)
      @(negedge clk);
    checks_armed = 1'b1;
  endtask

  task automatic power_on();
    rst_n   = 1'b0;
    presetn = 1'b0;
    trst_n  = 1'b0;
    repeat (CORE_RESET_CYCLES + 4)
      @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    wait_core_ready();
    tap_reset();
  endtask

  // ==========================================================================
  // Register checks after a reset
  // ==========================================================================
  task automatic check_reset_values();
    logic [31:0] data;
    apb_expect(REG_ID, '1, DEVICE_ID, "ID");
    apb_access_cycles = apb_waited + 2;
    $display("an APB read takes %0d pclk cycles", apb_access_cycles);

    // each setup phase right after the previous access phase, with PSEL held
    // high, so that some start while the last acknowledge is still crossing
    for (int i = 0; i < 8; i++) begin
      apb_start_now = 1'b1;
      apb_expect(REG_ID, '1, DEVICE_ID, "ID read back to back");
    end
    apb_expect(REG_STATUS, 32'h0000_0013, 32'h0000_0001, "STATUS after reset");
    apb_expect(REG_FRAME_COUNT, 32'h0000_FFFF, 32'h0, "FRAME_COUNT after reset");
    apb_expect(REG_ERROR_COUNT, '1, 32'h0, "ERROR_COUNT after reset");
    for (int p = 0; p < 4; p++) begin
      apb_expect(REG_DEMAND_COUNT + 12'(4 * p), 32'h0000_FFFF, 32'h0, "DEMAND_COUNT after reset");
      apb_expect(REG_FILL_COUNT + 12'(4 * p), 32'h0000_FFFF, 32'h0, "FILL_COUNT after reset");
    end
    apb_expect(12'h040, '1, 32'h0, "unmapped offset 040");
    apb_expect(12'hFFC, '1, 32'h0, "unmapped offset FFC");
    apb_write(REG_ID, 32'h0);
    apb_expect(REG_ID, '1, DEVICE_ID, "ID after a write");
    apb_write(REG_CONTROL, 32'hFFFF_FFFF);
    apb_expect(REG_CONTROL, 32'h1, 32'h1, "CONTROL written 1");
    apb_write(REG_CONTROL, 32'h0);
    apb_expect(REG_CONTROL, '1, 32'h0, "CONTROL written 0");
    apb_read(REG_BIST_FAIL, data);
    if (data[31:16] != '0)
      fail($sformatf("BIST_FAIL reads %h", data));
  endtask

  // ==========================================================================
  // Rendering a case
  // ==========================================================================
  // Commands first to last - 1 of the case. Returns completed = 0 when a core
  // reset cut them. play_start loads the memory and restarts the tile count.
  int play_tile   = 0;
  int play_volume = 0;

  task automatic play_start();
    play_tile   = 0;
    play_volume = 0;
    load_memory(0);
    if (second_volume_base != '0)
      add_memory(1, second_volume_base);
  endtask

  task automatic play(input int first, input int last, output bit completed);
    bit   taken;
    bit   done;
    logic [63:0] word;

    completed = 1'b0;
    for (int i = first; i < last; i++) begin
      word = commands[i];
      if (word[63:60] == 4'hE && second_volume_base != '0 && word[3:0] inside {4'd1, 4'd2})
        continue;
      if (word[63:60] == 4'd2) begin
        play_volume++;
        if (play_volume == 2 && second_volume_base != '0)
          word[31:0] = second_volume_base;
      end
      if (word[63:60] == 4'hE) begin
        command_idle(0);
        case (word[3:0])
          4'd1: begin
            wait_tiles(400000, done);
            if (!done)
              return;
          end
          4'd2: load_memory(int'(word[15:8]));
          4'd3: command_idle(int'(word[31:8]));
          4'd4: apb_write(word[19:8], word[51:20]);
          default: stop($sformatf("bench directive %h", word));
        endcase
        @(negedge clk);
        continue;
      end

      if (word[63:60] == 4'd4) begin
        logic [17:0] header;
        if (play_tile >= expect_count)
          stop("more TILE commands than expected tiles");
        header = expect_lines[expect_header[play_tile]][17:0];
        if (header != {word[49:48], word[47:40], word[39:32]})
          stop($sformatf("TILE command %h does not match expected tile %h", word, header));
      end

      send_command(word, taken);
      if (!taken)
        return;
      if (word[63:60] == 4'd4) begin
        expect_tile(int'(word[49:48]), expect_header[play_tile], word[47:32]);
        play_tile++;
        // the read address channel stops until a while after each TILE, so
        // that the fetch requests of a frame meet in u_fetch
        if (tile_stop_cycles > 0)
          address_stop_until = cycle + tile_stop_cycles;
      end

      if (command_gap_max > 0)
        command_idle(pick(1, command_gap_max));
    end
    command_idle(0);
    completed = 1'b1;
  endtask

  // every tile out, FRAME_COUNT caught up and the block idle
  task automatic render_finish(output bit completed);
    bit   done;
    logic [31:0] data;
    completed = 1'b0;
    wait_tiles(400000, done);
    if (!done)
      return;
    apb_wait(REG_FRAME_COUNT, 32'h0000_FFFF, 32'(frames_sent), 50, "FRAME_COUNT", data);
    apb_wait(REG_STATUS, 32'h0000_0004, 32'h0000_0004, 100, "STATUS idle after the frame", data);
    completed = 1'b1;
  endtask

  // Plays the whole command file. Returns completed = 0 when a core reset cut it.
  task automatic render(output bit completed);
    play_start();
    play(0, command_count, completed);
    if (completed)
      render_finish(completed);
  endtask

  task automatic render_checked(input string what);
    bit completed;
    int start_tiles;
    start_tiles = tiles_received;
    render(completed);
    if (!completed)
      fail($sformatf("%s: render did not complete", what));
    else
      $display("%s: %0d tiles checked", what, tiles_received - start_tiles);
  endtask

  // ==========================================================================
  // BIST helpers
  // ==========================================================================
  // STATUS still shows the previous run as done until the new one starts
  task automatic bist_wait_run(input string what, output logic [31:0] status);
    apb_wait(REG_STATUS, 32'h0000_0002, 32'h0000_0002, 50, what, status);
  endtask

  task automatic bist_wait_done(input string what, output logic [31:0] status);
    apb_wait(REG_STATUS, 32'h0000_0012, 32'h0000_0010, 2000, what, status);
  endtask

  task automatic bist_check_pass(input string what);
    logic [31:0] status;
    bist_wait_done(what, status);
    if (status[3] != 1'b1 || status[7:5] != CODE_FINISHED)
      fail($sformatf("%s: STATUS %h, expected passed with code 1", what, status));
    apb_expect(REG_BIST_FAIL, 32'h0000_FFFF, 32'h0, what);
  endtask

  // ==========================================================================
  // Fill counts against the reference model
  // ==========================================================================
  // A burst leaves on the ID of the pipe whose request opened it and fills
  // every pipe that joined it, so a pipe's fills are at least the bursts on
  // its ID, and all fills at most four times all bursts. Each pipe's count
  // stays within the slack of the model's figure for the case. A volume that
  // fits in the cache is never evicted, so each brick of a reach set is
  // fetched exactly once. The counts since the previous check are compared,
  // so that one run can check several cases.
  int fills_before  [4] = '{default: 0};
  int bursts_before [4] = '{default: 0};
  int demand_before [4] = '{default: 0};
  int fill_total;
  int burst_total;

  task automatic check_fills(input string what, output int demand_total);
    demand_total = 0;
    fill_total   = 0;
    burst_total  = 0;
    for (int p = 0; p < 4; p++) begin
      logic [31:0] demand_register;
      logic [31:0] fill_register;
      int   demand;
      int   fills;
      int   bursts;
      int   slack;
      apb_read(REG_DEMAND_COUNT + 12'(4 * p), demand_register);
      apb_read(REG_FILL_COUNT + 12'(4 * p), fill_register);
      demand = int'(demand_register[15:0]) - demand_before[p];
      fills  = int'(fill_register[15:0]) - fills_before[p];
      bursts = bursts_by_id[p] - bursts_before[p];
      demand_before[p] = int'(demand_register[15:0]);
      fills_before[p]  = int'(fill_register[15:0]);
      bursts_before[p] = bursts_by_id[p];
      $display("pipe %0d: %0d demand fetches, %0d fills, %0d bursts (reference model %0d fills)",
               p, demand, fills, bursts, info[2 + p]);
      if (fills < bursts)
        fail($sformatf("%s: pipe %0d FILL_COUNT rose by %0d against %0d bursts on its ID", what, p,
                       fills, bursts));
      if (volume_bricks <= CACHE_SLOTS && demand == 0)
        slack = 0;
      else
        slack = FILL_SLACK + int'(info[2 + p]) * FILL_SLACK_PERCENT / 100;
      if (fills > int'(info[2 + p]) + slack || fills < int'(info[2 + p]) - slack)
        fail($sformatf("%s: pipe %0d made %0d fills, the model %0d (slack %0d)", what, p,
                       fills, info[2 + p], slack));
      demand_total += demand;
      fill_total   += fills;
      burst_total  += bursts;
    end
    if (fill_total > 4 * burst_total)
      fail($sformatf("%s: %0d fills from %0d bursts", what, fill_total, burst_total));
  endtask

  // ==========================================================================
  // Root clock gates of the pipes
  // ==========================================================================
  // With nothing pending, no enable condition of a pipe's root gate holds, so
  // the gate must be closed. Every macro of a pipe is clocked from that gate,
  // and its edge count must not move while the bench watches. A count that
  // never left zero would make the check empty, so it fails as well.
  task automatic check_clocks_stopped(input string what, input int cycles);
    int start_edges [16];
    repeat (GATE_SETTLE_CYCLES)
      @(negedge clk);
    start_edges = clock_edges;
    repeat (cycles)
      @(negedge clk);
    for (int p = 0; p < 4; p++) begin
      int running;
      running = 0;
      for (int m = 0; m < 4; m++) begin
        if (clock_edges[4 * p + m] == 0)
          fail($sformatf("%s: macro %0d of pipe %0d has seen no clock edge", what, m, p));
        if (clock_edges[4 * p + m] - start_edges[4 * p + m] > running)
          running = clock_edges[4 * p + m] - start_edges[4 * p + m];
      end
      if (running != 0)
        fail($sformatf("%s: pipe %0d clock ran for %0d of %0d idle cycles", what, p, running,
                       cycles));
    end
  endtask

  function automatic bit same_edges(int earlier [16]);
    foreach (earlier[i])
      if (clock_edges[i] != earlier[i])
        return 1'b0;
    return 1'b1;
  endfunction

  // A pipe's clock is stopped once no macro of it has seen an edge for
  // GATE_QUIET_CYCLES. Waits for every pipe, and fails after the limit.
  task automatic wait_clocks_stopped(input string what, input int limit);
    int last_edges [16];
    int quiet;
    int waited;
    quiet  = 0;
    waited = 0;
    last_edges = clock_edges;
    while (quiet < GATE_QUIET_CYCLES) begin
      @(negedge clk);
      waited++;
      if (same_edges(last_edges))
        quiet++;
      else
        quiet = 0;
      last_edges = clock_edges;
      if (waited > limit) begin
        fail($sformatf("%s: pipe clocks still running %0d cycles on", what, limit));
        return;
      end
    end
  endtask

  function automatic void check_no_edges(string what, int earlier [16]);
    for (int p = 0; p < 4; p++) begin
      int running;
      running = 0;
      for (int m = 0; m < 4; m++)
        if (clock_edges[4 * p + m] - earlier[4 * p + m] > running)
          running = clock_edges[4 * p + m] - earlier[4 * p + m];
      if (running != 0)
        fail($sformatf("%s: pipe %0d clock ran for %0d cycles", what, p, running));
    end
  endfunction

  // One burst that filled several pipes adds more to the pipes' fill counts
  // than to the bursts. A render with none would leave merged fills untested.
  function automatic void check_merged(string what);
    if (fill_total <= burst_total)
      fail($sformatf("%s: %0d fills from %0d bursts, none merged", what, fill_total, burst_total));
    else
      $display("%s: %0d fills from %0d bursts", what, fill_total, burst_total);
  endfunction

  // ==========================================================================
  // Test: scene renders
  // ==========================================================================
  task automatic test_scene(input string name);
    logic [31:0] data;
    int   demand_total;
    load_case(name);
    check_reset_values();

    if (axi_error_percent > 0) begin
      bit taken;
      send_command(64'h0000_0000_0000_0000, taken);
      send_command(64'h9000_0000_0000_0000, taken);
      command_idle(0);
    end

    render_checked(name);

    if (axi_error_percent > 0) begin
      apb_read(REG_ERROR_COUNT, data);
      if (data != {16'(axi_errors_sent), 16'(reserved_sent)})
        fail($sformatf("ERROR_COUNT %h, expected %0d AXI errors and %0d reserved opcodes",
                       data, axi_errors_sent, reserved_sent));
      else
        $display("ERROR_COUNT %h matches", data);
    end

    check_fills(name, demand_total);
    if (name == "volume_swap")
      check_merged(name);
    if (name == "faces" && demand_total != 0)
      fail($sformatf("%0d demand fetches on the faces case", demand_total));
    if (name == "brick_only" && demand_total == 0)
      fail("brick_only rendered without a single demand fetch");

    // slices exactly on brick faces and corners, a brick layer just behind
    // the last slice, slices at the densest spacing the view limits allow,
    // and slice 0 touching a brick at its front corner alone
    if (name == "faces") begin
      load_case("planes");
      render_checked("planes");
      check_fills("planes", demand_total);
      load_case("corners");
      render_checked("corners");
      check_fills("corners", demand_total);
      load_case("face_rows");
      render_checked("face_rows");
      check_fills("face_rows", demand_total);
      load_case("dense_slices");
      render_checked("dense_slices");
      check_fills("dense_slices", demand_total);
      load_case("corner_touch");
      render_checked("corner_touch");
      check_fills("corner_touch", demand_total);
    end

    // both volumes in memory, the second VOLUME right after the first frame
    if (name == "volume_swap") begin
      second_volume_base = 32'h0001_0000;
      axi_scrambled      = 1'b0;
      axi_latency        = 40;
      render_checked("second volume at 0x10000, latency 40");
      check_fills("second volume, latency 40", demand_total);
      check_merged("second volume, latency 40");
      axi_latency        = 200;
      render_checked("second volume at 0x10000, latency 200");
      check_fills("second volume, latency 200", demand_total);
      check_merged("second volume, latency 200");
      second_volume_base = '0;
    end

    check_clocks_stopped(name, GATE_WATCH_CYCLES);
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================
  task automatic test_workload();
    bit   completed;
    int   clocks;
    int   demand_total;
    real  rate;
    logic [31:0] data;
    load_case("bench");
    check_reset_values();

    first_command_cycle = -1;
    $display("FIGURE render_start_ns %0.0f", $realtime);
    render(completed);
    if (!completed)
      fail("workload render did not complete");
    $display("FIGURE render_end_ns %0.0f", $realtime);
    clocks = last_beat_cycle - first_command_cycle;
    rate   = real'(info[0]) / real'(clocks);
    $display("workload: %0d samples, %0d clocks from the first command to the last beat",
             info[0], clocks);
    $display("workload: %0d read beats in %0d bursts", beats_sent, bursts_accepted);
    $display("FIGURE cycles %0d", clocks);
    $display("FIGURE samples_per_clock %0.3f", rate);
    if (clocks > WORKLOAD_CLOCK_LIMIT)
      fail($sformatf("workload took %0d clocks, limit %0d", clocks, WORKLOAD_CLOCK_LIMIT));
    if (bursts_accepted > WORKLOAD_BURST_LIMIT)
      fail($sformatf("workload took %0d bursts, limit %0d", bursts_accepted, WORKLOAD_BURST_LIMIT));

    // Idle window: clock running, nothing pending, no APB traffic. Power
    // takes its idle figure from this window, so every pipe's root gate must
    // stay closed from its first cycle to its last.
    command_idle(0);
    $display("FIGURE idle_start_ns %0.0f", $realtime);
    begin
      int start_edges [16];
      start_edges = clock_edges;
      repeat (WORKLOAD_IDLE_CYCLES)
        @(negedge clk);
      check_no_edges("idle window", start_edges);
      foreach (start_edges[i])
        if (start_edges[i] == 0)
          fail($sformatf("idle window: macro %0d of pipe %0d has seen no clock edge", i % 4, i / 4));
    end
    $display("FIGURE idle_end_ns %0.0f", $realtime);

    for (int p = 0; p < 4; p++) begin
      apb_read(REG_DEMAND_COUNT + 12'(4 * p), data);
      $display("FIGURE demand_count_%0d %0d", p, data[15:0]);
    end
    check_fills("workload", demand_total);
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================
  // An access refused at once must carry PRDATA 0. One aborted in flight may
  // return anything, and one that completes normally must read the ID.
  function automatic void check_id_read(string what, logic [31:0] data, bit slverr);
    if (!slverr && data != DEVICE_ID)
      fail($sformatf("%s: ID reads %h", what, data));
    if (slverr && apb_waited == 0 && data != '0)
      fail($sformatf("%s: access refused at once returned PRDATA %h", what, data));
  endfunction

  // an APB read started with the core reset
  task automatic read_during_core_reset();
    logic [31:0] data;
    bit slverr;
    bit completed;
    apb_access(1'b0, REG_ID, '0, data, slverr, completed);
    if (!completed)
      fail("APB read during a core reset did not complete");
    else
      check_id_read("APB read during a core reset", data, slverr);
  endtask

  // with the core held in reset well past the pclk synchronizer, an access
  // must complete in its first access-phase cycle with PSLVERR and PRDATA 0
  task automatic read_in_long_core_reset();
    logic [31:0] data;
    bit slverr;
    bit completed;
    @(negedge clk);
    rst_n = 1'b0;
    checks_armed    = 1'b0;
    frames_sent     = 0;
    reserved_sent   = 0;
    axi_errors_sent = 0;
    repeat (4)
      @(negedge pclk);
    apb_access(1'b0, REG_ID, '0, data, slverr, completed);
    if (!completed || !slverr || data != '0 || apb_waited != 0)
      fail($sformatf("APB read in core reset: PSLVERR %0b PRDATA %h after %0d wait cycles", slverr,
                     data, apb_waited));
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();
  endtask

  // read the ID from the first cycle after a reset until it is answered
  task automatic read_until_answered(input string what);
    logic [31:0] data;
    bit slverr;
    bit completed;
    for (int tries = 0; tries < 100; tries++) begin
      apb_access(1'b0, REG_ID, '0, data, slverr, completed);
      if (completed)
        check_id_read(what, data, slverr);
      if (completed && !slverr)
        return;
    end
    fail($sformatf("%s: APB never answered", what));
  endtask

  // An access whose setup phase starts with presetn's release is held until
  // the bridge is ready, then answered as normal. Call at the falling pclk
  // edge on which presetn rose.
  task automatic first_access_strict(input string what, input bit write, input logic [11:0] addr,
                                     input logic [31:0] wdata);
    logic [31:0] data;
    bit slverr;
    bit completed;
    apb_start_now = 1'b1;
    apb_access(write, addr, wdata, data, slverr, completed);
    if (!completed)
      fail($sformatf("%s: access did not complete", what));
    else if (slverr || apb_waited >= APB_READY_CYCLES || (!write && data != DEVICE_ID))
      fail($sformatf("%s: PSLVERR %0b PRDATA %h, PREADY after %0d access cycles", what, slverr,
                     data, apb_waited + 1));
  endtask

  // presetn alone, the core idle and long out of reset
  task automatic apb_reset_with_core_idle();
    repeat (APB_LATE_RELEASE_CYCLES)
      @(negedge pclk);
    apb_reset_pulse();
    first_access_strict("ID read in the first cycle after an APB reset", 1'b0, REG_ID, '0);

    repeat (APB_LATE_RELEASE_CYCLES)
      @(negedge pclk);
    apb_reset_pulse();
    first_access_strict("CONTROL write in the first cycle after an APB reset", 1'b1, REG_CONTROL,
                        32'h1);
    apb_expect(REG_CONTROL, '1, 32'h1, "CONTROL written in the first cycle after an APB reset");
    apb_write(REG_CONTROL, 32'h0);
  endtask

  // power-up order with presetn released last, the core out of reset well before
  task automatic power_up_apb_last();
    @(negedge pclk);
    presetn = 1'b0;
    fork
      core_reset_pulse();
      tap_reset_pulse();
    join
    repeat (APB_LATE_RELEASE_CYCLES)
      @(negedge pclk);
    presetn = 1'b1;
    first_access_strict("ID read in the first cycle after presetn, released last at power-up",
                        1'b0, REG_ID, '0);
    wait_core_ready();
    tap_reset();
    tap_check_idcode();
  endtask

  // a core reset in the middle of a tile on the stream, then the whole case again
  bit resets_done;

  task automatic core_reset_in_render(input bit together);
    bit completed;
    int beat;
    beat = pick(1, BEATS - 2);
    resets_done = 1'b0;
    fork
      render(completed);
      begin
        while (sink_beat != beat)
          @(negedge clk);
        // with presetn low too, the APB access is cut and proves nothing
        fork
          core_reset_pulse();
          if (together) begin
            apb_reset_pulse();
            tap_reset_pulse();
          end else begin
            read_during_core_reset();
          end
        join
        resets_done = 1'b1;
      end
    join_any
    // Polled, because a wait on rst_n stops Verilator 5.046 from seeing its edges.
    while (!rst_n)
      @(negedge clk);
    if (completed)
      note("render finished before the reset");

    // first cycle after the reset: the first command is already offered
    if (commands[0][63:60] != 4'hE) begin
      cmd_valid = 1'b1;
      cmd_data  = commands[0];
    end
    fork
      render(completed);
      read_until_answered("first access after the core reset");
    join
    if (!completed)
      fail("render after the core reset did not complete");
    while (!resets_done)
      @(negedge clk);
    repeat (4)
      @(negedge clk);
    checks_armed = 1'b1;
  endtask

  int aborted_count;

  task automatic test_resets();
    int sweep;
    bit completed;
    logic [31:0] data;
    logic [63:0] captured;
    logic [23:0] tap_word;
    load_case(case_name);
    check_reset_values();
    render_checked("before resets");

    // core reset alone in mid-traffic
    core_reset_in_render(1'b0);
    $display("core reset alone: render checked");

    // APB reset alone while the core renders
    apb_write(REG_CONTROL, 32'h1);
    fork
      render(completed);
      begin
        repeat (pick(100, 800))
          @(negedge clk);
        apb_reset_pulse();
        apb_start_now = 1'b1;
        read_until_answered("first access after the APB reset");
        apb_expect(REG_CONTROL, '1, 32'h1, "CONTROL kept over an APB reset");
      end
    join
    if (!completed)
      fail("render across the APB reset did not complete");
    apb_write(REG_CONTROL, 32'h0);
    $display("APB reset alone: render checked");

    apb_reset_with_core_idle();
    $display("APB reset alone with the core idle: first ID read and CONTROL write checked");

    // TAP reset alone in mid-shift while the core renders
    fork
      render(completed);
      begin
        tap_instruction(IR_BYPASS);
        tap_cut = 1'b0;
        fork
          tap_shift(1'b0, 40, '1, captured);
          begin
            repeat (pick(3, 30))
              @(negedge tck);
            tap_reset_pulse();
            jtag_tms = 1'b0;
          end
        join
        tap_cut = 1'b0;
        // TMS is low from the first cycle after trst_n. Three Idle steps reach
        // Run-Test/Idle however long the TAP's own synchronizer holds it in reset.
        repeat (3)
          tap_move(1'b0);
        tap_shift(1'b0, 32, '0, captured);
        if (captured[31:0] != JTAG_IDCODE)
          fail($sformatf("IDCODE after the TAP reset reads %h", captured[31:0]));
      end
    join
    if (!completed)
      fail("render across the TAP reset did not complete");
    $display("TAP reset alone: render checked");

    // all three resets together in mid-traffic
    core_reset_in_render(1'b1);
    tap_reset();
    tap_check_idcode();
    $display("all resets together: render checked");

    // core reset in each clk cycle of an APB access, from its setup phase
    // until two pclk cycles after PREADY
    sweep = int'($ceil(real'(apb_access_cycles + 2) * 20.0 / period_ns));
    for (int offset = 0; offset < sweep; offset++) begin
      bit slverr;
      fork
        apb_access(1'b0, REG_ID, '0, data, slverr, completed);
        begin
          @(negedge pclk);
          repeat (offset)
            @(negedge clk);
          core_reset_pulse();
        end
      join
      if (!completed)
        fail($sformatf("APB access cut by a core reset at offset %0d never completed", offset));
      else
        check_id_read("APB read with a core reset", data, slverr);
      wait_core_ready();
    end
    $display("core reset in each of %0d cycles of an APB access: done", sweep);

    // Core reset at each delay after the falling tck edge that follows
    // Update-DR of a TAP start. Whether the core has taken the request, is
    // checking it or has started the run, the TAP must report code 4 and
    // no run may follow.
    aborted_count = 0;
    for (int delay = TAP_CUT_FIRST_NS; delay <= TAP_CUT_LAST_NS; delay += TAP_CUT_STEP_NS) begin
      tap_instruction(IR_MBIST_START);
      fork
        tap_shift(1'b0, 1, 64'd1, captured);
        begin
          @(tap_update);
          @(negedge tck);
          #(real'(delay));
          core_reset_now();
        end
      join
      repeat (STATUS_DELAY_CYCLES)
        @(negedge clk);
      tap_status(tap_word);
      if (tap_word != {2'b00, CODE_ABORTED, 19'd0})
        fail($sformatf("MBIST_STATUS %h after a core reset %0d ns into a TAP start, expected 200000",
                       tap_word, delay));
      else
        aborted_count++;
      wait_core_ready();
      apb_read(REG_STATUS, data);
      if (data[1] || data[4] || !(data[7:5] inside {CODE_NONE, CODE_ABORTED}))
        fail($sformatf("STATUS %h after a core reset %0d ns into a TAP start", data, delay));
      if (!cmd_ready)
        fail($sformatf("cmd_ready low after a core reset %0d ns into a TAP start", delay));
    end
    $display("core reset %0d to %0d ns into a TAP start: %0d of %0d read aborted", TAP_CUT_FIRST_NS,
             TAP_CUT_LAST_NS, aborted_count, (TAP_CUT_LAST_NS - TAP_CUT_FIRST_NS) / TAP_CUT_STEP_NS + 1);

    // TAP start left high across a core reset: tck stops right after the
    // request rises, so only the core can see the reset. The core must start
    // nothing afterwards and report the start aborted.
    tap_instruction(IR_MBIST_START);
    fork
      tap_shift(1'b0, 1, 64'd1, captured);
      begin
        @(tap_update);
        @(posedge tck);
        tck_stopped = 1'b1;
      end
    join
    apb_wait(REG_STATUS, 32'h0000_0002, 32'h0000_0002, 50, "BIST started with tck stopped", data);
    repeat (LEFT_OVER_RUN_CYCLES)
      @(negedge clk);
    core_reset_pulse();
    repeat (STATUS_DELAY_CYCLES)
      @(negedge clk);
    wait_core_ready();
    apb_read(REG_STATUS, data);
    if (data != 32'h0000_0085)
      fail($sformatf("STATUS %h after a core reset under a held TAP start, expected 00000085", data));

    // An APB run with the TAP request still held must end with code 1 alone.
    // Code 4 belongs to the request cut by the reset and is set once.
    apb_write(REG_BIST_CONTROL, 32'h1);
    bist_wait_run("APB start beside a held TAP start", data);
    bist_wait_done("APB start beside a held TAP start", data);
    if (data != 32'h0000_003D)
      fail($sformatf("STATUS %h after an APB run beside a held TAP start, expected 0000003D", data));
    tck_stopped = 1'b0;
    repeat (200)
      @(negedge clk);
    apb_read(REG_STATUS, data);
    if (data[1])
      fail("BIST started once tck ran again after a held TAP start");
    tap_status(tap_word);
    if (tap_word[16] || tap_word[21:19] != CODE_ABORTED)
      fail($sformatf("MBIST_STATUS %h after a core reset under a held TAP start", tap_word));
    $display("TAP start held across a core reset: aborted, no run");

    // a core reset held long enough to be seen in pclk
    read_in_long_core_reset();

    // APB reset in each cycle of an APB read
    for (int offset = 0; offset < 12; offset++) begin
      bit slverr;
      fork
        apb_access(1'b0, REG_ID, '0, data, slverr, completed);
        begin
          repeat (offset)
            @(negedge pclk);
          apb_reset_pulse();
        end
      join
      if (completed)
        check_id_read("APB read cut by an APB reset", data, slverr);
      apb_start_now = 1'b1;
      read_until_answered("access after an APB reset in a read");
    end
    $display("APB reset in each cycle of an APB read: done");

    // TAP reset in each tck cycle of a TAP start: a run the core took must
    // finish and pass, and no second run may follow
    for (int offset = 0; offset < 4; offset++) begin
      int runs;
      tap_instruction(IR_MBIST_START);
      fork
        tap_shift(1'b0, 1, 64'd1, captured);
        begin
          @(tap_update);
          repeat (offset)
            @(negedge tck);
          tap_reset_pulse();
        end
      join
      tap_cut = 1'b0;
      repeat (64)
        @(negedge clk);
      apb_read(REG_STATUS, data);
      runs = int'(data[1]);
      if (data[1])
        bist_check_pass("run started before a TAP reset");
      repeat (200)
        @(negedge clk);
      apb_read(REG_STATUS, data);
      if (data[1])
        fail($sformatf("second BIST run after a TAP reset %0d tck into a start", offset));
      tap_reset();
      tap_check_idcode();
      $display("TAP reset %0d tck into a start: %0d run", offset, runs);
    end

    // Core reset at each beat of the second half of an empty pipe 0 tile,
    // which sweeps it across the end of that pipe's drain. Pipe 0 must then
    // drain a new tile.
    sink_ready_percent = 100;
    for (int beat = BEATS / 2; beat < BEATS; beat++) begin
      bit taken;
      bit done;
      int waited;
      send_empty_tile(0, 8'(beat), 8'd252, taken);
      command_idle(0);
      waited = 0;
      while (sink_beat != beat && waited < 4000) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= 4000)
        fail($sformatf("pipe 0 tile never reached beat %0d", beat));
      core_reset_pulse();
      wait_core_ready();
      send_empty_tile(0, 8'(beat), 8'd253, taken);
      command_idle(0);
      wait_tiles(3000, done);
      if (!done)
        fail($sformatf("pipe 0 drained nothing after a core reset at beat %0d of its tile", beat));
    end
    sink_ready_percent = 50;
    $display("core reset at each beat of a pipe 0 tile end: done");

    // In test_mode rst_n reaches the core without the synchronizer stages,
    // so cmd_ready returns in fewer clocks after a core reset.
    begin
      int release_clocks [2];
      for (int mode = 0; mode < 2; mode++) begin
        test_mode = mode[0];
        core_reset_pulse();
        release_clocks[mode] = 0;
        #0.1;
        while (!cmd_ready && release_clocks[mode] < 100) begin
          @(negedge clk) #0.1;
          release_clocks[mode]++;
        end
      end
      test_mode = 1'b0;
      wait_core_ready();
      if (release_clocks[1] >= release_clocks[0])
        fail($sformatf("cmd_ready rose %0d clocks after a core reset in test_mode, %0d without",
                       release_clocks[1], release_clocks[0]));
      $display("cmd_ready after a core reset: %0d clocks, %0d in test_mode", release_clocks[0],
               release_clocks[1]);
    end

    power_up_apb_last();
    $display("power-up with presetn released last: first ID read checked");

    // render after everything
    core_reset_pulse();
    wait_core_ready();
    render_checked("after the reset sweeps");
  endtask

  // ==========================================================================
  // Test: memory BIST
  // ==========================================================================
  task automatic test_mbist();
    logic [31:0] data;
    logic [23:0] tap_word;
    logic [63:0] captured;
    bit   taken;
    int   start_cycle;
    int   held_cycle;
    int   fault_index;
    int   bit_index;
    bit   saw_running;
    string selector;
    load_case(case_name);
    check_reset_values();
    tap_check_idcode();
    tap_check_bypass();
    tap_check_pauses();
    tap_status(tap_word);
    if (tap_word[17:16] != 2'b00 || tap_word[21:19] != CODE_NONE)
      fail($sformatf("MBIST_STATUS after reset %h", tap_word));

    // APB start, with a command offered during the run
    $display("FIGURE bist_start_ns %0.0f", $realtime);
    apb_write(REG_BIST_CONTROL, 32'h1);
    start_cycle = cycle;
    bist_wait_run("APB start", data);
    fork
      begin
        send_command({4'd3, 20'd0, 8'd0, 32'h0}, taken);
        held_cycle = cycle;
        command_idle(0);
      end
      bist_check_pass("APB start");
    join
    if (held_cycle - start_cycle < BIST_MIN_CYCLES)
      fail($sformatf("a command was taken %0d cycles after the BIST start",
                     held_cycle - start_cycle));
    $display("APB start: passed, command held for %0d cycles", held_cycle - start_cycle);
    $display("FIGURE bist_end_ns %0.0f", $realtime);

    // The power runs take the fault-free run above alone.
    if ($test$plusargs("bist_only"))
      return;

    render_checked("render after BIST");

    // every macro must know its BIST_FAIL bit for the stuck-bit test
    begin
      int owners [16];
      foreach (owners[i])
        owners[i] = 0;
      foreach (macro_indices[i])
        if (macro_indices[i] >= 0)
          owners[macro_indices[i]]++;
        else
          fail($sformatf("macro %s has no BIST_FAIL index", macro_paths[i]));
      foreach (owners[i])
        if (owners[i] != 1)
          fail($sformatf("BIST_FAIL bit %0d belongs to %0d macros", i, owners[i]));
    end

    // TAP start with one stuck bit
    selector = "11";
    bit_index = 13;
    void'($value$plusargs("fault_macro=%s", selector));
    void'($value$plusargs("fault_bit=%d", bit_index));
    fault_macro  = selector;
    fault_bit    = bit_index;
    fault_value  = 1'b1;
    fault_claims = 0;
    fault_active = 1'b1;
    fault_epoch++;
    tap_start();
    start_cycle = cycle;
    saw_running = 1'b0;
    forever begin
      tap_status(tap_word);
      saw_running |= tap_word[16];
      if (saw_running && !tap_word[16])
        break;
      if (cycle - start_cycle > BIST_MAX_CYCLES) begin
        fail($sformatf("TAP-started BIST never finished, MBIST_STATUS %h", tap_word));
        break;
      end
    end
    fault_active = 1'b0;
    fault_epoch++;
    if (fault_claims != 1)
      fail($sformatf("fault selector %s matched %0d macros", selector, fault_claims));
    fault_index = fault_claimed_index;
    if (tap_word[15:0] != 16'(1 << fault_index) || tap_word[18] || tap_word[21:19] != CODE_FINISHED)
      fail($sformatf("stuck bit %0d in macro %s: MBIST_STATUS %h", bit_index, selector, tap_word));
    apb_expect(REG_BIST_FAIL, 32'h0000_FFFF, 32'(1 << fault_index), "BIST_FAIL with a stuck bit");
    apb_expect(REG_STATUS, 32'h0000_00FA, 32'h0000_0030, "STATUS after a failing run");
    $display("TAP start with a stuck bit: BIST_FAIL %h", tap_word[15:0]);

    // The same stuck bit with every root gate closed when the start arrives.
    // The run must open the link registers' gates, or the fail flags stay
    // in the pipes.
    wait_clocks_stopped("BIST from idle", 4000);
    repeat (GATE_IDLE_CYCLES)
      @(negedge clk);
    fault_claims = 0;
    fault_active = 1'b1;
    fault_epoch++;
    apb_write(REG_BIST_CONTROL, 32'h1);
    bist_wait_run("APB start from idle with a stuck bit", data);
    bist_wait_done("APB start from idle with a stuck bit", data);
    fault_active = 1'b0;
    fault_epoch++;
    if (fault_claims != 1)
      fail($sformatf("fault selector %s matched %0d macros", selector, fault_claims));
    apb_expect(REG_BIST_FAIL, 32'h0000_FFFF, 32'(1 << fault_index), "BIST_FAIL of a run from idle");
    apb_expect(REG_STATUS, 32'h0000_00FA, 32'h0000_0030, "STATUS after a failing run from idle");
    wait_clocks_stopped("after a BIST run from idle", 4000);
    $display("APB start from idle with a stuck bit: BIST_FAIL %h", 16'(1 << fault_index));

    // A write that also lands on the word at addr ^ 1, in bank 0 of every
    // pipe. Only a run that writes in its write operations finds it.
    fault_macro   = "u_bank0";
    fault_bit     = 21;
    fault_coupled = 1'b1;
    fault_claims  = 0;
    fault_active  = 1'b1;
    fault_epoch++;
    apb_write(REG_BIST_CONTROL, 32'h1);
    bist_wait_run("APB start with coupled writes", data);
    bist_wait_done("APB start with coupled writes", data);
    fault_active  = 1'b0;
    fault_epoch++;
    if (fault_claims != 4)
      fail($sformatf("coupled fault matched %0d macros", fault_claims));
    apb_expect(REG_BIST_FAIL, 32'h0000_FFFF, 32'h0000_1111, "BIST_FAIL with coupled writes");
    apb_expect(REG_STATUS, 32'h0000_00FA, 32'h0000_0030, "STATUS after coupled writes");
    fault_coupled = 1'b0;
    $display("APB start with coupled writes: failed as expected");

    // "u_t" selects every u_table and u_tile macro, so each pipe compares
    // its table and both ports of its tile SRAM against a stuck bit
    fault_macro  = "u_t";
    fault_bit    = 5;
    fault_value  = 1'b0;
    fault_claims = 0;
    fault_active = 1'b1;
    fault_epoch++;
    apb_write(REG_BIST_CONTROL, 32'h1);
    bist_wait_run("APB start with stuck table and tile bits", data);
    bist_wait_done("APB start with stuck table and tile bits", data);
    fault_active = 1'b0;
    fault_epoch++;
    if (fault_claims != 8)
      fail($sformatf("table and tile fault matched %0d macros", fault_claims));
    apb_expect(REG_BIST_FAIL, 32'h0000_FFFF, 32'h0000_CCCC, "BIST_FAIL with stuck table and tile bits");
    apb_expect(REG_STATUS, 32'h0000_00FA, 32'h0000_0030, "STATUS after stuck table and tile bits");
    $display("APB start with stuck table and tile bits: failed as expected");

    // start refused while commands are queued
    begin
      bit completed;
      fork
        render(completed);
        begin
          while (tiles_expected == 0)
            @(negedge clk);
          apb_write(REG_BIST_CONTROL, 32'h1);
          apb_wait(REG_STATUS, 32'h0000_00E0, {24'd0, CODE_NOT_IDLE, 5'd0}, 200,
                   "BIST start with work queued", data);
          if (data[1])
            fail("BIST running after a refused start");
        end
      join
      if (!completed)
        fail("render around the refused start did not complete");
      $display("start with work queued: refused");
    end

    // APB and TAP starts together. The APB write begins one tck before the
    // TAP's Update-DR, which lands both requests within a few clocks.
    tap_instruction(IR_MBIST_START);
    fork
      tap_shift(1'b0, 1, 64'd1, captured);
      begin
        @(tap_exit);
        apb_write(REG_BIST_CONTROL, 32'h1);
      end
    join
    start_cycle = cycle;
    begin
      bit saw_refusal;
      bit saw_running;
      int run_cycles;
      saw_refusal = 1'b0;
      saw_running = 1'b0;
      forever begin
        apb_read(REG_STATUS, data);
        if (data[1] && data[7:5] == CODE_IN_PROGRESS)
          saw_refusal = 1'b1;
        if (data[1])
          saw_running = 1'b1;
        if (saw_running && !data[1])
          break;
        if (cycle - start_cycle > BIST_MAX_CYCLES) begin
          fail("BIST after simultaneous starts never finished");
          break;
        end
        repeat (20)
          @(negedge pclk);
      end
      run_cycles = cycle - start_cycle;
      if (!saw_refusal)
        fail("no request read refused (code 3) during the run after simultaneous starts");
      if (run_cycles > BIST_MIN_CYCLES * 3 / 2)
        fail($sformatf("simultaneous starts kept BIST running for %0d cycles", run_cycles));
      repeat (200)
        @(negedge clk);
      apb_read(REG_STATUS, data);
      if (data[1])
        fail("a second BIST run followed simultaneous starts");
      if (data[7:3] != {CODE_FINISHED, 2'b11})
        fail($sformatf("STATUS %h after the run of simultaneous starts", data));
      $display("simultaneous starts: one run of %0d cycles", run_cycles);
    end

    // A second Update-DR of MBIST_START five tck after the first, while the
    // first request is still crossing. Exactly one run may follow.
    begin
      bit tdo;
      bit saw_running;
      tap_instruction(IR_MBIST_START);
      repeat (2) begin
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b0);
        tap_step(1'b1, 1'b1, tdo);
        tap_move(1'b1);
      end
      tap_move(1'b0);
      start_cycle = cycle;
      saw_running = 1'b0;
      forever begin
        apb_read(REG_STATUS, data);
        saw_running |= data[1];
        if (saw_running && !data[1])
          break;
        if (cycle - start_cycle > BIST_MAX_CYCLES) begin
          fail("BIST after two quick TAP starts never finished");
          break;
        end
        repeat (20)
          @(negedge pclk);
      end
      if (cycle - start_cycle > BIST_MIN_CYCLES * 3 / 2)
        fail($sformatf("two quick TAP starts kept BIST running for %0d cycles", cycle - start_cycle));
      repeat (200)
        @(negedge clk);
      apb_read(REG_STATUS, data);
      if (data[1] || data[4:3] != 2'b11)
        fail($sformatf("STATUS %h after two quick TAP starts", data));
      $display("two TAP starts five tck apart: one run");
    end
    render_checked("render after the last BIST");
  endtask

  // ==========================================================================
  // Test: design review cases
  // ==========================================================================
  string review_case;

  task automatic test_review();
    logic [31:0] data;
    logic [63:0] table_word;
    bit   taken;
    bit   done;
    int   runs;
    review_case = case_name;
    load_case(case_name);
    check_reset_values();

    // idle gaps of 1 to 8 cycles between work items
    command_gap_max = 8;
    render_checked("idle gaps between commands");
    command_gap_max = 0;

    // Tile sink held while the pipes finish tiles into both buffers. The hold
    // ends 1,000 cycles after the first offered beat once 12 tiles are taken,
    // or after 4,000 cycles when the command stream blocks before that.
    load_case("bench");
    sink_hold = 1'b1;
    fork
      render_checked("tile sink held");
      begin
        int offered;
        int base;
        offered = 0;
        base    = tiles_expected;
        while (offered < 1000 || (tiles_expected - base < 12 && offered < 4000)) begin
          @(negedge clk);
          if (tile_tvalid || offered > 0)
            offered++;
        end
        $display("tile sink released after %0d cycles with %0d tiles taken", offered,
                 tiles_expected - base);
        sink_hold = 1'b0;
      end
    join
    load_case(review_case);

    // With a finished tile waiting in every pipe, the stream must take them
    // in pipe order from wherever the arbiter stood.
    sink_hold = 1'b1;
    for (int p = 0; p < 4; p++)
      send_empty_tile(p, 8'(200 + p), 8'd250, taken);
    command_idle(0);
    repeat (600)
      @(negedge clk);
    received_pipes.delete();
    sink_hold = 1'b0;
    wait_tiles(4000, done);
    if (received_pipes.size() != 4)
      fail($sformatf("%0d of 4 waiting tiles drained", received_pipes.size()));
    else begin
      bit in_order;
      in_order = 1'b1;
      for (int i = 1; i < 4; i++)
        if (received_pipes[i] != (received_pipes[i - 1] + 1) % 4)
          in_order = 1'b0;
      if (!in_order)
        fail($sformatf("waiting tiles drained in pipe order %0d %0d %0d %0d", received_pipes[0],
                       received_pipes[1], received_pipes[2], received_pipes[3]));
      else
        $display("waiting tiles drained in pipe order %0d %0d %0d %0d", received_pipes[0],
                 received_pipes[1], received_pipes[2], received_pipes[3]);
    end

    // Every pipe is the same logic, so an empty tile sent to an idle pipe
    // must reach the stream after the same number of clocks on each of them.
    begin
      int latency [4];
      for (int p = 0; p < 4; p++) begin
        int start;
        repeat (100 + 13 * p)
          @(negedge clk);
        send_empty_tile(p, 8'(204 + p), 8'd250, taken);
        start = cycle;
        command_idle(0);
        #0.1;
        while (!tile_tvalid && cycle - start < 2000)
          @(negedge clk) #0.1;
        latency[p] = cycle - start;
        wait_tiles(2000, done);
      end
      if (latency[1] != latency[0] || latency[2] != latency[0] || latency[3] != latency[0])
        fail($sformatf("empty tile latency by pipe differs: %0d %0d %0d %0d", latency[0],
                       latency[1], latency[2], latency[3]));
      else
        $display("empty tile latency %0d clocks on every pipe", latency[0]);
    end

    // A BIST start around a TABLE command and the empty TILE after it. The
    // APB crossing is longer than the start check's window, so the write
    // begins up to 12 cycles before the TABLE to reach its first cycles.
    table_word = '0;
    for (int i = 0; i < command_count; i++)
      if (commands[i][63:60] == 4'd3)
        table_word = commands[i];
    runs = 0;
    for (int offset = -12; offset < 12; offset++) begin
      fork
        begin
          repeat (12)
            @(negedge clk);
          send_command(table_word, taken);
          send_empty_tile(offset & 3, 8'(220 + offset), 8'd240, taken);
          command_idle(0);
        end
        begin
          repeat (12 + offset)
            @(negedge clk);
          apb_write(REG_BIST_CONTROL, 32'h1);
        end
      join
      wait_tiles(20000, done);
      if (!done)
        fail($sformatf("tile lost with a BIST start %0d cycles after TABLE", offset));
      apb_wait(REG_STATUS, 32'h0000_0002, 32'h0, 2000, "BIST start after TABLE", data);
      if (data[7:5] == CODE_FINISHED)
        runs++;
      else if (data[7:5] != CODE_NOT_IDLE)
        fail($sformatf("BIST start %0d cycles after TABLE: status code %0d", offset, data[7:5]));
    end
    $display("BIST start around TABLE: %0d runs, %0d refusals", runs, 24 - runs);
    render_checked("render after the starts");

    // APB reset in each cycle of a register write
    for (int offset = 0; offset < 12; offset++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] old_status;
      logic [31:0] unused;
      bit slverr;
      bit completed;
      apb_read(REG_STATUS, old_status);
      apb_read(REG_CONTROL, old_value);
      new_value = {31'd0, ~old_value[0]};
      fork
        apb_access(1'b1, REG_CONTROL, new_value | 32'hFFFF_FFFE, unused, slverr, completed);
        begin
          repeat (offset)
            @(negedge pclk);
          apb_reset_pulse();
        end
      join
      apb_start_now = 1'b1;
      read_until_answered("access after an APB reset in a write");
      apb_read(REG_CONTROL, data);
      if (data != old_value && data != new_value)
        fail($sformatf("CONTROL reads %h after an APB reset in a write of %h over %h", data,
                       new_value, old_value));
      if (completed && !slverr && data != new_value)
        fail($sformatf("completed write of CONTROL lost across an APB reset at offset %0d",
                       offset));
      apb_read(REG_STATUS, data);
      if (data[1] || data[7:4] != old_status[7:4])
        fail($sformatf("STATUS went from %h to %h over an APB reset in a CONTROL write",
                       old_status, data));
    end
    apb_write(REG_CONTROL, 32'h0);
    $display("APB reset in each cycle of a write: CONTROL old or new");

    test_gate_wake();
    test_gated_registers();
    load_case(review_case);

    core_reset_pulse();
    wait_core_ready();
    render_checked("render after the review cases");
  endtask

  // ==========================================================================
  // Test: fills
  // ==========================================================================
  // cmd_ready falls for every start check, and a refused start raises it again
  int cmd_ready_falls = 0;
  bit cmd_ready_seen  = 1'b0;

  always @(negedge clk) begin
    #0.1;
    if (rst_n && cmd_ready_seen && !cmd_ready)
      cmd_ready_falls++;
    cmd_ready_seen = rst_n && cmd_ready;
  end

  function automatic int command_index(logic [3:0] opcode, int nth);
    int found;
    found = 0;
    for (int i = 0; i < command_count; i++)
      if (commands[i][63:60] == opcode) begin
        if (found == nth)
          return i;
        found++;
      end
    stop($sformatf("case %s has no command %0d of opcode %0d", case_name, nth, opcode));
    return -1;
  endfunction

  function automatic int reads_at(logic [31:0] address);
    return reads_of.exists(address) ? reads_of[address] : 0;
  endfunction

  task automatic read_fill_counts(output int counts [4]);
    for (int p = 0; p < 4; p++) begin
      logic [31:0] data;
      apb_read(REG_FILL_COUNT + 12'(4 * p), data);
      counts[p] = int'(data[15:0]);
    end
  endtask

  // the next check_fills counts from here
  task automatic sync_fill_counts();
    for (int p = 0; p < 4; p++) begin
      logic [31:0] data;
      apb_read(REG_DEMAND_COUNT + 12'(4 * p), data);
      demand_before[p] = int'(data[15:0]);
      apb_read(REG_FILL_COUNT + 12'(4 * p), data);
      fills_before[p]  = int'(data[15:0]);
      bursts_before[p] = bursts_by_id[p];
    end
  endtask

  // each pipe's FILL_COUNT rose by the reference model's fills for the case
  task automatic check_pipe_fills(input string what, input int earlier [4]);
    int after [4];
    read_fill_counts(after);
    for (int p = 0; p < 4; p++)
      if (after[p] - earlier[p] != int'(info[2 + p]))
        fail($sformatf("%s: pipe %0d took %0d fills, the model %0d", what, p, after[p] - earlier[p],
                       info[2 + p]));
  endtask

  // Every pipe of the case needs the one brick at once. With the read address
  // channel stopped until all of them have asked, one burst must fill them
  // all. Without the stop the requests meet as they come, and each pipe must
  // still take exactly one fill.
  task automatic test_merge(input string name);
    int   earlier [4];
    int   pipes;
    int   reads;
    logic [31:0] base;
    load_case(name);
    base  = commands[command_index(4'd2, 0)][31:0];
    pipes = 0;
    for (int p = 0; p < 4; p++)
      pipes += int'(info[2 + p]);

    read_fill_counts(earlier);
    reads_of.delete();
    reads = bursts_accepted;
    tile_stop_cycles = MERGE_WINDOW_CYCLES;
    render_checked($sformatf("%s, requests held together", name));
    tile_stop_cycles = 0;
    check_pipe_fills(name, earlier);
    if (bursts_accepted - reads != 1 || reads_at(base) != 1)
      fail($sformatf("%s: %0d pipes asked for one brick together and %0d bursts were read", name,
                     pipes, bursts_accepted - reads));
    else
      $display("%s: %0d pipes filled by one burst", name, pipes);

    read_fill_counts(earlier);
    reads = bursts_accepted;
    render_checked($sformatf("%s, requests as they come", name));
    check_pipe_fills(name, earlier);
    if (bursts_accepted - reads < 1 || bursts_accepted - reads > pipes)
      fail($sformatf("%s: %0d bursts for %0d pipes and one brick", name, bursts_accepted - reads, pipes));
    else
      $display("%s: %0d bursts as the requests came", name, bursts_accepted - reads);
  endtask

  // Pipe 0 asks for the brick, its burst is paused after beat 0, 15 or 31,
  // and only then does pipe 1 get its TILE. Pipe 1 must not join the started
  // burst and must read the brick in a burst of its own.
  task automatic test_late_fill();
    int   second;
    int   earlier [4];
    int   waited;
    bit   completed;
    logic [31:0] base;
    int   pause_beats [3] = '{0, 15, 31};
    load_case("merge2");
    second = command_index(4'd4, 1);
    base   = commands[command_index(4'd2, 0)][31:0];
    foreach (pause_beats[n]) begin
      read_fill_counts(earlier);
      reads_of.delete();
      axi_pause_address = base;
      axi_pause_beat    = pause_beats[n];
      axi_paused        = 1'b0;
      axi_pause_armed   = 1'b1;
      play_start();
      play(0, second, completed);

      waited = 0;
      while (!axi_paused && waited < 5000) begin
        @(negedge clk);
        waited++;
      end
      if (!axi_paused) begin
        fail($sformatf("late request: the first burst never reached beat %0d", pause_beats[n]));
        axi_pause_armed = 1'b0;
      end

      play(second, command_count, completed);
      waited = 0;
      while (reads_at(base) < 2 && waited < 3000) begin
        @(negedge clk);
        waited++;
      end
      if (reads_at(base) < 2)
        fail($sformatf("late request after beat %0d: no burst of its own in 3000 cycles",
                       pause_beats[n]));
      axi_paused = 1'b0;
      render_finish(completed);
      if (!completed)
        fail($sformatf("late request after beat %0d: render did not complete", pause_beats[n]));
      check_pipe_fills($sformatf("late request after beat %0d", pause_beats[n]), earlier);
      if (reads_at(base) != 2)
        fail($sformatf("late request after beat %0d: the brick was read %0d times", pause_beats[n],
                       reads_at(base)));
      else
        $display("late request after beat %0d: a burst of its own", pause_beats[n]);
    end
  endtask

  // Read data switches ID on every beat where another burst is ready, and
  // RVALID is low in a random 30% of the cycles. A brick whose polygons all
  // miss a tile need not be fetched, so the model's count of every reach set
  // is only an upper bound here.
  task automatic test_interleave();
    int earlier [4];
    int after [4];
    load_case("interleave");
    read_fill_counts(earlier);
    axi_interleave    = 1'b1;
    axi_stall_percent = 30;
    interleaved_beats = 0;
    render_checked("interleave");
    axi_interleave    = 1'b0;
    axi_stall_percent = 0;
    $display("interleave: %0d beats switched ID inside a burst", interleaved_beats);
    if (interleaved_beats == 0)
      fail("interleave: no read beat switched ID inside a burst");
    read_fill_counts(after);
    for (int p = 0; p < 4; p++)
      if (after[p] - earlier[p] < 1 || after[p] - earlier[p] > int'(info[2 + p]))
        fail($sformatf("interleave: pipe %0d took %0d fills, the model %0d at most", p,
                       after[p] - earlier[p], info[2 + p]));
  endtask

  // Each pipe: an edge tile, a centre tile that visits more than 16 bricks,
  // and another edge tile queued behind it. The reference model's fill count
  // leaves out the cache's timing, which decides most evictions here, so only
  // the bursts are held to the fills.
  task automatic test_long_list();
    int earlier [4];
    int after [4];
    int bursts [4];
    load_case("long_list");
    read_fill_counts(earlier);
    bursts = bursts_by_id;
    render_checked("long_list");
    read_fill_counts(after);
    for (int p = 0; p < 4; p++) begin
      logic [31:0] data;
      apb_read(REG_DEMAND_COUNT + 12'(4 * p), data);
      $display("long_list: pipe %0d took %0d fills from %0d bursts on its ID, %0d demand fetches",
               p, after[p] - earlier[p], bursts_by_id[p] - bursts[p], data[15:0]);
      if (after[p] - earlier[p] < bursts_by_id[p] - bursts[p])
        fail($sformatf("long_list: pipe %0d took %0d fills from %0d bursts on its ID", p,
                       after[p] - earlier[p], bursts_by_id[p] - bursts[p]));
    end
  endtask

  // A start over APB or the TAP that must be refused with code 2. The start
  // check holds cmd_ready low, so its fall shows that the request arrived.
  task automatic bist_refused(input string what, input bit from_tap);
    logic [31:0] data;
    logic [23:0] tap_word;
    int   falls;
    int   waited;
    falls = cmd_ready_falls;
    if (from_tap)
      tap_start();
    else
      apb_write(REG_BIST_CONTROL, 32'h1);
    waited = 0;
    while ((cmd_ready_falls == falls || !cmd_ready) && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    if (cmd_ready_falls == falls)
      fail($sformatf("%s: no start check, cmd_ready never fell", what));
    else if (!cmd_ready)
      fail($sformatf("%s: cmd_ready still low %0d cycles on", what, waited));
    apb_read(REG_STATUS, data);
    if (data[1] || data[7:5] != CODE_NOT_IDLE)
      fail($sformatf("%s: STATUS %h, expected refused with code 2", what, data));
    tap_status(tap_word);
    if (tap_word[16] || tap_word[21:19] != CODE_NOT_IDLE)
      fail($sformatf("%s: MBIST_STATUS %h, expected refused with code 2", what, tap_word));
  endtask

  // The second frame of bist_fill fetches a brick that no sample reads, and
  // the slave holds that burst. Once the tile is out every pipe is idle with
  // the fill outstanding, and a start must be refused. The held burst is
  // then returned where a wrongly accepted run would be in March C-.
  task automatic test_bist_fill();
    int   split;
    int   held;
    int   earlier [4];
    bit   completed;
    bit   done;
    bit   saw_running;
    int   start_cycle;
    logic [31:0] data;
    logic [23:0] tap_word;
    load_case("bist_fill");
    split = command_index(4'hE, 0) + 1;
    read_fill_counts(earlier);
    play_start();
    play(0, split, completed);
    axi_hold_new = 1'b1;
    play(split, command_count, completed);
    wait_tiles(20000, done);
    axi_hold_new = 1'b0;
    held = held_bursts();
    if (!done)
      fail("bist_fill: the second frame waited for a fill that no sample reads");
    if (held == 0)
      fail("bist_fill: no fill outstanding after the second frame, so the start check is untested");
    apb_wait(REG_FRAME_COUNT, 32'h0000_FFFF, 32'(frames_sent), 50, "FRAME_COUNT", data);
    $display("bist_fill: %0d bursts held with the tile out", held);

    bist_refused("APB start with a fill outstanding", 1'b0);
    bist_refused("TAP start with a fill outstanding", 1'b1);

    axi_release_held();
    apb_wait(REG_STATUS, 32'h0000_0006, 32'h0000_0004, 200, "STATUS idle after the held fill", data);
    check_pipe_fills("bist_fill", earlier);
    apb_expect(REG_BIST_FAIL, 32'h0000_FFFF, 32'h0, "BIST_FAIL after the refused starts");

    // once idle, both starts run and pass
    apb_write(REG_BIST_CONTROL, 32'h1);
    bist_wait_run("APB start after the held fill", data);
    bist_check_pass("APB start after the held fill");
    tap_start();
    start_cycle = cycle;
    saw_running = 1'b0;
    forever begin
      tap_status(tap_word);
      saw_running |= tap_word[16];
      if (saw_running && !tap_word[16])
        break;
      if (cycle - start_cycle > BIST_MAX_CYCLES) begin
        fail($sformatf("TAP start after the held fill never finished, MBIST_STATUS %h", tap_word));
        break;
      end
    end
    if (tap_word[15:0] != 16'h0 || !tap_word[18] || tap_word[21:19] != CODE_FINISHED)
      fail($sformatf("TAP start after the held fill: MBIST_STATUS %h", tap_word));
    render_checked("bist_fill after BIST");
  endtask

  task automatic test_fills();
    check_reset_values();
    test_merge("merge2");
    test_merge("merge3");
    test_merge("merge4");
    test_late_fill();
    test_interleave();
    test_long_list();
    test_bist_fill();
    check_clocks_stopped("fills", GATE_WATCH_CYCLES);
  endtask

  // ==========================================================================
  // Root clock gates of the top
  // ==========================================================================
  // After an idle stretch every root gate is closed. The first TILE wakes
  // its pipe and the top's units, and a second command follows it after 0
  // to WAKE_SWEEP_CYCLES - 1 idle cycles, so it arrives in each cycle of the
  // wake-up: a TILE for another pipe, the same TILE again, or a TABLE write
  // of the value already loaded.
  task automatic test_gate_wake();
    int   lines [4];
    logic [63:0] tiles [4];
    logic [63:0] table_word;
    bit   taken;
    bit   done;
    load_case("merge4");
    render_checked("merge4 before the wake-up sweep");
    for (int n = 0; n < 4; n++) begin
      tiles[n] = commands[command_index(4'd4, n)];
      lines[n] = expect_header[n];
    end
    table_word = commands[command_index(4'd3, 0)];

    for (int kind = 0; kind < 3; kind++)
      for (int gap = 0; gap < WAKE_SWEEP_CYCLES; gap++) begin
        int first;
        int second;
        first  = (kind + gap) % 4;
        second = kind == 0 ? (first + 1) % 4 : first;
        wait_clocks_stopped("wake-up sweep", 4000);
        repeat (GATE_IDLE_CYCLES)
          @(negedge clk);
        send_command(tiles[first], taken);
        expect_tile(int'(tiles[first][49:48]), lines[first], tiles[first][47:32]);
        command_idle(gap);
        if (kind == 2) begin
          send_command(table_word, taken);
        end else begin
          send_command(tiles[second], taken);
          expect_tile(int'(tiles[second][49:48]), lines[second], tiles[second][47:32]);
        end
        command_idle(0);
        wait_tiles(20000, done);
        if (!done)
          fail($sformatf("wake-up sweep: kind %0d, second command %0d cycles after the first", kind,
                         gap));
      end
    $display("wake-up sweep: %0d command pairs", 3 * WAKE_SWEEP_CYCLES);
  endtask

  // APB accesses with every pipe clock stopped and the top idle. The
  // registers must read as before, and no access may start a pipe's clock.
  task automatic test_gated_registers();
    int   counts [8];
    int   earlier [16];
    logic [31:0] data;
    wait_clocks_stopped("registers with the clocks stopped", 4000);
    for (int p = 0; p < 4; p++) begin
      apb_read(REG_FILL_COUNT + 12'(4 * p), data);
      counts[p] = int'(data[15:0]);
      apb_read(REG_DEMAND_COUNT + 12'(4 * p), data);
      counts[4 + p] = int'(data[15:0]);
    end
    repeat (GATE_IDLE_CYCLES)
      @(negedge clk);
    earlier = clock_edges;

    apb_expect(REG_ID, '1, DEVICE_ID, "ID with the clocks stopped");
    apb_expect(REG_STATUS, 32'h0000_0007, 32'h0000_0005, "STATUS with the clocks stopped");
    apb_expect(REG_FRAME_COUNT, 32'h0000_FFFF, 32'(frames_sent), "FRAME_COUNT with the clocks stopped");
    apb_expect(REG_BIST_FAIL, 32'h0000_FFFF, 32'h0, "BIST_FAIL with the clocks stopped");
    for (int p = 0; p < 4; p++) begin
      apb_expect(REG_FILL_COUNT + 12'(4 * p), 32'h0000_FFFF, 32'(counts[p]),
                 "FILL_COUNT with the clocks stopped");
      apb_expect(REG_DEMAND_COUNT + 12'(4 * p), 32'h0000_FFFF, 32'(counts[4 + p]),
                 "DEMAND_COUNT with the clocks stopped");
    end
    apb_write(REG_CONTROL, 32'h1);
    apb_expect(REG_CONTROL, '1, 32'h1, "CONTROL written 1 with the clocks stopped");
    apb_write(REG_CONTROL, 32'h0);
    apb_expect(REG_CONTROL, '1, 32'h0, "CONTROL written 0 with the clocks stopped");
    check_no_edges("APB accesses with the clocks stopped", earlier);
    $display("registers with the clocks stopped: read and written");
  endtask

  // ==========================================================================
  // Measurement: core reset after an APB start
  // ==========================================================================
  // The TAP knows of an APB start only once its held status shows the run,
  // so a core reset before then leaves MBIST_STATUS at code 0. The delay is
  // counted from the pclk edge that completes the BIST_CONTROL write, and
  // every delay is printed with its code. The TAP is reset before each start
  // to clear the code 4 of the last.
  localparam int WINDOW_LAST_NS = 800;

  real  apb_completion_time = 0.0;
  real  check_start_time    = 0.0;
  event apb_completed;

  always @(posedge pclk)
    if (apb_psel && apb_penable && apb_pready) begin
      apb_completion_time = $realtime;
      -> apb_completed;
    end

  always @(negedge cmd_ready)
    if (rst_n)
      check_start_time = $realtime;

  task automatic test_apb_abort_window();
    logic [23:0] tap_word;
    int   longest;
    int   shortest_aborted;
    real  check_offset;
    string codes;
    longest          = -1;
    shortest_aborted = -1;
    check_offset     = 0.0;
    codes            = "";
    for (int delay = 0; delay <= WINDOW_LAST_NS; delay++) begin
      tap_reset_pulse();
      tap_reset();
      repeat (STATUS_DELAY_CYCLES)
        @(negedge clk);
      fork
        apb_write(REG_BIST_CONTROL, 32'h1);
        begin
          @(apb_completed);
          #(real'(delay));
          core_reset_now();
        end
      join
      repeat (STATUS_DELAY_CYCLES)
        @(negedge clk);
      tap_status(tap_word);
      if (!(tap_word[21:19] inside {CODE_NONE, CODE_ABORTED}) || tap_word[18:16] != 3'b000)
        fail($sformatf("MBIST_STATUS %h after a core reset %0d ns after an APB start", tap_word,
                       delay));
      if (tap_word[21:19] == CODE_NONE) begin
        longest      = delay;
        check_offset = apb_completion_time - check_start_time;
      end else if (shortest_aborted < 0) begin
        shortest_aborted = delay;
      end
      codes = {codes, tap_word[21:19] == CODE_NONE ? "0" : "4"};
      if (delay % 100 == 99 || delay == WINDOW_LAST_NS) begin
        $display("codes from %0d ns: %s", delay - delay % 100, codes);
        codes = "";
      end
      wait_core_ready();
    end
    if (longest < 0 || longest == WINDOW_LAST_NS)
      fail($sformatf("no end of the code 0 window within %0d ns", WINDOW_LAST_NS));
    $display("core reset after an APB start: code 4 from %0d ns, code 0 up to %0d ns", shortest_aborted,
             longest);
    $display("that edge came %0.1f ns after cmd_ready fell for the start check", check_offset);
    $display("FIGURE apb_abort_window_ns %0d", longest);
    $display("FIGURE apb_abort_window_from_check_ns %0.1f", real'(longest) + check_offset);
  endtask

  // ==========================================================================
  // Measurement: tile stream timing
  // ==========================================================================
  // The sink holds tile_tready high in this mode. The first 128 transfers
  // after arming are one tile, because a tile's beats are never interleaved.
  localparam int LONE_TILE_LIMIT_CYCLES = 20000;

  bit          timing_armed     = 1'b0;
  bit          timing_ready_low = 1'b0;
  int          timing_cycles [$];
  logic [15:0] timing_tile;

  always @(negedge clk) begin
    #0.1;
    if (rst_n && timing_armed && timing_cycles.size() < BEATS) begin
      if (!tile_tready)
        timing_ready_low = 1'b1;
      if (tile_tvalid && tile_tready) begin
        if (timing_cycles.size() == 0)
          timing_tile = tile_tuser;
        timing_cycles.push_back(cycle);
      end
    end
  end

  function automatic void timing_arm();
    timing_cycles.delete();
    timing_ready_low = 1'b0;
    timing_armed     = 1'b1;
  endfunction

  // clocks from the first transfer to the last, both counted, and every run
  // of clocks without a transfer in between
  function automatic void timing_report(string what, string figure);
    int    clocks;
    int    idle;
    int    idle_total;
    string gaps;
    timing_armed = 1'b0;
    if (timing_cycles.size() != BEATS) begin
      fail($sformatf("%s: %0d of %0d beats seen", what, timing_cycles.size(), BEATS));
      return;
    end
    if (timing_ready_low)
      fail($sformatf("%s: tile_tready fell during the tile", what));

    clocks     = timing_cycles[BEATS - 1] - timing_cycles[0] + 1;
    idle_total = 0;
    gaps       = "";
    for (int beat = 0; beat < BEATS - 1; beat++) begin
      idle = timing_cycles[beat + 1] - timing_cycles[beat] - 1;
      if (idle > 0) begin
        if (gaps != "")
          gaps = {gaps, ", "};
        gaps = {gaps, $sformatf("%0d after beat %0d", idle, beat)};
        idle_total += idle;
      end
    end
    if (gaps == "")
      gaps = "none";

    $display("%s: tile %h, %0d beats in %0d clocks, %0d clocks without a beat", what, timing_tile,
             BEATS, clocks, idle_total);
    $display("%s: gaps in clocks, beats numbered 0 to 127: %s", what, gaps);
    $display("FIGURE %s %0d", figure, clocks);
  endfunction

  task automatic test_tile_timing();
    int   first_tile;
    bit   completed;
    bit   done;
    logic [31:0] data;

    // lone tile: the workload's set-up, then its first TILE on an idle block
    load_case("bench");
    first_tile = command_index(4'd4, 0);
    play_start();
    play(0, first_tile, completed);
    if (!completed)
      stop("set-up commands before the lone tile were not taken");
    apb_wait(REG_STATUS, 32'h0000_0004, 32'h0000_0004, 100, "STATUS idle before the lone tile", data);
    timing_arm();
    play(first_tile, first_tile + 1, completed);
    if (!completed)
      stop("lone TILE command was not taken");
    wait_tiles(LONE_TILE_LIMIT_CYCLES, done);
    if (!done)
      stop("lone tile did not arrive");
    timing_report("lone tile", "lone_tile_clocks");
    apb_wait(REG_STATUS, 32'h0000_0004, 32'h0000_0004, 100, "STATUS idle after the lone tile", data);

    // first tile of the workload's stream, from a core reset
    core_reset_pulse();
    wait_core_ready();
    timing_arm();
    render(completed);
    if (!completed)
      stop("workload render did not complete");
    timing_report("workload first tile", "workload_first_tile_clocks");
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  // The window measurement runs some 800 resets, outside the sign-off runs.
  initial begin
    real limit_ns;
    limit_ns = 5.0e6;
    if ($test$plusargs("test=apb_abort_window"))
      limit_ns = 2.0e7;
    #(limit_ns);
    stop($sformatf("watchdog: %0.0f ns", limit_ns));
  end

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    int seed;
    string name;
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    foreach (test_name[i])
      seed = seed * 31 + int'(test_name[i]);
    random_state = 32'(seed) | 32'h1;

    case (test_name)
      "workload":    case_name = "bench";
      "random1":     begin
        case_name          = "random1";
        axi_scrambled      = 1'b1;
        axi_error_percent  = 10;
        sink_ready_percent = 25;
      end
      "random2":     begin
        case_name          = "random2";
        axi_scrambled      = 1'b1;
        sink_ready_percent = 60;
      end
      "random3":     begin
        case_name          = "random3";
        axi_latency        = 150;
        sink_ready_percent = 30;
      end
      "brick_only":  begin
        case_name          = "brick_only";
        sink_ready_percent = 70;
      end
      "volume_swap": begin
        case_name          = "volume_swap";
        axi_scrambled      = 1'b1;
        tile_stop_cycles   = MERGE_WINDOW_CYCLES;
      end
      "resets":      begin
        case_name          = "random0";
        axi_scrambled      = 1'b1;
        sink_ready_percent = 50;
      end
      "mbist":       case_name = "random0";
      "review":      case_name = "random0";
      "fills":       case_name = "merge2";
      "tile_timing": case_name = "bench";
      default:       case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));
    $display("test %s, case %s, clk period %0.3f ns", test_name, case_name, period_ns);

    power_on();
    tap_check_idcode();

    case (test_name)
      "workload":    test_workload();
      "resets":      test_resets();
      "mbist":       test_mbist();
      "review":      test_review();
      "fills":       test_fills();
      "apb_abort_window": test_apb_abort_window();
      "tile_timing": test_tile_timing();
      default:       test_scene(case_name);
    endcase

    repeat (10)
      @(negedge clk);
    if (rule_errors > 0)
      fail($sformatf("%0d SRAM datasheet rule violations", rule_errors));
    if (collisions > 0)
      note($sformatf("%0d same-address accesses on both ports of a tile SRAM", collisions));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
