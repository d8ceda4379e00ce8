// -----------------------------------------------------------------------------
// gating_share_ungated.v    Netlist with too few gated flip-flops
// -----------------------------------------------------------------------------

// Four of ten flip-flops sit behind the clock gate (40%), so the gating
// share check must fail on it.
module gating_share_ungated (core_clk, scan_clk, test_mode, scan_en, enable, d, q);
  input core_clk;
  input scan_clk;
  input test_mode;
  input scan_en;
  input enable;
  input [9:0] d;
  output [9:0] q;
  wire root;
  wire root_buffered;
  wire gated;

  sg13g2_mux2_1 \u_core.u_core_clock_mux.u_mux  (.A0(core_clk), .A1(scan_clk), .S(test_mode), .X(root));
  sg13g2_buf_2 clock_buffer (.A(root), .X(root_buffered));
  sg13g2_slgcp_1 \u_core.u_unit.u_gate.u_cell  (.CLK(root_buffered), .GATE(enable), .SCE(scan_en), .GCLK(gated));

  sg13g2_dfrbpq_1 \u_core.u_unit.gated_0  (.CLK(gated), .D(d[0]), .RESET_B(test_mode), .Q(q[0]));
  sg13g2_dfrbpq_1 \u_core.u_unit.gated_1  (.CLK(gated), .D(d[1]), .RESET_B(test_mode), .Q(q[1]));
  sg13g2_dfrbpq_1 \u_core.u_unit.gated_2  (.CLK(gated), .D(d[2]), .RESET_B(test_mode), .Q(q[2]));
  sg13g2_dfrbpq_1 \u_core.u_unit.gated_3  (.CLK(gated), .D(d[3]), .RESET_B(test_mode), .Q(q[3]));
  sg13g2_dfrbpq_1 \u_core.u_other.free_4  (.CLK(root_buffered), .D(d[4]), .RESET_B(test_mode), .Q(q[4]));
  sg13g2_dfrbpq_1 \u_core.u_other.free_5  (.CLK(root_buffered), .D(d[5]), .RESET_B(test_mode), .Q(q[5]));
  sg13g2_dfrbpq_1 \u_core.u_other.free_6  (.CLK(root), .D(d[6]), .RESET_B(test_mode), .Q(q[6]));
  sg13g2_dfrbpq_1 \u_core.u_other.free_7  (.CLK(root), .D(d[7]), .RESET_B(test_mode), .Q(q[7]));
  sg13g2_dfrbpq_1 \u_core.u_other.free_8  (.CLK(root), .D(d[8]), .RESET_B(test_mode), .Q(q[8]));
  sg13g2_sdfrbpq_1 \u_core.u_other.free_9  (.CLK(root), .D(d[9]), .SCD(d[8]), .SCE(scan_en), .RESET_B(test_mode), .Q(q[9]));
endmodule
