// -----------------------------------------------------------------------------
// test_clock_mux.sv    Scan clock select at a functional clock root
// -----------------------------------------------------------------------------

module test_clock_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk
);

  sg13g2_mux2_1 u_mux (
    .X  (clk),
    .A0 (functional_clk),
    .A1 (scan_clk),
    .S  (test_mode)
  );

endmodule
