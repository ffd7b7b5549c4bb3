// ============================================================================
// vsc_pipe.sv : slice pipe partition
// ============================================================================

module vsc_pipe
  import vsc_pkg::*;
#(
  // Lowest value of the 8 to 24 range, because the first synthesis already
  // put the design far above its planned cell count; the benchmark's cycle
  // estimate moves by under 2% between 8 and 24.
  parameter int FETCH_DEPTH = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // test, consumed only by clock gates, of which the pipe has none
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [PIPE_CHAINS-1:0]      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PIPE_CHAINS-1:0]      scan_out,

  // work items
  input  logic                        work_valid,
  output logic                        work_ready,
  input  logic [2:0]                  work_kind,
  input  logic [WORK_DATA_WIDTH-1:0]  work_data,

  // polygon descriptors
  input  logic                        poly_valid,
  output logic                        poly_ready,
  input  logic [POLY_DATA_WIDTH-1:0]  poly_data,

  // brick fetch requests
  output logic                        fetch_valid,
  input  logic                        fetch_ready,
  output logic [FETCH_DATA_WIDTH-1:0] fetch_data,

  // fill beats
  input  logic                        fill_valid,
  input  logic [127:0]                fill_data,
  input  logic [3:0]                  fill_slot,
  input  logic [4:0]                  fill_beat,

  // finished tile beats
  output logic                        drain_valid,
  input  logic                        drain_ready,
  output logic [63:0]                 drain_data,
  output logic                        drain_last,
  output logic [15:0]                 drain_tile,

  // memory BIST
  input  logic                        bist_en,
  input  logic                        bist_men,
  input  logic                        bist_wen,
  input  logic                        bist_ren,
  input  logic [8:0]                  bist_addr,
  input  logic                        bist_data,
  input  logic                        bist_port_b,
  input  logic                        bist_compare,
  input  logic                        bist_clear,
  output logic [3:0]                  bist_fail,
  input  logic                        bist_done,

  // status
  output logic                        pipe_idle,
  output logic [15:0]                 demand_count,
  output logic [15:0]                 fill_count
);

  assign scan_out = '0;

  // ============================================================================
  // Input registers
  // ============================================================================
  logic                        work_valid_q;
  logic [2:0]                  work_kind_q;
  logic [WORK_DATA_WIDTH-1:0]  work_data_q;
  logic                        poly_valid_q;
  logic [POLY_DATA_WIDTH-1:0]  poly_data_q;
  logic                        fetch_ready_q;
  logic                        fill_valid_q;
  logic [127:0]                fill_data_q;
  logic [3:0]                  fill_slot_q;
  logic [4:0]                  fill_beat_q;
  logic                        drain_ready_q;
  logic                        bist_en_q;
  logic                        bist_men_q;
  logic                        bist_wen_q;
  logic                        bist_ren_q;
  logic [8:0]                  bist_addr_q;
  logic                        bist_data_q;
  logic                        bist_port_b_q;
  logic                        bist_compare_q;
  logic                        bist_clear_q;
  logic                        bist_done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_valid_q   <= 1'b0;
      poly_valid_q   <= 1'b0;
      fetch_ready_q  <= 1'b0;
      fill_valid_q   <= 1'b0;
      drain_ready_q  <= 1'b0;
      bist_en_q      <= 1'b0;
      bist_men_q     <= 1'b0;
      bist_wen_q     <= 1'b0;
      bist_ren_q     <= 1'b0;
      bist_addr_q    <= '0;
      bist_data_q    <= 1'b0;
      bist_port_b_q  <= 1'b0;
      bist_compare_q <= 1'b0;
      bist_clear_q   <= 1'b0;
      bist_done_q    <= 1'b0;
    end else begin
      work_valid_q   <= work_valid;
      poly_valid_q   <= poly_valid;
      fetch_ready_q  <= fetch_ready;
      fill_valid_q   <= fill_valid;
      drain_ready_q  <= drain_ready;
      bist_en_q      <= bist_en;
      bist_men_q     <= bist_men;
      bist_wen_q     <= bist_wen;
      bist_ren_q     <= bist_ren;
      bist_addr_q    <= bist_addr;
      bist_data_q    <= bist_data;
      bist_port_b_q  <= bist_port_b;
      bist_compare_q <= bist_compare;
      bist_clear_q   <= bist_clear;
      bist_done_q    <= bist_done;
    end
  end

  always_ff @(posedge clk) begin
    work_kind_q <= work_kind;
    work_data_q <= work_data;
    poly_data_q <= poly_data;
    fill_data_q <= fill_data;
    fill_slot_q <= fill_slot;
    fill_beat_q <= fill_beat;
  end

  // ============================================================================
  // Work and polygon queues
  // ============================================================================
  logic                       announce_valid;
  logic                       announce_ready;
  logic                       announce_volume;
  logic [11:0]                announce_brick;
  logic [7:0]                 announce_mask;
  logic [11:0]                announce_dims;
  logic                       item_valid;
  logic [2:0]                 item_kind;
  logic [WORK_DATA_WIDTH-1:0] item_data;
  logic                       item_pop;
  logic                       polygon_valid;
  logic [POLY_DATA_WIDTH-1:0] polygon_data;
  logic                       polygon_pop;
  logic                       use_valid;
  logic                       use_used;
  logic                       use_pop;
  logic                       work_idle;

  vsc_work u_work (
    .clk             (clk),
    .rst_n           (rst_n),
    .work_valid      (work_valid_q),
    .work_kind       (work_kind_q),
    .work_data       (work_data_q),
    .work_ready      (work_ready),
    .poly_valid      (poly_valid_q),
    .poly_data       (poly_data_q),
    .poly_ready      (poly_ready),
    .announce_valid  (announce_valid),
    .announce_ready  (announce_ready),
    .announce_volume (announce_volume),
    .announce_brick  (announce_brick),
    .announce_mask   (announce_mask),
    .announce_dims   (announce_dims),
    .item_valid      (item_valid),
    .item_kind       (item_kind),
    .item_data       (item_data),
    .item_pop        (item_pop),
    .polygon_valid   (polygon_valid),
    .polygon_data    (polygon_data),
    .polygon_pop     (polygon_pop),
    .use_valid       (use_valid),
    .use_used        (use_used),
    .use_pop         (use_pop),
    .idle            (work_idle)
  );

  // ============================================================================
  // Raster
  // ============================================================================
  logic                         sample_valid;
  logic                         sample_ready;
  logic [2:0]                   sample_kind;
  logic [SAMPLE_DATA_WIDTH-1:0] sample_data;
  logic                         raster_idle;

  vsc_raster u_raster (
    .clk           (clk),
    .rst_n         (rst_n),
    .item_valid    (item_valid),
    .item_kind     (item_kind),
    .item_data     (item_data),
    .item_pop      (item_pop),
    .polygon_valid (polygon_valid),
    .polygon_data  (polygon_data),
    .polygon_pop   (polygon_pop),
    .sample_valid  (sample_valid),
    .sample_ready  (sample_ready),
    .sample_kind   (sample_kind),
    .sample_data   (sample_data),
    .idle          (raster_idle)
  );

  // ============================================================================
  // Brick cache directory
  // ============================================================================
  logic        neighbour_valid;
  logic [7:0]  neighbour_resident;
  logic [31:0] neighbour_slot;
  logic        demand_valid;
  logic [2:0]  demand_neighbour;
  logic [15:0] reference_add;
  logic [15:0] reference_release;
  logic        brick_end;
  logic        brick_end_ready;
  logic        volume_accept;
  logic        volume_ready;
  logic        cache_fetch_valid;
  logic [15:0] cache_fetch_data;
  logic [15:0] cache_demand_count;
  logic [15:0] cache_fill_count;
  logic        cache_idle;

  vsc_cache #(
    .FETCH_DEPTH (FETCH_DEPTH)
  ) u_cache (
    .clk                (clk),
    .rst_n              (rst_n),
    .announce_valid     (announce_valid),
    .announce_ready     (announce_ready),
    .announce_volume    (announce_volume),
    .announce_brick     (announce_brick),
    .announce_mask      (announce_mask),
    .announce_dims      (announce_dims),
    .use_valid          (use_valid),
    .use_used           (use_used),
    .use_pop            (use_pop),
    .neighbour_valid    (neighbour_valid),
    .neighbour_resident (neighbour_resident),
    .neighbour_slot     (neighbour_slot),
    .demand_valid       (demand_valid),
    .demand_neighbour   (demand_neighbour),
    .reference_add      (reference_add),
    .reference_release  (reference_release),
    .brick_end          (brick_end),
    .brick_end_ready    (brick_end_ready),
    .volume_accept      (volume_accept),
    .volume_ready       (volume_ready),
    .fetch_valid        (cache_fetch_valid),
    .fetch_data         (cache_fetch_data),
    .fetch_ready        (fetch_ready_q),
    .fill_valid         (fill_valid_q),
    .fill_slot          (fill_slot_q),
    .fill_beat          (fill_beat_q),
    .bist_done          (bist_done_q),
    .demand_count       (cache_demand_count),
    .fill_count         (cache_fill_count),
    .idle               (cache_idle)
  );

  // ============================================================================
  // Texture addressing and fetch queue
  // ============================================================================
  logic        queue_push;
  logic [83:0] queue_entry;
  logic        queue_full;
  logic        queue_pop;
  logic        queue_valid;
  logic [83:0] queue_head;
  logic        texaddr_idle;
  logic        fetchq_idle;

  vsc_texaddr u_texaddr (
    .clk                (clk),
    .rst_n              (rst_n),
    .sample_valid       (sample_valid),
    .sample_ready       (sample_ready),
    .sample_kind        (sample_kind),
    .sample_data        (sample_data),
    .neighbour_valid    (neighbour_valid),
    .neighbour_resident (neighbour_resident),
    .neighbour_slot     (neighbour_slot),
    .demand_valid       (demand_valid),
    .demand_neighbour   (demand_neighbour),
    .reference_add      (reference_add),
    .brick_end          (brick_end),
    .brick_end_ready    (brick_end_ready),
    .volume_accept      (volume_accept),
    .volume_ready       (volume_ready),
    .queue_push         (queue_push),
    .queue_entry        (queue_entry),
    .queue_full         (queue_full),
    .idle               (texaddr_idle)
  );

  vsc_fetchq #(
    .FETCH_DEPTH (FETCH_DEPTH)
  ) u_fetchq (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (queue_push),
    .push_entry (queue_entry),
    .full       (queue_full),
    .pop        (queue_pop),
    .head_valid (queue_valid),
    .head_entry (queue_head),
    .idle       (fetchq_idle)
  );

  // ============================================================================
  // Bank scheduler, voxel select and filter
  // ============================================================================
  logic        output_taken;
  logic        read_valid;
  logic        read_last;
  logic [1:0]  read_kind;
  logic [39:0] read_data;
  logic [1:0]  read_cycle;
  logic [9:0]  read_axis;
  logic [63:0] bank0_word;
  logic [63:0] bank1_word;
  logic [1:0]  bank_bist_fail;
  logic        banksched_idle;

  vsc_banksched u_banksched (
    .clk               (clk),
    .rst_n             (rst_n),
    .queue_valid       (queue_valid),
    .queue_entry       (queue_head),
    .queue_pop         (queue_pop),
    .reference_release (reference_release),
    .fill_valid        (fill_valid_q),
    .fill_data         (fill_data_q),
    .fill_address      ({fill_slot_q, fill_beat_q}),
    .bist_en           (bist_en_q),
    .bist_men          (bist_men_q),
    .bist_wen          (bist_wen_q),
    .bist_ren          (bist_ren_q),
    .bist_addr         (bist_addr_q),
    .bist_data         (bist_data_q),
    .bist_compare      (bist_compare_q),
    .bist_clear        (bist_clear_q),
    .bist_fail         (bank_bist_fail),
    .output_taken      (output_taken),
    .read_valid        (read_valid),
    .read_last         (read_last),
    .read_kind         (read_kind),
    .read_data         (read_data),
    .read_cycle        (read_cycle),
    .read_axis         (read_axis),
    .bank0_word        (bank0_word),
    .bank1_word        (bank1_word),
    .idle              (banksched_idle)
  );

  logic                      voxel_valid;
  logic [1:0]                voxel_kind;
  logic [39:0]               voxel_data;
  logic [63:0]               voxels;

  vsc_voxsel u_voxsel (
    .clk         (clk),
    .rst_n       (rst_n),
    .read_valid  (read_valid),
    .read_last   (read_last),
    .read_kind   (read_kind),
    .read_data   (read_data),
    .read_cycle  (read_cycle),
    .read_axis   (read_axis),
    .bank0_word  (bank0_word),
    .bank1_word  (bank1_word),
    .voxel_valid (voxel_valid),
    .voxel_kind  (voxel_kind),
    .voxel_data  (voxel_data),
    .voxels      (voxels)
  );

  logic                      filtered_valid;
  logic                      filtered_ready;
  logic [1:0]                filtered_kind;
  logic [FILTERED_WIDTH-1:0] filtered_data;

  vsc_filter u_filter (
    .clk            (clk),
    .rst_n          (rst_n),
    .voxel_valid    (voxel_valid),
    .voxel_kind     (voxel_kind),
    .voxel_data     (voxel_data),
    .voxels         (voxels),
    .filtered_valid (filtered_valid),
    .filtered_ready (filtered_ready),
    .filtered_kind  (filtered_kind),
    .filtered_data  (filtered_data),
    .output_taken   (output_taken)
  );

  // ============================================================================
  // Classification
  // ============================================================================
  logic                      classified_valid;
  logic                      classified_ready;
  logic [1:0]                classified_kind;
  logic [FILTERED_WIDTH-1:0] classified_data;
  logic                      table_bist_fail;
  logic                      classify_idle;

  vsc_classify u_classify (
    .clk               (clk),
    .rst_n             (rst_n),
    .filtered_valid    (filtered_valid),
    .filtered_ready    (filtered_ready),
    .filtered_kind     (filtered_kind),
    .filtered_data     (filtered_data),
    .classified_valid  (classified_valid),
    .classified_ready  (classified_ready),
    .classified_kind   (classified_kind),
    .classified_data   (classified_data),
    .bist_en           (bist_en_q),
    .bist_enable       (bist_men_q),
    .bist_write_enable (bist_wen_q),
    .bist_read_enable  (bist_ren_q),
    .bist_addr         (bist_addr_q),
    .bist_data         (bist_data_q),
    .bist_compare      (bist_compare_q),
    .bist_clear        (bist_clear_q),
    .bist_fail         (table_bist_fail),
    .idle              (classify_idle)
  );

  // ============================================================================
  // Blend and tile drain
  // ============================================================================
  logic         drain_request;
  logic [15:0]  drain_request_tile;
  logic [255:0] drain_written;
  logic         drain_done;
  logic         port_a_free;
  logic         port_b_free;
  logic         drain_a_read;
  logic [7:0]   drain_a_pixel;
  logic         drain_b_read;
  logic [7:0]   drain_b_pixel;
  logic [31:0]  capture_a;
  logic [31:0]  capture_b;
  logic         tile_bist_fail;
  logic         blend_idle;

  vsc_blend u_blend (
    .clk               (clk),
    .rst_n             (rst_n),
    .classified_valid  (classified_valid),
    .classified_ready  (classified_ready),
    .classified_kind   (classified_kind),
    .classified_data   (classified_data),
    .drain_request     (drain_request),
    .drain_tile        (drain_request_tile),
    .drain_written     (drain_written),
    .drain_done        (drain_done),
    .port_a_free       (port_a_free),
    .port_b_free       (port_b_free),
    .drain_a_read      (drain_a_read),
    .drain_a_pixel     (drain_a_pixel),
    .drain_b_read      (drain_b_read),
    .drain_b_pixel     (drain_b_pixel),
    .capture_a         (capture_a),
    .capture_b         (capture_b),
    .bist_en           (bist_en_q),
    .bist_port_b       (bist_port_b_q),
    .bist_enable       (bist_men_q),
    .bist_write_enable (bist_wen_q),
    .bist_read_enable  (bist_ren_q),
    .bist_addr         (bist_addr_q),
    .bist_data         (bist_data_q),
    .bist_compare      (bist_compare_q),
    .bist_clear        (bist_clear_q),
    .bist_fail         (tile_bist_fail),
    .idle              (blend_idle)
  );

  logic        beat_valid;
  logic        beat_take;
  logic [63:0] beat_data;
  logic        beat_last;
  logic [15:0] beat_tile;
  logic        tiledrain_idle;

  vsc_tiledrain u_tiledrain (
    .clk           (clk),
    .rst_n         (rst_n),
    .drain_request (drain_request),
    .drain_tile    (drain_request_tile),
    .drain_written (drain_written),
    .drain_done    (drain_done),
    .port_a_free   (port_a_free),
    .port_b_free   (port_b_free),
    .drain_a_read  (drain_a_read),
    .drain_a_pixel (drain_a_pixel),
    .drain_b_read  (drain_b_read),
    .drain_b_pixel (drain_b_pixel),
    .capture_a     (capture_a),
    .capture_b     (capture_b),
    .beat_valid    (beat_valid),
    .beat_take     (beat_take),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_tile     (beat_tile),
    .idle          (tiledrain_idle)
  );

  // ============================================================================
  // Output registers
  // ============================================================================
  // A beat leaves only while the registered copy of the receiver's ready is
  // high, because ready promises room for the beats already in flight.
  assign beat_take = beat_valid && drain_ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid  <= 1'b0;
      fetch_data   <= '0;
      drain_valid  <= 1'b0;
      drain_last   <= 1'b0;
      drain_tile   <= '0;
      bist_fail    <= '0;
      pipe_idle    <= 1'b0;
      demand_count <= '0;
      fill_count   <= '0;
    end else begin
      fetch_valid  <= cache_fetch_valid;
      drain_valid  <= beat_take;
      bist_fail    <= {tile_bist_fail, table_bist_fail, bank_bist_fail};
      pipe_idle    <= work_idle && raster_idle && cache_idle && texaddr_idle && fetchq_idle
                   && banksched_idle && classify_idle && blend_idle && tiledrain_idle
                   && !work_valid_q && !poly_valid_q && !fill_valid_q
                   && !fetch_valid && !drain_valid;
      demand_count <= cache_demand_count;
      fill_count   <= cache_fill_count;

      if (cache_fetch_valid) begin
        fetch_data <= cache_fetch_data;
      end

      if (beat_take) begin
        drain_last <= beat_last;
        drain_tile <= beat_tile;
      end

      fetch_depth_range : assert (FETCH_DEPTH >= 8 && FETCH_DEPTH <= 24);

      // A BIST start is refused while any fetch is queued or outstanding, so
      // no fill beat can meet the macros in BIST mode.
      fill_in_bist : assert (!(fill_valid_q && bist_en_q));
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      drain_data <= beat_data;
    end
  end

endmodule
