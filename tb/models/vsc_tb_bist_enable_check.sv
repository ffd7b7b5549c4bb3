// ============================================================================
// vsc_tb_bist_enable_check.sv : SRAM BIST_EN change rule check
// ============================================================================

`timescale 1ns/1ps

module vsc_tb_bist_enable_check (
  input  logic clk,
  input  logic bist_en,
  input  logic functional,
  input  logic enabled
);

  import vsc_tb_sram_pkg::*;

  bit started;
  bit last_bist_en;
  bit last_enabled;
  bit after_change;

  // An enabled cycle on the edge that sees the change, on the edge before it
  // or on the edge after it breaks the datasheet rule.
  always @(posedge clk) begin
    bit changed;
    changed = started && bist_en != last_bist_en;
    if (checks_armed && changed && (enabled || last_enabled))
      rule_error($sformatf("%m"), "BIST_EN changed next to an enabled cycle");
    if (checks_armed && after_change && enabled)
      rule_error($sformatf("%m"), "enabled cycle right after a BIST_EN change");
    if (checks_armed && bist_en && functional)
      rule_error($sformatf("%m"), "functional access while BIST_EN is high");
    after_change = changed;
    last_bist_en = bist_en;
    last_enabled = enabled;
    started      = 1'b1;
  end

endmodule
