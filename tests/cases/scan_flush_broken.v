// -----------------------------------------------------------------------------
// scan_flush_broken.v    Hand-made 16-chain netlist with two chain faults
// -----------------------------------------------------------------------------

// Sixteen chains of three scan flops between link_in_data[i] and
// link_out_data[i]. Chain 6 inverts between its first and second flop, and
// the last flop of chain 11 takes its scan input from a tie, so the scan
// flush check must fail on chains 6 and 11.
module kerrville_xpt (
  input  wire  [15:0] link_in_data,
  input  wire         link_in_fs,
  input  wire         link_in_clk,
  input  wire         field_marker,
  output wire  [15:0] link_out_data,
  output wire         link_out_fs,
  output wire         link_out_clk,
  input  wire         spi_sclk,
  input  wire         spi_cs_n,
  inout  wire  [3:0]  spi_io,
  output wire         irq,
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire         scan_clk
);

  wire tie_low;

  assign link_out_fs  = 1'b0;
  assign link_out_clk = scan_clk;
  assign irq          = 1'b0;

  sg13g2_tielo u_tie (.L_LO(tie_low));

  for (genvar chain = 0; chain < 16; chain++) begin : gen_chain
    wire [2:0] q;
    wire       second_in;
    wire       third_in;

    if (chain == 6) begin : g_inverted
      sg13g2_inv_1 u_fault (.A(q[0]), .Y(second_in));
    end else begin : g_straight
      assign second_in = q[0];
    end

    if (chain == 11) begin : g_cut
      assign third_in = tie_low;
    end else begin : g_joined
      assign third_in = q[1];
    end

    sg13g2_sdfrbpq_1 u_first  (.CLK(scan_clk), .D(tie_low), .SCD(link_in_data[chain]), .SCE(scan_en), .RESET_B(rst_n), .Q(q[0]));
    sg13g2_sdfrbpq_1 u_second (.CLK(scan_clk), .D(tie_low), .SCD(second_in), .SCE(scan_en), .RESET_B(rst_n), .Q(q[1]));
    sg13g2_sdfrbpq_1 u_third  (.CLK(scan_clk), .D(tie_low), .SCD(third_in), .SCE(scan_en), .RESET_B(rst_n), .Q(q[2]));
    assign link_out_data[chain] = q[2];
  end

endmodule
