// ============================================================================
// vsc_fetch.sv : AXI4 read master for brick fills
// ============================================================================

module vsc_fetch (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [31:0]        volume_base,
  input  logic [7:0]         volume_dims,
  input  logic               volume_update,

  input  logic [3:0]         fetch_valid,
  input  logic [3:0][15:0]   fetch_data,
  output logic [3:0]         fetch_ready,

  output logic [3:0]         fill_valid,
  output logic [3:0][127:0]  fill_data,
  output logic [3:0][3:0]    fill_slot,
  output logic [3:0][4:0]    fill_beat,

  output logic               m_axi_arvalid,
  input  logic               m_axi_arready,
  output logic [31:0]        m_axi_araddr,
  output logic [1:0]         m_axi_arid,
  output logic [7:0]         m_axi_arlen,
  output logic [2:0]         m_axi_arsize,
  output logic [1:0]         m_axi_arburst,
  input  logic               m_axi_rvalid,
  output logic               m_axi_rready,
  input  logic [127:0]       m_axi_rdata,
  input  logic [1:0]         m_axi_rid,
  input  logic [1:0]         m_axi_rresp,
  input  logic               m_axi_rlast,

  output logic [3:0]         pipe_busy,
  output logic               fetch_idle,
  output logic [15:0]        error_count
);

  localparam int QUEUE_DEPTH = 4;

  // Three bursts keep the read channel busy at the benchmark's latency of 40
  // clocks. Requests beyond them wait here, where later requests can merge.
  localparam int ISSUE_LIMIT = 3;

  assign m_axi_arlen   = 8'd31;
  assign m_axi_arsize  = 3'd4;
  assign m_axi_arburst = 2'd1;

  // --------------------------------------------------------------------------
  // Volume parameters
  // --------------------------------------------------------------------------

  // Loaded only while every pipe is quiet, so no burst of the old volume
  // is queued or outstanding when they change.
  logic [31:0] base;
  logic [4:0]  bricks_x;
  logic [4:0]  bricks_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base     <= 32'd0;
      bricks_x <= 5'd1;
      bricks_y <= 5'd1;
    end else if (volume_update) begin
      base     <= volume_base;
      bricks_x <= {1'b0, volume_dims[3:0]} + 5'd1;
      bricks_y <= {1'b0, volume_dims[7:4]} + 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Request input registers
  // --------------------------------------------------------------------------

  // Ready stays high outside reset because a pipe never has more than four
  // fetches outstanding and every queued request is one of them.
  logic [3:0]  request_valid;
  logic [15:0] request_data [4];

  for (genvar p = 0; p < 4; p++) begin : g_request

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        request_valid[p] <= 1'b0;
        fetch_ready[p]   <= 1'b0;
      end else begin
        request_valid[p] <= fetch_valid[p];
        fetch_ready[p]   <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (fetch_valid[p]) begin
        request_data[p] <= fetch_data[p];
      end
    end

  end

  // --------------------------------------------------------------------------
  // Request queues
  // --------------------------------------------------------------------------

  // Queue q keeps each burst that a request of pipe q opened, from the
  // request's arrival to the burst's last beat, with every pipe merged into
  // it and that pipe's slot. Its bursts leave on ARID q in queue order and
  // return in that order, so the head entry takes every beat of RID q. The
  // issue pointer runs between the head and the tail.
  logic [11:0]     entry_brick   [4][QUEUE_DEPTH];
  logic [3:0][3:0] entry_slot    [4][QUEUE_DEPTH];
  logic [3:0]      entry_member  [4][QUEUE_DEPTH];
  logic            entry_waiting [4][QUEUE_DEPTH];
  logic [1:0]      queue_tail    [4];
  logic [1:0]      queue_issue   [4];
  logic [1:0]      queue_head    [4];
  logic [3:0]      queue_ready;
  logic [3:0]      issue_done;
  logic [3:0]      burst_done;

  // --------------------------------------------------------------------------
  // Merge with queued requests
  // --------------------------------------------------------------------------

  // A request is compared in its input register with every other pipe's
  // entries whose address has not been issued, and the match is registered.
  // A clock later it joins the matching entry if that entry is still
  // waiting, and otherwise opens an entry of its own. Requests less than
  // two clocks apart therefore do not merge.
  logic            stage_valid [4];
  logic [15:0]     stage_data  [4];
  logic [3:0][3:0] stage_match [4];
  logic [3:0]      merge_go;
  logic [1:0]      merge_queue [4];
  logic [1:0]      merge_entry [4];
  logic [3:0]      push_go;

  for (genvar p = 0; p < 4; p++) begin : g_merge

    logic [3:0][3:0] match_next;
    logic [15:0]     waiting_now;
    logic [15:0]     match_held;

    assign match_held = stage_match[p];

    // Generate loops, so that Icarus sees constant indices
    for (genvar q = 0; q < 4; q++) begin : g_compare
      for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
        assign waiting_now[QUEUE_DEPTH*q+i] = entry_waiting[q][i];
        assign match_next[q][i]  = (q != p) && entry_waiting[q][i] &&
                                   (entry_brick[q][i] == request_data[p][11:0]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid[p] <= 1'b0;
        stage_match[p] <= '0;
      end else begin
        stage_valid[p] <= request_valid[p];
        stage_match[p] <= request_valid[p] ? match_next : '0;
      end
    end

    always_ff @(posedge clk) begin
      if (request_valid[p]) begin
        stage_data[p] <= request_data[p];
      end
    end

    // lowest waiting match
    always_comb begin
      merge_go[p]    = 1'b0;
      merge_queue[p] = '0;
      merge_entry[p] = '0;
      for (int q = 3; q >= 0; q--) begin
        for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
          if (stage_valid[p] && match_held[QUEUE_DEPTH*q+i] && waiting_now[QUEUE_DEPTH*q+i]) begin
            merge_go[p]    = 1'b1;
            merge_queue[p] = 2'(q);
            merge_entry[p] = 2'(i);
          end
        end
      end
    end

    assign push_go[p] = stage_valid[p] && !merge_go[p];

  end

  // --------------------------------------------------------------------------
  // Queue entries
  // --------------------------------------------------------------------------

  for (genvar q = 0; q < 4; q++) begin : g_queue

    assign queue_ready[q] = entry_waiting[q][queue_issue[q]];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_tail[q]  <= '0;
        queue_issue[q] <= '0;
        queue_head[q]  <= '0;
      end else begin
        if (push_go[q]) begin
          queue_tail[q] <= queue_tail[q] + 2'd1;
        end
        if (issue_done[q]) begin
          queue_issue[q] <= queue_issue[q] + 2'd1;
        end
        if (burst_done[q]) begin
          queue_head[q] <= queue_head[q] + 2'd1;
        end

        // a request opens an entry only when its pipe has one free
        queue_overflow : assert (!push_go[q] || (entry_member[q][queue_tail[q]] == '0));
      end
    end

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry

      logic push_here;
      logic issue_here;
      logic done_here;
      logic [3:0] merge_here;

      assign push_here  = push_go[q] && (queue_tail[q] == 2'(i));
      assign issue_here = issue_done[q] && (queue_issue[q] == 2'(i));
      assign done_here  = burst_done[q] && (queue_head[q] == 2'(i));

      for (genvar p = 0; p < 4; p++) begin : g_joiner
        assign merge_here[p] = merge_go[p] && (merge_queue[p] == 2'(q)) && (merge_entry[p] == 2'(i));
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_waiting[q][i] <= 1'b0;
          entry_member[q][i]  <= '0;
        end else if (push_here) begin
          entry_waiting[q][i] <= 1'b1;
          entry_member[q][i]  <= 4'(1 << q);
        end else if (done_here) begin
          entry_member[q][i]  <= '0;
        end else begin
          if (issue_here) begin
            entry_waiting[q][i] <= 1'b0;
          end
          entry_member[q][i] <= entry_member[q][i] | merge_here;
        end
      end

      always_ff @(posedge clk) begin
        if (push_here) begin
          entry_brick[q][i] <= stage_data[q][11:0];
        end
        for (int p = 0; p < 4; p++) begin
          if ((push_here && (p == q)) || merge_here[p]) begin
            entry_slot[q][i][p] <= stage_data[p][15:12];
          end
        end
      end

      // a second join of one pipe would leave its first slot filling forever
      always_ff @(posedge clk) begin
        if (rst_n) begin
          single_join : assert ((merge_here & entry_member[q][i]) == 4'd0);
        end
      end

    end

  end

  // --------------------------------------------------------------------------
  // Round-robin pick and address
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    PICK,
    ROW,
    INDEX,
    ADDRESS,
    ISSUE
  } stage_t;

  stage_t      stage;
  logic [1:0]  last_pipe;
  logic [1:0]  chosen_pipe;
  logic        any_request;
  logic [1:0]  current_pipe;
  logic [3:0]  brick_x;
  logic [3:0]  brick_y;
  logic [3:0]  brick_z;
  logic [7:0]  row_index;
  logic [11:0] brick_index;
  logic [11:0] chosen_brick;
  logic [2:0]  issued;
  logic        issue_room;
  logic        final_beat;

  assign issue_room = (issued < 3'(ISSUE_LIMIT));

  always_comb begin
    any_request = 1'b0;
    chosen_pipe = last_pipe;
    for (int step = 1; step <= 4; step++) begin
      if (!any_request && issue_room && queue_ready[2'(last_pipe + 2'(step))]) begin
        any_request = 1'b1;
        chosen_pipe = 2'(last_pipe + 2'(step));
      end
    end
  end

  assign chosen_brick = entry_brick[chosen_pipe][queue_issue[chosen_pipe]];

  for (genvar q = 0; q < 4; q++) begin : g_issue
    assign issue_done[q] = (stage == ISSUE) && m_axi_arready && (current_pipe == 2'(q));
  end

  // bursts whose address has been issued and whose last beat has not arrived
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= '0;
    end else begin
      issued <= issued + 3'(m_axi_arvalid && m_axi_arready) - 3'(final_beat);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage         <= PICK;
      last_pipe     <= 2'd3;
      current_pipe  <= 2'd0;
      m_axi_arvalid <= 1'b0;
    end else begin
      case (stage)
        PICK: begin
          if (any_request) begin
            stage        <= ROW;
            last_pipe    <= chosen_pipe;
            current_pipe <= chosen_pipe;
          end
        end
        ROW: begin
          stage <= INDEX;
        end
        INDEX: begin
          stage <= ADDRESS;
        end
        ADDRESS: begin
          stage         <= ISSUE;
          m_axi_arvalid <= 1'b1;
        end
        ISSUE: begin
          if (m_axi_arready) begin
            stage         <= PICK;
            m_axi_arvalid <= 1'b0;
          end
        end
        default: begin
          stage <= PICK;
        end
      endcase
    end
  end

  // issue_done leaves out m_axi_arvalid because the two agree in every cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      issue_valid : assert (m_axi_arvalid == (stage == ISSUE));
      issue_limit : assert (issued <= 3'(ISSUE_LIMIT));
    end
  end

  // address = base + 512 * (bx + NBx * (by + NBy * bz)), one product a cycle
  always_ff @(posedge clk) begin
    if (stage == PICK) begin
      brick_x <= chosen_brick[3:0];
      brick_y <= chosen_brick[7:4];
      brick_z <= chosen_brick[11:8];
    end
    if (stage == ROW) begin
      row_index <= 8'({4'd0, brick_y} + bricks_y * {4'd0, brick_z});
    end
    if (stage == INDEX) begin
      brick_index <= 12'({8'd0, brick_x} + {7'd0, bricks_x} * {4'd0, row_index});
    end
    if (stage == ADDRESS) begin
      m_axi_araddr <= base + {11'd0, brick_index, 9'd0};
      m_axi_arid   <= current_pipe;
    end
  end

  // --------------------------------------------------------------------------
  // Read data port registers
  // --------------------------------------------------------------------------

  logic         read_valid;
  logic [127:0] read_data;
  logic [1:0]   read_id;
  logic [1:0]   read_response;
  logic         read_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_rready <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      m_axi_rready <= 1'b1;
      read_valid   <= m_axi_rvalid && m_axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    if (m_axi_rvalid) begin
      read_data     <= m_axi_rdata;
      read_id       <= m_axi_rid;
      read_response <= m_axi_rresp;
      read_last     <= m_axi_rlast;
    end
  end

  // --------------------------------------------------------------------------
  // Beat count per read ID
  // --------------------------------------------------------------------------

  logic [4:0] beat_count [4];

  assign final_beat = read_valid && read_last;

  for (genvar q = 0; q < 4; q++) begin : g_beat

    assign burst_done[q] = final_beat && (read_id == 2'(q));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        beat_count[q] <= '0;
      end else if (burst_done[q]) begin
        beat_count[q] <= '0;
      end else if (read_valid && (read_id == 2'(q))) begin
        beat_count[q] <= beat_count[q] + 5'd1;
      end
    end

  end

  // --------------------------------------------------------------------------
  // Fill routing by RID
  // --------------------------------------------------------------------------

  // Each beat goes to every pipe of the head entry of its ID, at that pipe's
  // own slot. The head entries are copied into registers a clock ahead, which
  // keeps the entry select off the path to the wide fill registers, and the
  // copy follows the head pointer as the last beat leaves. A request can
  // still join in the cycle of the address handshake and the slave may
  // answer in the next cycle, so the copy is current for the first beat only
  // because the R channel is registered at the port. It has no cycle to
  // spare, and the checks below hold it.
  logic [3:0]      queue_member [4];
  logic [3:0][3:0] queue_slot   [4];
  logic [3:0]      head_member;
  logic [3:0][3:0] head_slot;
  logic [4:0]      head_beat;
  logic [2:0]      pending [4];
  logic [3:0]      pending_clear_next;

  for (genvar q = 0; q < 4; q++) begin : g_head

    logic [1:0] head_next;

    assign head_next = queue_head[q] + 2'(burst_done[q]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_member[q] <= '0;
      end else begin
        queue_member[q] <= entry_member[q][head_next];
      end
    end

    always_ff @(posedge clk) begin
      queue_slot[q] <= entry_slot[q][head_next];
    end

  end

  assign head_member = queue_member[read_id];
  assign head_slot   = queue_slot[read_id];
  assign head_beat   = beat_count[read_id];

  for (genvar p = 0; p < 4; p++) begin : g_fill

    logic       beat_for_pipe;
    logic       last_for_pipe;
    logic [2:0] pending_next;

    assign beat_for_pipe = read_valid && head_member[p];
    assign last_for_pipe = final_beat && head_member[p];
    assign pending_next  = pending[p] + 3'(request_valid[p]) - 3'(last_for_pipe);

    assign pending_clear_next[p] = (pending_next == 3'd0);

    // requests from arrival to the last beat of their burst
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fill_valid[p] <= 1'b0;
        pending[p]    <= 3'd0;
      end else begin
        fill_valid[p] <= beat_for_pipe;
        pending[p]    <= pending_next;
      end
    end

    always_ff @(posedge clk) begin
      if (beat_for_pipe) begin
        fill_data[p] <= read_data;
        fill_slot[p] <= head_slot[p];
        fill_beat[p] <= head_beat;
      end
    end

    assign pipe_busy[p] = request_valid[p] || (pending[p] != 3'd0);

  end

  // fetch_idle is (pipe_busy == 0), registered from the next state of the
  // request flags and burst counts so that it leaves this unit from a
  // flip-flop: u_cmd reads it through pipes_quiet in the same cycle to fire
  // a VOLUME command, and in layout trial runs from run T17's placement the
  // path from request_valid through that compare to u_cmd's clock-gate
  // enables was the top's worst (-1.00 ns after the tree's repair). Every
  // register that it is computed from shares its clock, so the value is the
  // same in every cycle; the assertion below checks that.
  logic fetch_idle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_idle_q <= 1'b1;
    end else begin
      fetch_idle_q <= (fetch_valid == 4'd0) && (pending_clear_next == 4'hF);
    end
  end

  assign fetch_idle = fetch_idle_q;

  // The head copy must match its entry on every beat. RLAST must agree with
  // the beat count, because the pipe completes a slot on beat index 31 and
  // this unit on RLAST.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      fetch_idle_registered : assert (fetch_idle_q == (pipe_busy == 4'd0));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && read_valid) begin
      head_copy_member : assert (head_member == entry_member[read_id][queue_head[read_id]]);
      head_has_member  : assert (head_member != 4'd0);
      last_beat_count  : assert (read_last == (head_beat == 5'd31));
      for (int p = 0; p < 4; p++) begin
        head_copy_slot : assert (!head_member[p] || (head_slot[p] == entry_slot[read_id][queue_head[read_id]][p]));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Error responses
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_count <= 16'd0;
    end else if (read_valid && (read_response != 2'd0) && (error_count != 16'hFFFF)) begin
      error_count <= error_count + 16'd1;
    end
  end

endmodule
