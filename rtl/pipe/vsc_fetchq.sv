// ============================================================================
// vsc_fetchq.sv : queue of sample read requests
// ============================================================================

module vsc_fetchq #(
  parameter int FETCH_DEPTH = 16,
  parameter int ENTRY_WIDTH = 84
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   push,
  input  logic [ENTRY_WIDTH-1:0] push_entry,
  output logic                   full,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [ENTRY_WIDTH-1:0] head_entry,
  output logic                   idle
);

  logic                             empty;
  logic [$clog2(FETCH_DEPTH+1)-1:0] count;

  vsc_fifo #(
    .WIDTH (ENTRY_WIDTH),
    .DEPTH (FETCH_DEPTH)
  ) u_storage (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push),
    .push_data (push_entry),
    .pop       (pop),
    .head_data (head_entry),
    .empty     (empty),
    .full      (full),
    .count     (count)
  );

  assign head_valid = !empty;
  assign idle       = empty;

  logic unused_count;
  assign unused_count = ^count;

endmodule
