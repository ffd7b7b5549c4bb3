// ============================================================================
// vsc_blend.sv : front-to-back blend into the tile buffers
// ============================================================================

module vsc_blend
  import vsc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // classified tokens from u_classify
  input  logic                      classified_valid,
  output logic                      classified_ready,
  input  logic [1:0]                classified_kind,
  input  logic [FILTERED_WIDTH-1:0] classified_data,

  // finished buffer to u_tiledrain
  output logic                      drain_request,
  output logic [15:0]               drain_tile,
  output logic [255:0]              drain_written,
  input  logic                      drain_done,

  // tile SRAM ports lent to u_tiledrain
  output logic                      port_a_free,
  output logic                      port_b_free,
  input  logic                      drain_a_read,
  input  logic [7:0]                drain_a_pixel,
  input  logic                      drain_b_read,
  input  logic [7:0]                drain_b_pixel,
  output logic [31:0]               capture_a,
  output logic [31:0]               capture_b,

  // BIST, registered at the partition edge
  input  logic                      bist_en,
  input  logic                      bist_port_b,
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

  // ----------------------------------------------------------------------------
  // Entry register
  // ----------------------------------------------------------------------------
  logic                      entry_valid;
  logic [1:0]                entry_kind;
  logic [FILTERED_WIDTH-1:0] entry_data;
  logic                      entry_go;

  assign classified_ready = !entry_valid || entry_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else if (classified_ready) begin
      entry_valid <= classified_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (classified_ready && classified_valid) begin
      entry_kind <= classified_kind;
      entry_data <= classified_data;
    end
  end

  // ----------------------------------------------------------------------------
  // Loop stages
  // ----------------------------------------------------------------------------
  // read     : tile read sampled by the macro, data on its pins
  // combine  : data in the capture flops, multiply-add
  // write    : result register driving port B, sampled at the next edge
  logic        read_valid;
  logic [7:0]  read_pixel;
  logic [31:0] read_color;
  logic        read_written;
  logic        combine_valid;
  logic [7:0]  combine_pixel;
  logic [31:0] combine_color;
  logic        combine_written;
  logic        write_valid;
  logic [7:0]  write_pixel;
  logic [31:0] write_result;

  logic        loop_empty;
  logic        hazard;

  assign loop_empty = !read_valid && !combine_valid && !write_valid;

  // No bypass: a sample waits while its pixel is anywhere in the loop.
  assign hazard = (read_valid    && read_pixel    == entry_data[7:0]) ||
                  (combine_valid && combine_pixel == entry_data[7:0]) ||
                  (write_valid   && write_pixel   == entry_data[7:0]);

  // ----------------------------------------------------------------------------
  // Tile buffers
  // ----------------------------------------------------------------------------
  logic         blend_buffer;
  logic         drain_buffer;
  logic [15:0]  current_tile;
  logic [255:0] written [2];

  logic         issue_read;
  logic         tile_start_go;
  logic         tile_end_go;

  assign issue_read    = entry_valid && (entry_kind == FILTERED_SAMPLE) && !hazard;
  assign tile_start_go = entry_valid && (entry_kind == FILTERED_TILE_START) && loop_empty;

  // The buffers swap only when the other one has drained.
  assign tile_end_go   = entry_valid && (entry_kind == FILTERED_TILE_END) && loop_empty && !drain_request;

  always_comb begin
    unique case (entry_kind)
      FILTERED_SAMPLE:     entry_go = issue_read;
      FILTERED_TILE_START: entry_go = tile_start_go;
      FILTERED_TILE_END:   entry_go = tile_end_go;
      default:             entry_go = 1'b1;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_buffer  <= 1'b0;
      drain_buffer  <= 1'b1;
      drain_request <= 1'b0;
      written[0]    <= '0;
      written[1]    <= '0;
    end else begin
      if (tile_start_go) begin
        written[blend_buffer] <= '0;
      end

      if (write_valid) begin
        written[blend_buffer][write_pixel] <= 1'b1;
      end

      if (tile_end_go) begin
        blend_buffer  <= !blend_buffer;
        drain_buffer  <= blend_buffer;
        drain_request <= 1'b1;
      end else if (drain_done) begin
        drain_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tile_start_go) begin
      current_tile <= entry_data[15:0];
    end
    if (tile_end_go) begin
      drain_tile <= current_tile;
    end
  end

  assign drain_written = written[drain_buffer];

  // ----------------------------------------------------------------------------
  // Tile SRAM
  // ----------------------------------------------------------------------------
  // Port A belongs to blend reads and port B to blend writes. The drain uses
  // either port in cycles that the blend leaves it free.
  logic [31:0] read_data_a;
  logic [31:0] read_data_b;

  assign port_a_free = !issue_read;
  assign port_b_free = !write_valid;

  vsc_sram_2p512x32 u_tile (
    .clk               (clk),
    .a_read_enable     (issue_read || drain_a_read),
    .a_write_enable    (1'b0),
    .a_addr            (issue_read ? {blend_buffer, entry_data[7:0]} : {drain_buffer, drain_a_pixel}),
    .a_write_data      ('0),
    .a_read_data       (read_data_a),
    .b_read_enable     (!write_valid && drain_b_read),
    .b_write_enable    (write_valid),
    .b_addr            (write_valid ? {blend_buffer, write_pixel} : {drain_buffer, drain_b_pixel}),
    .b_write_data      (write_result),
    .b_read_data       (read_data_b),
    .bist_en           (bist_en),
    .bist_port_b       (bist_port_b),
    .bist_enable       (bist_enable),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data)
  );

  // capture flops at the macro pins, loaded every clock
  always_ff @(posedge clk) begin
    capture_a <= read_data_a;
    capture_b <= read_data_b;
  end

  // ----------------------------------------------------------------------------
  // Multiply-add
  // ----------------------------------------------------------------------------
  logic [31:0] destination;
  logic [7:0]  transparency;
  logic [31:0] result;

  // An unwritten pixel reads as transparent black, whatever the macro holds.
  assign destination  = combine_written ? capture_a : 32'd0;
  assign transparency = 8'd255 - destination[31:24];

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      logic [15:0] product;
      logic [8:0]  sum;
      product = ({8'd0, transparency} * {8'd0, combine_color[8*channel +: 8]}) + 16'd128;
      sum     = {1'b0, destination[8*channel +: 8]} + 9'((17'(product) + 17'(product[15:8])) >> 8);
      result[8*channel +: 8] = sum[8] ? 8'd255 : sum[7:0];
    end
  end

  // ----------------------------------------------------------------------------
  // Loop registers
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      combine_valid <= 1'b0;
      write_valid   <= 1'b0;
    end else begin
      read_valid    <= issue_read;
      combine_valid <= read_valid;
      write_valid   <= combine_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_pixel      <= entry_data[7:0];
    read_color      <= entry_data[39:8];
    read_written    <= written[blend_buffer][entry_data[7:0]];
    combine_pixel   <= read_pixel;
    combine_color   <= read_color;
    combine_written <= read_written;
    write_pixel     <= combine_pixel;
    write_result    <= result;
  end

  // ----------------------------------------------------------------------------
  // Loop length check
  // ----------------------------------------------------------------------------
  // Clocks from the edge that samples a tile read to the edge that samples its
  // write-back, carried with the pixel through the loop.
  logic [2:0] read_age;
  logic [2:0] combine_age;
  logic [2:0] write_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_age    <= 3'd0;
      combine_age <= 3'd0;
      write_age   <= 3'd0;
    end else begin
      read_age    <= 3'd1;
      combine_age <= read_age + 3'd1;
      write_age   <= combine_age + 3'd1;

      blend_loop_length : assert (!write_valid || write_age <= 3'd5);
    end
  end

  // ----------------------------------------------------------------------------
  // BIST compare
  // ----------------------------------------------------------------------------
  logic compare_read;
  logic compare_capture;
  logic port_read;
  logic port_capture;
  logic expect_read;
  logic expect_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_read    <= 1'b0;
      compare_capture <= 1'b0;
      port_read       <= 1'b0;
      port_capture    <= 1'b0;
      expect_read     <= 1'b0;
      expect_capture  <= 1'b0;
      bist_fail       <= 1'b0;
    end else begin
      compare_read    <= bist_en && bist_compare && bist_enable && bist_read_enable;
      compare_capture <= compare_read;
      port_read       <= bist_port_b;
      port_capture    <= port_read;
      expect_read     <= bist_data;
      expect_capture  <= expect_read;
      if (bist_clear) begin
        bist_fail <= 1'b0;
      end else if (compare_capture && ((port_capture ? capture_b : capture_a) != {32{expect_capture}})) begin
        bist_fail <= 1'b1;
      end
    end
  end

  assign idle = !entry_valid && loop_empty && !drain_request;

endmodule
