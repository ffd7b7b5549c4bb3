// ============================================================================
// vsc_tb_sram_pkg.sv : shared state of the SRAM macro models
// ============================================================================

`timescale 1ns/1ps

package vsc_tb_sram_pkg;

  // ----------------------------------------------------------------------------
  // Fault injection, set by the testbench
  // ----------------------------------------------------------------------------
  bit    fault_active        = 1'b0;
  string fault_macro         = "";
  int    fault_bit           = 0;
  bit    fault_value         = 1'b0;
  bit    fault_coupled       = 1'b0;
  int    fault_epoch         = 0;
  int    fault_claims        = 0;
  int    fault_claimed_index = -1;

  // every macro instance with its index, registered at time 0
  string macro_paths   [$];
  int    macro_indices [$];

  // ----------------------------------------------------------------------------
  // Datasheet rule checks and their results
  // ----------------------------------------------------------------------------
  bit    checks_armed        = 1'b0;
  int    rule_errors         = 0;
  int    collisions          = 0;
  int    bist_reads          = 0;

  // ----------------------------------------------------------------------------
  // Clock edges at each macro, by BIST_FAIL index
  // ----------------------------------------------------------------------------
  int    clock_edges [16];

  // ----------------------------------------------------------------------------
  // Macro index as BIST_FAIL numbers it
  // ----------------------------------------------------------------------------
  // The index is 4*pipe + macro (0 bank 0, 1 bank 1, 2 table, 3 tile). The pipe
  // comes from the u_pipeN level of the instance path and the bank from the last
  // "bank" in the path followed by a digit. Returns -1 when the path says neither.
  function automatic int digit_after(string path, string key);
    int result;
    result = -1;
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        int position;
        position = i + key.len();
        if (position < path.len() && path[position] == "_")
          position++;
        if (position < path.len() && path[position] >= "0" && path[position] <= "9")
          result = int'(path[position]) - int'("0");
      end
    end
    return result;
  endfunction

  function automatic int macro_index(string path, int kind);
    int pipe;
    int macro;
    pipe = digit_after(path, "u_pipe");
    if (kind >= 2)
      macro = kind;
    else
      macro = digit_after(path, "bank");
    if (pipe < 0 || pipe > 3 || macro < 0 || macro > 3)
      return -1;
    return 4 * pipe + macro;
  endfunction

  // ----------------------------------------------------------------------------
  // Fault selector: a decimal BIST_FAIL index or a part of the instance path
  // ----------------------------------------------------------------------------
  function automatic bit fault_selects(string path, int index);
    bit numeric;
    numeric = fault_macro.len() > 0;
    foreach (fault_macro[i])
      if (fault_macro[i] < "0" || fault_macro[i] > "9")
        numeric = 1'b0;
    if (numeric)
      return index >= 0 && index == fault_macro.atoi();
    if (fault_macro.len() == 0)
      return 1'b0;
    for (int i = 0; i + fault_macro.len() <= path.len(); i++)
      if (path.substr(i, i + fault_macro.len() - 1) == fault_macro)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void count_clock_edge(int index);
    if (index >= 0)
      clock_edges[index]++;
  endfunction

  function automatic void rule_error(string path, string message);
    rule_errors++;
    if (rule_errors <= 10)
      $display("BENCH FAIL %s: %s at %0t", path, message, $time);
  endfunction

endpackage
