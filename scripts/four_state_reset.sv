// -----------------------------------------------------------------------------
// four_state_reset.sv    Chip harness: control outputs known after reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_harness;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam real CORE_NS      = 8.695;
  localparam real LINK_NS      = 10.172;
  localparam real SPI_HALF_NS  = 20.0;
  localparam real RESET_NS     = 2000.0;
  localparam real READY_US     = 200.0;
  localparam int  FRAME        = 2048;
  localparam int  WINDOW_EDGES = 2 * FRAME + 256;
  localparam int  REPORT_LIMIT = 10;

  localparam logic [6:0] ID_ADDRESS = 7'h00;

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------

  logic        core_clk     = 1'b0;
  logic        link_in_clk  = 1'b0;
  logic        scan_clk     = 1'b0;
  logic        spi_sclk     = 1'b0;
  logic        spi_cs_n     = 1'b1;
  logic        rst_n        = 1'b1;
  logic        test_mode    = 1'b0;
  logic        scan_en      = 1'b0;
  logic        field_marker = 1'b0;
  logic        link_in_fs   = 1'b0;
  logic [15:0] link_in_data = '0;
  logic        host_drive   = 1'b0;
  logic [3:0]  host_nibble  = '0;
  wire  [3:0]  spi_io;
  wire  [15:0] link_out_data;
  wire         link_out_fs;
  wire         link_out_clk;
  wire         irq;

  // No pull-ups: an undriven bus reads z, so a read that the chip does not
  // answer shows up.
  assign spi_io = host_drive ? host_nibble : 4'bzzzz;

  kerrville_xpt dut (
    .link_in_data  (link_in_data),
    .link_in_fs    (link_in_fs),
    .link_in_clk   (link_in_clk),
    .field_marker  (field_marker),
    .link_out_data (link_out_data),
    .link_out_fs   (link_out_fs),
    .link_out_clk  (link_out_clk),
    .spi_sclk      (spi_sclk),
    .spi_cs_n      (spi_cs_n),
    .spi_io        (spi_io),
    .irq           (irq),
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_clk      (scan_clk),
    .pm_pad        ()
  );

  // ---------------------------------------------------------------------------
  // Clocks and links
  // ---------------------------------------------------------------------------

  initial forever #(CORE_NS / 2.0) core_clk = ~core_clk;
  initial forever #(LINK_NS / 2.0) link_in_clk = ~link_in_clk;
  initial forever #20.0 scan_clk = ~scan_clk;

  int unsigned link_edge = 0;
  int unsigned noise     = 32'h1234_5678;

  always @(negedge link_in_clk) begin
    link_edge++;
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    link_in_data <= noise[15:0];
    link_in_fs   <= (link_edge % FRAME) == 100;
  end

  // ---------------------------------------------------------------------------
  // Unknown and undriven outputs
  // ---------------------------------------------------------------------------

  logic checking  = 1'b0;
  logic reading   = 1'b0;
  int   samples   = 0;
  int   unknowns  = 0;

  task automatic report_unknown(input string what, input logic [15:0] value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $display("FOUR_STATE unknown %s = %b at %0.1f ns", what, value, $realtime);
  endtask

  always @(link_in_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(link_out_data))
        report_unknown("link_out_data", link_out_data);
      if ($isunknown(link_out_fs))
        report_unknown("link_out_fs", 16'(link_out_fs));
      if ($isunknown(link_out_clk))
        report_unknown("link_out_clk", 16'(link_out_clk));
    end
  end

  // spi_io must float while the chip is not selected, so only x counts there.
  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(irq))
        report_unknown("irq", 16'(irq));
      if (!reading && spi_cs_n && (spi_io[0] === 1'bx || spi_io[1] === 1'bx
                                   || spi_io[2] === 1'bx || spi_io[3] === 1'bx))
        report_unknown("spi_io (not selected)", 16'(spi_io));
    end
  end

  // ---------------------------------------------------------------------------
  // SPI read
  // ---------------------------------------------------------------------------

  int reads         = 0;
  int unknown_reads = 0;

  task automatic spi_edge();
    #(SPI_HALF_NS) spi_sclk = 1'b1;
    #(SPI_HALF_NS) spi_sclk = 1'b0;
  endtask

  // Edges 1-2 command, 3-10 dummy, 11 status, 12-19 data. The chip changes
  // spi_io just after a rising edge, so each nibble is taken 1 ns before
  // the next rising edge.
  task automatic spi_read(input logic [6:0] address, output logic [3:0] status, output logic [31:0] data);
    logic [7:0]  command;
    logic [35:0] answer;
    command = {1'b1, address};
    spi_cs_n = 1'b0;
    reading = 1'b1;
    for (int edge_number = 1; edge_number <= 19; edge_number++) begin
      host_drive = edge_number <= 2;
      host_nibble = edge_number == 1 ? command[7:4] : command[3:0];
      #(SPI_HALF_NS - 1.0);
      if (edge_number >= 11) begin
        answer = {answer[31:0], spi_io};
        if ($isunknown(spi_io))
          report_unknown($sformatf("spi_io (read %02h, edge %0d)", address, edge_number), 16'(spi_io));
      end
      #1.0 spi_sclk = 1'b1;
      #(SPI_HALF_NS) spi_sclk = 1'b0;
    end
    host_drive = 1'b0;
    #(SPI_HALF_NS) spi_cs_n = 1'b1;
    #(4.0 * SPI_HALF_NS);
    reading = 1'b0;
    status = answer[35:32];
    data = answer[31:0];
    reads++;
    if ($isunknown(answer))
      unknown_reads++;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    logic [3:0]  status;
    logic [31:0] value;
    real         ready_ns;
    logic [31:0] id;
    int          window_end;
    logic        ready;
    logic        start_unknown;

    // Unknown start, then rst_n applied and released
    #(10.0 * LINK_NS);
    start_unknown = $isunknown({irq, link_out_fs, link_out_data});
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;

    // The sweep has ended when SPI_STATUS shows core and link ready.
    ready = 1'b0;
    while (!ready && $realtime < 1000.0 * READY_US) begin
      spi_read(7'h02, status, value);
      ready = value[1:0] === 2'b11;
    end
    ready_ns = $realtime;
    if (!ready) begin
      $display("FOUR_STATE summary start %b ready no samples %0d unknown %0d reads %0d unknown_reads %0d",
               start_unknown, samples, unknowns, reads, unknown_reads);
      $finish;
    end

    // Two frames of outputs, with SPI-domain and core registers read
    checking = 1'b1;
    window_end = link_edge + WINDOW_EDGES;
    spi_read(ID_ADDRESS, status, id);
    spi_read(7'h10, status, value);
    spi_read(7'h11, status, value);
    spi_read(7'h14, status, value);
    spi_read(7'h16, status, value);
    spi_read(7'h1D, status, value);
    wait (link_edge >= window_end);

    $display("FOUR_STATE summary start %b ready %0.1f samples %0d unknown %0d reads %0d unknown_reads %0d id %08h",
             start_unknown, ready_ns, samples, unknowns, reads, unknown_reads, id);
    $finish;
  end

endmodule
