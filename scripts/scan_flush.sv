// -----------------------------------------------------------------------------
// scan_flush.sv    Chip harness: shift patterns through the scan chains
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_flush_harness;

  import scan_flush_settings::*;

  localparam real SCAN_NS = 40.0;
  localparam int  CHAINS  = 16;

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------

  logic        scan_clk     = 1'b0;
  logic [15:0] link_in_data = '0;
  wire  [3:0]  spi_io;
  wire  [15:0] link_out_data;
  wire         link_out_fs;
  wire         link_out_clk;
  wire         irq;

  // Shift mode: test clocking, chains shifting, functional clocks stopped
  kerrville_xpt dut (
    .link_in_data  (link_in_data),
    .link_in_fs    (1'b0),
    .link_in_clk   (1'b0),
    .field_marker  (1'b0),
    .link_out_data (link_out_data),
    .link_out_fs   (link_out_fs),
    .link_out_clk  (link_out_clk),
    .spi_sclk      (1'b0),
    .spi_cs_n      (1'b1),
    .spi_io        (spi_io),
    .irq           (irq),
    .core_clk      (1'b0),
    .rst_n         (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_clk      (scan_clk),
    .pm_pad        ()
  );

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------

  // 0011 repeated fills every chain; then each chain gets a single marker,
  // chain i in cycle FLUSH_CYCLES + i, in a field of zeros.
  function automatic logic scan_bit(int cycle, int chain);
    if (cycle < FLUSH_CYCLES)
      return cycle % 4 >= 2;
    return cycle == FLUSH_CYCLES + chain;
  endfunction

  // Inputs change at the falling edge before the rising edge that shifts
  // them in; outputs are read at the next falling edge.
  initial begin
    for (int cycle = 0; cycle < FLUSH_CYCLES + MARKER_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        link_in_data[chain] = scan_bit(cycle, chain);
      #(SCAN_NS / 2.0) scan_clk = 1'b1;
      #(SCAN_NS / 2.0) scan_clk = 1'b0;
      $display("SCAN %0d %b", cycle, link_out_data);
    end
    $display("SCAN done");
    $finish;
  end

endmodule
