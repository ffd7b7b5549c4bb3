// ============================================================================
// vsc_pkg.sv : shared widths, opcodes and token kinds
// ============================================================================

package vsc_pkg;

  // ----------------------------------------------------------------------------
  // Command opcodes, cmd_data[63:60]
  // ----------------------------------------------------------------------------
  localparam logic [3:0] OPCODE_VIEW      = 4'd1;
  localparam logic [3:0] OPCODE_VOLUME    = 4'd2;
  localparam logic [3:0] OPCODE_TABLE     = 4'd3;
  localparam logic [3:0] OPCODE_TILE      = 4'd4;
  localparam logic [3:0] OPCODE_FRAME_END = 4'd5;

  // ----------------------------------------------------------------------------
  // Work item kinds, top to pipe
  // ----------------------------------------------------------------------------
  localparam logic [2:0] WORK_VIEW       = 3'd0;
  localparam logic [2:0] WORK_TABLE      = 3'd1;
  localparam logic [2:0] WORK_TILE_START = 3'd2;
  localparam logic [2:0] WORK_BRICK      = 3'd3;
  localparam logic [2:0] WORK_TILE_END   = 3'd4;
  localparam logic [2:0] WORK_VOLUME     = 3'd5;

  // ----------------------------------------------------------------------------
  // Sample token kinds, raster to texture addressing
  // ----------------------------------------------------------------------------
  localparam logic [2:0] TOKEN_SAMPLE      = 3'd0;
  localparam logic [2:0] TOKEN_TILE_START  = 3'd1;
  localparam logic [2:0] TOKEN_TILE_END    = 3'd2;
  localparam logic [2:0] TOKEN_TABLE_WRITE = 3'd3;
  localparam logic [2:0] TOKEN_BRICK_END   = 3'd4;
  localparam logic [2:0] TOKEN_VOLUME      = 3'd5;

  // ----------------------------------------------------------------------------
  // Filtered token kinds, filter to classification
  // ----------------------------------------------------------------------------
  localparam logic [1:0] FILTERED_SAMPLE      = 2'd0;
  localparam logic [1:0] FILTERED_TILE_START  = 2'd1;
  localparam logic [1:0] FILTERED_TILE_END    = 2'd2;
  localparam logic [1:0] FILTERED_TABLE_WRITE = 2'd3;

  // ----------------------------------------------------------------------------
  // Widths
  // ----------------------------------------------------------------------------
  localparam int WORK_DATA_WIDTH   = 40;
  localparam int POLY_DATA_WIDTH   = 134;
  localparam int FETCH_DATA_WIDTH  = 16;
  localparam int SAMPLE_DATA_WIDTH = 53;
  localparam int FILTERED_WIDTH    = 40;
  localparam int PIPE_COUNT        = 4;
  localparam int PIPE_CHAINS       = 6;
  localparam int TOP_CHAINS        = 11;
  localparam int SCAN_CHAINS       = PIPE_COUNT * PIPE_CHAINS + TOP_CHAINS;

  // ----------------------------------------------------------------------------
  // Register map, APB byte offsets
  // ----------------------------------------------------------------------------
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_STATUS       = 12'h004;
  localparam logic [11:0] REG_BIST_CONTROL = 12'h008;
  localparam logic [11:0] REG_BIST_FAIL    = 12'h00C;
  localparam logic [11:0] REG_FRAME_COUNT  = 12'h010;
  localparam logic [11:0] REG_ERROR_COUNT  = 12'h014;
  localparam logic [11:0] REG_CONTROL      = 12'h018;
  localparam logic [11:0] REG_DEMAND_BASE  = 12'h020;
  localparam logic [11:0] REG_FILL_BASE    = 12'h030;

  localparam logic [31:0] DEVICE_ID = 32'h5653_4301;
  localparam logic [31:0] IDCODE    = 32'h1056_4301;

  // ----------------------------------------------------------------------------
  // BIST status codes
  // ----------------------------------------------------------------------------
  localparam logic [2:0] BIST_CODE_NONE        = 3'd0;
  localparam logic [2:0] BIST_CODE_FINISHED    = 3'd1;
  localparam logic [2:0] BIST_CODE_NOT_IDLE    = 3'd2;
  localparam logic [2:0] BIST_CODE_IN_PROGRESS = 3'd3;
  localparam logic [2:0] BIST_CODE_ABORTED     = 3'd4;

endpackage
