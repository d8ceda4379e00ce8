// -----------------------------------------------------------------------------
// bist_fault.sv    Stuck-at cells in three SRAM models for BIST
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// Bound into every macro of the three kinds. The instance path picks the one
// faulty macro of each kind, so the same file serves the RTL and the flat
// netlists. The cell is forced only while BIST owns the macro, because a fault
// in functional use would corrupt routed samples before BIST starts.
module bist_fault #(
  parameter string PLACE   = "",
  parameter int    ADDRESS = 0,
  parameter int    BIT     = 0,
  parameter bit    VALUE   = 1'b1
) (
  input wire clk,
  input wire bist_enable
);

  string path = $sformatf("%m");
  bit    armed = 1'b0;

  function automatic bit contains(string text, string part);
    for (int index = 0; index + part.len() <= text.len(); index++)
      if (text.substr(index, index + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    armed = $test$plusargs("bist_fault") && contains(path, PLACE);
    if (armed)
      $display("BIST_FAULT %s: word %0d bit %0d stuck at %0d", path, ADDRESS, BIT, VALUE);
  end

  always @(negedge clk)
    if (armed && bist_enable === 1'b1)
      i_SRAM_1P_behavioral_bm_bist.memory[ADDRESS][BIT] = VALUE;

endmodule

bind RM_IHPSG13_1P_512x32_c2_bm_bist bist_fault #(
  .PLACE   ("gen_bank[1]"),
  .ADDRESS (37),
  .BIT     (5),
  .VALUE   (1'b1)
) u_bist_fault (
  .clk         (A_BIST_CLK),
  .bist_enable (A_BIST_EN)
);

bind RM_IHPSG13_1P_512x16_c2_bm_bist bist_fault #(
  .PLACE   ("gen_map[3]"),
  .ADDRESS (300),
  .BIT     (9),
  .VALUE   (1'b0)
) u_bist_fault (
  .clk         (A_BIST_CLK),
  .bist_enable (A_BIST_EN)
);

bind RM_IHPSG13_1P_256x64_c2_bm_bist bist_fault #(
  .PLACE   ("u_mirror"),
  .ADDRESS (200),
  .BIT     (63),
  .VALUE   (1'b1)
) u_bist_fault (
  .clk         (A_BIST_CLK),
  .bist_enable (A_BIST_EN)
);
