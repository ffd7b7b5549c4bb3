// ============================================================================
// vsc_tb_crossing.sv : four-state model of a clock-domain crossing
// ============================================================================

`timescale 1ns/1ps

// window is high for the setup time before each rising edge of clk. A change
// of source inside it reaches that edge as X, because the receiving flops
// may each take either level. A synchronizer's first stage settles to one
// level instead, so a SYNCHRONIZED crossing passes the old or the new level
// at random. After the edge the receiver sees source again.
module vsc_tb_crossing #(
  parameter int WIDTH        = 1,
  parameter bit SYNCHRONIZED = 1'b0
) (
  input  logic             window,
  input  logic             clk,
  input  logic [WIDTH-1:0] source,
  output logic [WIDTH-1:0] seen
);

  int late_changes = 0;

  always @(source) begin
    if (!window) begin
      seen = source;
    end else begin
      late_changes++;
      if (!SYNCHRONIZED)
        seen = 'x;
      else if ($urandom % 2)
        seen = source;
    end
  end

  always @(posedge clk)
    seen <= source;

endmodule
