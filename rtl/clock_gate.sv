// -----------------------------------------------------------------------------
// clock_gate.sv    Latch-based clock gate on the kit cell
// -----------------------------------------------------------------------------

module clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The gate stays open while its domain is in reset. Silicon needs no edge
  // for an asynchronous reset, but a two-state simulation that starts flops at
  // random values, as the gate-level runs do, resets a flop only on an edge.
  // rst_n is released just after a clock edge, so the first gated edge after
  // release already follows enable.
  sg13g2_slgcp_1 u_cell (
    .GCLK (gated_clk),
    .GATE (enable | ~rst_n),
    .CLK  (clk),
    .SCE  (test_enable)
  );

endmodule
