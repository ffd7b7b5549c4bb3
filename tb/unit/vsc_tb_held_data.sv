// ============================================================================
// vsc_tb_held_data.sv : held data stable while its qualifier can be seen
// ============================================================================

`timescale 1ns/1ps

// Data may change only once its qualifier has been low for two receiving
// edges, so that the receiver's synchronizer can no longer show it high,
// either while the qualifier stays low or at the instant it rises again. A
// receiver in reset takes nothing. An edge within the setup time after the
// qualifier fell is not counted.
module vsc_tb_held_data #(
  parameter int  WIDTH    = 1,
  parameter real SETUP_NS = 0.3
) (
  input logic             enable,
  input logic             clk,
  input logic             receiver_rst_n,
  input logic             qualifier,
  input logic [WIDTH-1:0] data
);

  event  violation;
  string message;

  real rise      = -1.0;
  real fall      = -1.0;
  int  low_edges = 0;

  always @(posedge qualifier)
    rise = $realtime;

  always @(negedge qualifier) begin
    fall      = $realtime;
    low_edges = 0;
  end

  always @(posedge clk)
    if (qualifier === 1'b0 && $realtime - fall >= SETUP_NS)
      low_edges++;

  // judged a picosecond later, once a qualifier changing at the same instant
  // has settled
  always @(data) begin
    real changed;
    bit  receiver_reset;
    changed        = $realtime;
    receiver_reset = receiver_rst_n !== 1'b1;
    #0.001;
    if (enable && !receiver_reset &&
        !((qualifier === 1'b0 || rise == changed) && low_edges >= 2)) begin
      message = $sformatf("changed to %h with the qualifier %b, low for %0d receiving edges", data,
                          qualifier, low_edges);
      -> violation;
    end
  end

endmodule
