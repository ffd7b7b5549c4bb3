// ============================================================================
// vsc_tiledrain.sv : finished tile read-out as 128 pixel-pair beats
// ============================================================================

module vsc_tiledrain (
  input  logic         clk,
  input  logic         rst_n,

  // finished buffer from u_blend
  input  logic         drain_request,
  input  logic [15:0]  drain_tile,
  input  logic [255:0] drain_written,
  output logic         drain_done,

  // tile SRAM ports left free by the blend
  input  logic         port_a_free,
  input  logic         port_b_free,
  output logic         drain_a_read,
  output logic [7:0]   drain_a_pixel,
  output logic         drain_b_read,
  output logic [7:0]   drain_b_pixel,
  input  logic [31:0]  capture_a,
  input  logic [31:0]  capture_b,

  // beats to the partition output register
  output logic         beat_valid,
  input  logic         beat_take,
  output logic [63:0]  beat_data,
  output logic         beat_last,
  output logic [15:0]  beat_tile,

  output logic         idle
);

  localparam int OUTPUT_DEPTH = 4;
  localparam int OUTPUT_WIDTH = 64 + 1 + 16;
  localparam int COUNT_WIDTH  = $clog2(OUTPUT_DEPTH + 1);

  typedef enum logic [1:0] {
    SOURCE_HELD,
    SOURCE_A,
    SOURCE_B
  } source_t;

  // ----------------------------------------------------------------------------
  // Beat sequence
  // ----------------------------------------------------------------------------
  // Beat i carries pixels (2*(i%8), i/8) and (2*(i%8)+1, i/8).
  logic       running;
  logic       finishing;
  logic [6:0] beat;
  logic       even_done;
  logic       odd_done;
  logic [7:0] even_pixel;
  logic [7:0] odd_pixel;

  assign even_pixel = {beat[6:3], beat[2:0], 1'b0};
  assign odd_pixel  = {beat[6:3], beat[2:0], 1'b1};

  // ----------------------------------------------------------------------------
  // Port assignment
  // ----------------------------------------------------------------------------
  // Only pixels whose written bit is set are read. The others stay zero.
  logic                   read_stage_valid;
  logic                   read_stage_complete;
  logic                   capture_stage_valid;
  logic                   capture_stage_complete;
  logic [COUNT_WIDTH-1:0] output_count;
  logic                   credit;
  logic                   even_needs;
  logic                   odd_needs;
  source_t                even_source;
  source_t                odd_source;
  logic                   beat_complete;
  logic                   beat_push;
  logic                   output_full;

  // A beat is completed only when the output queue is sure to take it.
  assign credit = (int'(output_count) + int'(read_stage_valid && read_stage_complete)
                   + int'(capture_stage_valid && capture_stage_complete)) < OUTPUT_DEPTH;

  assign even_needs = running && credit && !even_done && drain_written[even_pixel];
  assign odd_needs  = running && credit && !odd_done && drain_written[odd_pixel];

  always_comb begin
    even_source = SOURCE_HELD;
    odd_source  = SOURCE_HELD;

    if (even_needs) begin
      if (port_a_free) begin
        even_source = SOURCE_A;
      end else if (port_b_free) begin
        even_source = SOURCE_B;
      end
    end

    if (odd_needs) begin
      if (port_a_free && even_source != SOURCE_A) begin
        odd_source = SOURCE_A;
      end else if (port_b_free && even_source != SOURCE_B) begin
        odd_source = SOURCE_B;
      end
    end
  end

  assign beat_complete = running && credit
                      && (even_done || !drain_written[even_pixel] || even_source != SOURCE_HELD)
                      && (odd_done || !drain_written[odd_pixel] || odd_source != SOURCE_HELD);

  assign drain_a_read  = (even_source == SOURCE_A) || (odd_source == SOURCE_A);
  assign drain_a_pixel = (even_source == SOURCE_A) ? even_pixel : odd_pixel;
  assign drain_b_read  = (even_source == SOURCE_B) || (odd_source == SOURCE_B);
  assign drain_b_pixel = (even_source == SOURCE_B) ? even_pixel : odd_pixel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      finishing <= 1'b0;
      beat      <= '0;
      even_done <= 1'b0;
      odd_done  <= 1'b0;
    end else begin
      if (!running && !finishing && drain_request) begin
        running <= 1'b1;
        beat    <= '0;
      end

      if (beat_complete) begin
        beat      <= beat + 7'd1;
        even_done <= 1'b0;
        odd_done  <= 1'b0;
        if (beat == 7'd127) begin
          running   <= 1'b0;
          finishing <= 1'b1;
        end
      end else begin
        even_done <= even_done || (even_source != SOURCE_HELD);
        odd_done  <= odd_done || (odd_source != SOURCE_HELD);
      end

      if (drain_done) begin
        finishing <= 1'b0;
      end

      output_overflow : assert (!(beat_push && output_full));
    end
  end

  // ----------------------------------------------------------------------------
  // Read and capture stages
  // ----------------------------------------------------------------------------
  source_t read_even_source;
  source_t read_odd_source;
  logic    read_last;
  source_t capture_even_source;
  source_t capture_odd_source;
  logic    capture_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage_valid    <= 1'b0;
      capture_stage_valid <= 1'b0;
    end else begin
      read_stage_valid    <= running && credit;
      capture_stage_valid <= read_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_even_source       <= even_source;
    read_odd_source        <= odd_source;
    read_stage_complete    <= beat_complete;
    read_last              <= (beat == 7'd127);
    capture_even_source    <= read_even_source;
    capture_odd_source     <= read_odd_source;
    capture_stage_complete <= read_stage_complete;
    capture_last           <= read_last;
  end

  // ----------------------------------------------------------------------------
  // Beat assembly
  // ----------------------------------------------------------------------------
  logic [31:0] held_even;
  logic [31:0] held_odd;
  logic [31:0] even_value;
  logic [31:0] odd_value;

  always_comb begin
    unique case (capture_even_source)
      SOURCE_A: even_value = capture_a;
      SOURCE_B: even_value = capture_b;
      default:  even_value = held_even;
    endcase

    unique case (capture_odd_source)
      SOURCE_A: odd_value = capture_a;
      SOURCE_B: odd_value = capture_b;
      default:  odd_value = held_odd;
    endcase
  end

  assign beat_push  = capture_stage_valid && capture_stage_complete;
  assign drain_done = beat_push && capture_last;

  // Held halves restart at zero for every beat, which is the value of an
  // unwritten pixel.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_even <= '0;
      held_odd  <= '0;
    end else if (beat_push) begin
      held_even <= '0;
      held_odd  <= '0;
    end else if (capture_stage_valid) begin
      held_even <= even_value;
      held_odd  <= odd_value;
    end
  end

  // ----------------------------------------------------------------------------
  // Output queue
  // ----------------------------------------------------------------------------
  logic [OUTPUT_WIDTH-1:0] output_head;
  logic                    output_empty;

  vsc_fifo #(
    .WIDTH (OUTPUT_WIDTH),
    .DEPTH (OUTPUT_DEPTH)
  ) u_output_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (beat_push),
    .push_data ({drain_tile, capture_last, odd_value, even_value}),
    .pop       (beat_take),
    .head_data (output_head),
    .empty     (output_empty),
    .full      (output_full),
    .count     (output_count)
  );

  assign beat_valid = !output_empty;
  assign beat_data  = output_head[63:0];
  assign beat_last  = output_head[64];
  assign beat_tile  = output_head[80:65];

  assign idle = !running && !finishing && output_empty;

endmodule
