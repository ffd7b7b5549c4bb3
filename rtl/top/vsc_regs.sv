// ============================================================================
// vsc_regs.sv : core-domain register file behind the APB bridge
// ============================================================================

module vsc_regs
  import vsc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic [11:0] request_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] request_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        request_write,
  output logic        acknowledge,
  output logic [31:0] response_data,

  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_passed,
  input  logic [2:0]  bist_code,
  input  logic [15:0] bist_fail,
  input  logic        system_idle,
  input  logic [15:0] frame_count,
  input  logic [15:0] reserved_count,
  input  logic [15:0] axi_error_count,
  input  logic [15:0] demand_count [4],
  input  logic [15:0] fill_count [4],

  output logic        bist_start,
  output logic        brick_only
);

  // --------------------------------------------------------------------------
  // Request synchronizer
  // --------------------------------------------------------------------------

  // Reset high: a request counts only once it has been seen low after reset.
  logic request_sync;

  vsc_sync #(.RESET_VALUE(1'b1)) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  logic armed;
  logic take;

  assign take = request_sync && armed && !acknowledge;

  // --------------------------------------------------------------------------
  // Read mux
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (request_address[11:2])
      REG_ID[11:2]:           read_value = DEVICE_ID;
      REG_STATUS[11:2]:       read_value = {24'd0, bist_code, bist_done, bist_passed,
                                            system_idle, bist_running, 1'b1};
      REG_BIST_FAIL[11:2]:    read_value = {16'd0, bist_fail};
      REG_FRAME_COUNT[11:2]:  read_value = {16'd0, frame_count};
      REG_ERROR_COUNT[11:2]:  read_value = {axi_error_count, reserved_count};
      REG_CONTROL[11:2]:      read_value = {31'd0, brick_only};
      10'h008:                read_value = {16'd0, demand_count[0]};
      10'h009:                read_value = {16'd0, demand_count[1]};
      10'h00A:                read_value = {16'd0, demand_count[2]};
      10'h00B:                read_value = {16'd0, demand_count[3]};
      10'h00C:                read_value = {16'd0, fill_count[0]};
      10'h00D:                read_value = {16'd0, fill_count[1]};
      10'h00E:                read_value = {16'd0, fill_count[2]};
      10'h00F:                read_value = {16'd0, fill_count[3]};
      default:                read_value = 32'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Handshake and writes
  // --------------------------------------------------------------------------

  // The response has no reset. The bridge may still sample the acknowledge
  // high for two pclk edges after a core reset clears it, and must then load
  // the word of its own access.
  always_ff @(posedge clk) begin
    if (take) begin
      response_data <= read_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed       <= 1'b0;
      acknowledge <= 1'b0;
      bist_start  <= 1'b0;
      brick_only  <= 1'b0;
    end else begin
      bist_start <= 1'b0;

      if (!request_sync) begin
        armed       <= 1'b1;
        acknowledge <= 1'b0;
      end

      if (take) begin
        acknowledge <= 1'b1;
        if (request_write && (request_address == REG_BIST_CONTROL)) begin
          bist_start <= request_data[0];
        end
        if (request_write && (request_address == REG_CONTROL)) begin
          brick_only <= request_data[0];
        end
      end
    end
  end

endmodule
