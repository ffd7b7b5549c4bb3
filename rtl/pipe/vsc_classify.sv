// ============================================================================
// vsc_classify.sv : transfer table lookup of filtered samples
// ============================================================================

module vsc_classify
  import vsc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // filtered tokens from u_filter
  input  logic                      filtered_valid,
  output logic                      filtered_ready,
  input  logic [1:0]                filtered_kind,
  input  logic [FILTERED_WIDTH-1:0] filtered_data,

  // classified tokens to u_blend
  output logic                      classified_valid,
  input  logic                      classified_ready,
  output logic [1:0]                classified_kind,
  output logic [FILTERED_WIDTH-1:0] classified_data,

  // BIST, registered at the partition edge
  input  logic                      bist_en,
  input  logic                      bist_enable,
  input  logic                      bist_write_enable,
  input  logic                      bist_read_enable,
  input  logic [8:0]                bist_addr,
  input  logic                      bist_data,
  input  logic                      bist_compare,
  input  logic                      bist_clear,
  output logic                      bist_fail,

  output logic                      idle
);

  localparam int OUTPUT_DEPTH = 4;
  localparam int OUTPUT_WIDTH = 2 + FILTERED_WIDTH;
  localparam int COUNT_WIDTH  = $clog2(OUTPUT_DEPTH + 1);

  // ----------------------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------------------
  logic                      input_valid;
  logic [1:0]                input_kind;
  logic [FILTERED_WIDTH-1:0] input_data;
  logic                      input_advance;
  logic                      input_is_sample;
  logic                      input_is_table;

  assign filtered_ready  = !input_valid || input_advance;
  assign input_is_sample = (input_kind == FILTERED_SAMPLE);
  assign input_is_table  = (input_kind == FILTERED_TABLE_WRITE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else if (filtered_ready) begin
      input_valid <= filtered_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (filtered_ready && filtered_valid) begin
      input_kind <= filtered_kind;
      input_data <= filtered_data;
    end
  end

  // ----------------------------------------------------------------------------
  // Output credit
  // ----------------------------------------------------------------------------
  // Read data is held only by the macro and its capture flops, so a lookup is
  // issued only when the output queue is sure to take its result.
  logic                   lookup_valid;
  logic                   capture_valid;
  logic [COUNT_WIDTH-1:0] output_count;
  logic                   credit;

  assign credit        = (int'(output_count) + int'(lookup_valid) + int'(capture_valid)) < OUTPUT_DEPTH;
  assign input_advance = input_valid && (input_is_table || credit);

  // ----------------------------------------------------------------------------
  // Transfer table
  // ----------------------------------------------------------------------------
  // A table write is issued in token order, so samples ahead of it have
  // already read the old entry and samples behind it read the new one.
  logic [31:0] table_read_data;
  logic [31:0] table_capture;
  logic        bist_in_range;

  assign bist_in_range = !bist_addr[8];

  vsc_sram_1p256x32 u_table (
    .clk               (clk),
    .read_enable       (input_advance && input_is_sample),
    .write_enable      (input_advance && input_is_table),
    .addr              (input_is_table ? input_data[7:0] : input_data[15:8]),
    .write_data        (input_data[39:8]),
    .read_data         (table_read_data),
    .bist_en           (bist_en),
    .bist_enable       (bist_enable && bist_in_range),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_addr         (bist_addr[7:0]),
    .bist_data         (bist_data)
  );

  // capture flops at the macro pins, loaded every clock
  always_ff @(posedge clk) begin
    table_capture <= table_read_data;
  end

  // ----------------------------------------------------------------------------
  // Lookup and capture stages
  // ----------------------------------------------------------------------------
  logic [1:0]  lookup_kind;
  logic [15:0] lookup_tag;
  logic [1:0]  capture_kind;
  logic [15:0] capture_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid  <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      lookup_valid  <= input_advance && !input_is_table;
      capture_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_kind  <= input_kind;
    lookup_tag   <= input_data[15:0];
    capture_kind <= lookup_kind;
    capture_tag  <= lookup_tag;
  end

  // ----------------------------------------------------------------------------
  // Output queue
  // ----------------------------------------------------------------------------
  logic [FILTERED_WIDTH-1:0] capture_token;
  logic [OUTPUT_WIDTH-1:0]   output_head;
  logic                      output_empty;
  logic                      output_full;

  assign capture_token = (capture_kind == FILTERED_SAMPLE) ? {table_capture, capture_tag[7:0]}
                                                           : FILTERED_WIDTH'(capture_tag);

  vsc_fifo #(
    .WIDTH (OUTPUT_WIDTH),
    .DEPTH (OUTPUT_DEPTH)
  ) u_output_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (capture_valid),
    .push_data ({capture_kind, capture_token}),
    .pop       (classified_ready),
    .head_data (output_head),
    .empty     (output_empty),
    .full      (output_full),
    .count     (output_count)
  );

  assign classified_valid = !output_empty;
  assign classified_kind  = output_head[OUTPUT_WIDTH-1 -: 2];
  assign classified_data  = output_head[FILTERED_WIDTH-1:0];

  assign idle = !input_valid && !lookup_valid && !capture_valid && output_empty;

  // ----------------------------------------------------------------------------
  // BIST compare
  // ----------------------------------------------------------------------------
  logic compare_lookup;
  logic compare_capture;
  logic expect_lookup;
  logic expect_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_lookup  <= 1'b0;
      compare_capture <= 1'b0;
      expect_lookup   <= 1'b0;
      expect_capture  <= 1'b0;
      bist_fail       <= 1'b0;
    end else begin
      compare_lookup  <= bist_en && bist_compare && bist_enable && bist_read_enable && bist_in_range;
      compare_capture <= compare_lookup;
      expect_lookup   <= bist_data;
      expect_capture  <= expect_lookup;
      if (bist_clear) begin
        bist_fail <= 1'b0;
      end else if (compare_capture && (table_capture != {32{expect_capture}})) begin
        bist_fail <= 1'b1;
      end

      output_overflow : assert (!(capture_valid && output_full));
    end
  end

endmodule
