// ============================================================================
// vsc_link_send.sv : top-side sending register of a pipe channel
// ============================================================================

module vsc_link_send #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clock_ready,

  input  logic             source_valid,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_ready,
  output logic             source_room,

  output logic             link_valid,
  output logic [WIDTH-1:0] link_data,
  input  logic             link_ready
);

  logic ready_copy;

  assign source_room  = ready_copy && clock_ready;
  assign source_ready = source_valid && source_room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_copy <= 1'b0;
      link_valid <= 1'b0;
    end else begin
      ready_copy <= link_ready;
      link_valid <= source_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (source_ready) begin
      link_data <= source_data;
    end
  end

endmodule
