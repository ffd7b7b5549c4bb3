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
  output logic [3:0]         fill_last,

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
  // Request input registers and queues
  // --------------------------------------------------------------------------

  // Ready stays high outside reset because a pipe never has more than four
  // fetches outstanding and every queued request is one of them.
  logic [3:0]  request_valid;
  logic [15:0] request_data [4];
  logic [3:0]  queue_empty;
  logic [15:0] queue_head [4];
  logic [3:0]  queue_pop;
  logic [2:0]  outstanding [4];

  for (genvar p = 0; p < 4; p++) begin : g_queue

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

    /* verilator lint_off PINCONNECTEMPTY */
    vsc_fifo #(.WIDTH(16), .DEPTH(4)) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (request_valid[p]),
      .push_data (request_data[p]),
      .pop       (queue_pop[p]),
      .head_data (queue_head[p]),
      .empty     (queue_empty[p]),
      .full      (),
      .count     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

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

  always_comb begin
    any_request = 1'b0;
    chosen_pipe = last_pipe;
    for (int step = 1; step <= 4; step++) begin
      if (!any_request && !queue_empty[2'(last_pipe + 2'(step))]) begin
        any_request = 1'b1;
        chosen_pipe = 2'(last_pipe + 2'(step));
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_pop
    assign queue_pop[p] = (stage == PICK) && any_request && (chosen_pipe == 2'(p));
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

  // address = base + 512 * (bx + NBx * (by + NBy * bz)), one product a cycle
  always_ff @(posedge clk) begin
    if (stage == PICK) begin
      brick_x <= queue_head[chosen_pipe][3:0];
      brick_y <= queue_head[chosen_pipe][7:4];
      brick_z <= queue_head[chosen_pipe][11:8];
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
  // Fill routing by RID
  // --------------------------------------------------------------------------

  for (genvar p = 0; p < 4; p++) begin : g_fill

    logic beat_for_pipe;

    assign beat_for_pipe = read_valid && (read_id == 2'(p));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fill_valid[p]  <= 1'b0;
        fill_last[p]   <= 1'b0;
        outstanding[p] <= 3'd0;
      end else begin
        fill_valid[p] <= beat_for_pipe;
        fill_last[p]  <= beat_for_pipe && read_last;

        if (queue_pop[p] && !(beat_for_pipe && read_last)) begin
          outstanding[p] <= outstanding[p] + 3'd1;
        end else if (!queue_pop[p] && beat_for_pipe && read_last) begin
          outstanding[p] <= outstanding[p] - 3'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (beat_for_pipe) begin
        fill_data[p] <= read_data;
      end
    end

    assign pipe_busy[p] = request_valid[p] || !queue_empty[p] || (outstanding[p] != 3'd0);

  end

  assign fetch_idle = (pipe_busy == 4'd0);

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
