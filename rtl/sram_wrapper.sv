// -----------------------------------------------------------------------------
// sram_wrapper.sv    Single-port kit SRAM with output register and BIST
// -----------------------------------------------------------------------------

module sram_wrapper #(
  parameter int WORDS = 512,
  parameter int BITS  = 32
) (
  input  logic                     clk,
  input  logic                     enable,
  input  logic                     write,
  input  logic [$clog2(WORDS)-1:0] address,
  input  logic [BITS-1:0]          write_data,
  output logic [BITS-1:0]          read_data,
  input  logic [13:0]              bist_command,
  output logic                     bist_fail
);

  localparam int ADDRESS_BITS = $clog2(WORDS);

  logic                    bist_select;
  logic                    bist_enable;
  logic                    bist_write;
  logic                    bist_read;
  logic [ADDRESS_BITS-1:0] bist_address;
  logic [BITS-1:0]         bist_write_data;
  logic [BITS-1:0]         macro_data;
  logic                    macro_read;
  logic                    read_pending;
  logic                    read_clk;
  logic                    scan_enable_tie;
  logic                    collar_busy;
  logic                    wrapper_clk;

  // The scan flow reconnects this tie to scan_en, because the wrapper has no
  // test enable port and the registers must shift with the rest of the chain.
  // Every clock gate of the wrapper and its collar takes it.
  sg13g2_tielo u_scan_enable_tie (
    .L_LO (scan_enable_tie)
  );

  // ---------------------------------------------------------------------------
  // Wrapper clock
  // ---------------------------------------------------------------------------

  // The output register and the collar share one gate, open for an access,
  // for the cycle after a read and while the collar is busy (BIST, or the
  // core in reset). The macro stays on the ungated clock, where the idle
  // SRAM check samples its enables.
  clock_gate u_wrapper_gate (
    .clk         (clk),
    .rst_n       (1'b1),
    .enable      (enable | read_pending | collar_busy),
    .test_enable (scan_enable_tie),
    .gated_clk   (wrapper_clk)
  );

  // ---------------------------------------------------------------------------
  // BIST collar
  // ---------------------------------------------------------------------------

  bist_collar #(
    .WORDS (WORDS),
    .BITS  (BITS)
  ) u_collar (
    .clk             (wrapper_clk),
    .test_enable     (scan_enable_tie),
    .bist_command    (bist_command),
    .read_data       (read_data),
    .bist_select     (bist_select),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .bist_fail       (bist_fail),
    .busy            (collar_busy)
  );

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  if (WORDS == 512 && BITS == 32) begin : g_512x32
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (enable),
      .A_WEN       (enable & write),
      .A_REN       (enable & ~write),
      .A_ADDR      (address),
      .A_DIN       (write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_data),
      .A_BM        ({BITS{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_select),
      .A_BIST_MEN  (bist_enable),
      .A_BIST_WEN  (bist_enable & bist_write),
      .A_BIST_REN  (bist_enable & bist_read),
      .A_BIST_ADDR (bist_address),
      .A_BIST_DIN  (bist_write_data),
      .A_BIST_BM   ({BITS{1'b1}})
    );
  end else if (WORDS == 512 && BITS == 16) begin : g_512x16
    RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (enable),
      .A_WEN       (enable & write),
      .A_REN       (enable & ~write),
      .A_ADDR      (address),
      .A_DIN       (write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_data),
      .A_BM        ({BITS{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_select),
      .A_BIST_MEN  (bist_enable),
      .A_BIST_WEN  (bist_enable & bist_write),
      .A_BIST_REN  (bist_enable & bist_read),
      .A_BIST_ADDR (bist_address),
      .A_BIST_DIN  (bist_write_data),
      .A_BIST_BM   ({BITS{1'b1}})
    );
  end else if (WORDS == 256 && BITS == 64) begin : g_256x64
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (enable),
      .A_WEN       (enable & write),
      .A_REN       (enable & ~write),
      .A_ADDR      (address),
      .A_DIN       (write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_data),
      .A_BM        ({BITS{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_select),
      .A_BIST_MEN  (bist_enable),
      .A_BIST_WEN  (bist_enable & bist_write),
      .A_BIST_REN  (bist_enable & bist_read),
      .A_BIST_ADDR (bist_address),
      .A_BIST_DIN  (bist_write_data),
      .A_BIST_BM   ({BITS{1'b1}})
    );
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  assign macro_read = bist_select ? (bist_enable & bist_read) : (enable & ~write);

  always_ff @(posedge wrapper_clk) begin
    read_pending <= macro_read;
  end

  clock_gate u_read_gate (
    .clk         (wrapper_clk),
    .rst_n       (1'b1),
    .enable      (read_pending),
    .test_enable (scan_enable_tie),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

endmodule
