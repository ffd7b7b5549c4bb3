// ============================================================================
// vsc_scan_tb.sv : scan chain flush on a netlist
// ============================================================================

`timescale 1ns/1ps

module vsc_scan_tb;

  localparam int CHAINS = `SCAN_CHAINS;

  localparam real PERIOD = 40.0;

  // ==========================================================================
  // Shift clock
  // ==========================================================================
  // One waveform serves clk, pclk and tck. Chains never mix clocks, so their
  // phase relation does not matter in shift.
  logic clk = 1'b0;

  initial
    forever begin
      #(PERIOD / 2.0);
      clk = 1'b1;
      #(PERIOD / 2.0);
      clk = 1'b0;
    end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  vsc_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .m_axi_arvalid (),
    .m_axi_arready (1'b0),
    .m_axi_araddr  (),
    .m_axi_arid    (),
    .m_axi_arlen   (),
    .m_axi_arsize  (),
    .m_axi_arburst (),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (),
    .m_axi_rdata   (128'd0),
    .m_axi_rid     (2'd0),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (1'b0),
    .cmd_valid     (1'b0),
    .cmd_ready     (),
    .cmd_data      (64'd0),
    .tile_tvalid   (),
    .tile_tready   (1'b0),
    .tile_tdata    (),
    .tile_tlast    (),
    .tile_tuser    (),
    .pclk          (clk),
    .presetn       (1'b1),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .tck           (clk),
    .trst_n        (1'b1),
    .jtag_tms      (1'b1),
    .jtag_tdi      (1'b0),
    .jtag_tdo      (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  vsc_pipe dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .work_valid   (1'b0),
    .work_ready   (),
    .work_kind    (3'd0),
    .work_data    (40'd0),
    .poly_valid   (1'b0),
    .poly_ready   (),
    .poly_data    (134'd0),
    .fetch_valid  (),
    .fetch_ready  (1'b0),
    .fetch_data   (),
    .fill_valid   (1'b0),
    .fill_data    (128'd0),
    .fill_slot    (4'd0),
    .fill_beat    (5'd0),
    .drain_valid  (),
    .drain_ready  (1'b0),
    .drain_data   (),
    .drain_last   (),
    .drain_tile   (),
    .bist_en      (1'b0),
    .bist_men     (1'b0),
    .bist_wen     (1'b0),
    .bist_ren     (1'b0),
    .bist_addr    (9'd0),
    .bist_data    (1'b0),
    .bist_port_b  (1'b0),
    .bist_compare (1'b0),
    .bist_clear   (1'b0),
    .bist_fail    (),
    .bist_done    (1'b0),
    .pipe_idle    (),
    .demand_count (),
    .fill_count   ()
  );
`endif

  // ==========================================================================
  // Expected chains from the netlist trace
  // ==========================================================================
  int length   [CHAINS];
  int latency  [CHAINS];
  bit inverted [CHAINS];

  task automatic read_chains();
    string path;
    int    file;
    int    index;
    int    registers;
    int    shift;
    int    invert;
    bit    seen [CHAINS];
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "SCAN FAIL no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "SCAN FAIL cannot open %s", path);
    while ($fscanf(file, "%d %d %d %d", index, registers, shift, invert) == 4) begin
      if (index < 0 || index >= CHAINS)
        $fatal(1, "SCAN FAIL chain %0d in %s is not a port bit", index, path);
      length[index]   = registers;
      latency[index]  = shift;
      inverted[index] = invert[0];
      seen[index]     = 1'b1;
    end
    $fclose(file);
    foreach (seen[c])
      if (!seen[c])
        $fatal(1, "SCAN FAIL %s lists no chain %0d", path, c);
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // 0011 repeated until every chain is full, then zeros with a single one.
  // The one sits two cycles later on each chain, so that swapped chains of
  // equal length still fail.
  int pattern_end;
  int cycles;

  function automatic bit stimulus(int chain, int t);
    if (t < pattern_end)
      return t % 4 >= 2;
    return t == pattern_end + 8 + 2 * chain;
  endfunction

  // ==========================================================================
  // Flush
  // ==========================================================================
  // chain c, cycle t at c * cycles + t
  bit captured [];

  // latency that explains every captured bit, -1 if none does
  function automatic int measured(int chain, bit invert);
    int found;
    bit same;
    found = -1;
    for (int delay = 0; delay < cycles - pattern_end && found < 0; delay++) begin
      same = 1'b1;
      for (int t = delay; t < cycles && same; t++)
        same = captured[chain * cycles + t] == (stimulus(chain, t - delay) ^ invert);
      if (same)
        found = delay;
    end
    return found;
  endfunction

  initial begin
    int longest;
    int errors;
    int wrong;
    int found;
    read_chains();

    longest = 0;
    foreach (latency[c])
      longest = latency[c] > longest ? latency[c] : longest;
    pattern_end = longest + 8;
    cycles      = pattern_end + 8 + 2 * CHAINS + longest + 16;
    captured    = new[CHAINS * cycles];
    $display("shifting %0d cycles through %0d chains, longest %0d", cycles, CHAINS, longest);

    // drive after the falling edge, sample just before the rising edge
    for (int t = 0; t < cycles; t++) begin
      #(PERIOD / 8.0);
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = stimulus(c, t);
      #(PERIOD / 4.0);
      for (int c = 0; c < CHAINS; c++)
        captured[c * cycles + t] = scan_out[c];
      #(PERIOD * 5.0 / 8.0);
    end

    errors = 0;
    for (int c = 0; c < CHAINS; c++) begin
      wrong = 0;
      for (int t = latency[c]; t < cycles; t++)
        if (captured[c * cycles + t] !== (stimulus(c, t - latency[c]) ^ inverted[c]))
          wrong++;
      found = measured(c, inverted[c]);
      $display("chain %2d: %5d registers, expected latency %5d, measured %5d, %0d bits wrong",
               c, length[c], latency[c], found, wrong);
      if (wrong > 0 || found != latency[c])
        errors++;
    end

    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d chains", errors);
    $finish;
  end

endmodule
