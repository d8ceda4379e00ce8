// -----------------------------------------------------------------------------
// pattern_bench.sv    Chip harness: serial scan patterns from memory files
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module pattern_bench_harness;

  import pattern_bench_settings::*;

  localparam int CHAINS      = 16;
  localparam int DRIVEN_PINS = 23;
  localparam int STROBE_PINS = 18;

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------

  // Tester pins in a fixed order, which the settings' pin maps index:
  // link_in_data[15:0], link_in_fs, field_marker, spi_cs_n, spi_io[3:0]
  logic                   scan_clk = 1'b0;
  logic                   scan_en  = 1'b1;
  logic                   rst_n    = HOLD_RST_N;
  logic [DRIVEN_PINS-1:0] driven   = '0;

  // link_out_data[15:0], link_out_fs, irq
  wire  [15:0]            link_out_data;
  wire                    link_out_fs;
  wire                    link_out_clk;
  wire                    irq;
  wire  [3:0]             spi_io;
  wire  [STROBE_PINS-1:0] strobed = {irq, link_out_fs, link_out_data};

  // The tester drives spi_io in every cycle; a chip driver that is not off
  // shows up as an unknown at the pad's core pin.
  assign spi_io = driven[22:19];

  kerrville_xpt dut (
    .link_in_data  (driven[15:0]),
    .link_in_fs    (driven[16]),
    .link_in_clk   (HOLD_LINK_IN_CLK),
    .field_marker  (driven[17]),
    .link_out_data (link_out_data),
    .link_out_fs   (link_out_fs),
    .link_out_clk  (link_out_clk),
    .spi_sclk      (HOLD_SPI_SCLK),
    .spi_cs_n      (driven[18]),
    .spi_io        (spi_io),
    .irq           (irq),
    .core_clk      (HOLD_CORE_CLK),
    .rst_n         (rst_n),
    .test_mode     (HOLD_TEST_MODE),
    .scan_en       (scan_en),
    .scan_clk      (scan_clk),
    .pm_pad        ()
  );

  function automatic string strobe_name(int pin);
    if (pin < 16)
      return $sformatf("link_out_data[%0d]", pin);
    return pin == 16 ? "link_out_fs" : "irq";
  endfunction

  // ---------------------------------------------------------------------------
  // Pattern memories
  // ---------------------------------------------------------------------------

  logic [CHAINS-1:0]  load_bits     [PATTERNS * SHIFT_CYCLES];
  logic [CHAINS-1:0]  unload_bits   [PATTERNS * SHIFT_CYCLES];
  logic [INPUTS-1:0]  capture_in    [PATTERNS];
  logic [OUTPUTS-1:0] capture_out   [PATTERNS];
  logic [31:0]        number        [PATTERNS];
  logic               chain_test    [PATTERNS];
  logic               reset_pattern [PATTERNS];

  // ---------------------------------------------------------------------------
  // Comparison
  // ---------------------------------------------------------------------------

  longint strobes    = 0;
  longint masked     = 0;
  longint mismatches = 0;
  longint printed    = 0;
  int     pattern_strobes;
  int     pattern_masked;
  int     pattern_mismatches;

  // Counts one strobe and tells whether it failed
  function automatic bit differs(logic expected, logic seen);
    if (expected === 1'bx) begin
      masked++;
      pattern_masked++;
      return 1'b0;
    end
    strobes++;
    pattern_strobes++;
    if (seen === expected)
      return 1'b0;
    mismatches++;
    pattern_mismatches++;
    return 1'b1;
  endfunction

  function automatic void report(int pattern, string kind, logic expected, logic seen);
    if (printed < MISMATCH_LINES)
      $display("MISMATCH %0d %s %b %b", pattern, kind, expected, seen);
    else if (printed == MISMATCH_LINES)
      $display("MISMATCH lines end here, further mismatches are only counted");
    printed++;
  endfunction

  function automatic void start_pattern();
    pattern_strobes    = 0;
    pattern_masked     = 0;
    pattern_mismatches = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Tester cycles
  // ---------------------------------------------------------------------------

  // Every cycle opens with the scan_clk edge that takes the inputs of the
  // cycle before, applies inputs at 5 ns and strobes at 35 ns. The first
  // shift cycle after the setup cycle therefore pulses once with nothing
  // applied, as the STIL patterns do.

  // Loads pattern load_index (-1: zeros) and compares the unload of
  // pattern unload_index (-1: none).
  task automatic shift(int load_index, int unload_index);
    logic expected;
    logic seen;
    for (int j = 0; j < SHIFT_CYCLES; j++) begin
      scan_clk = 1'b1;
      #5;
      scan_en = 1'b1;
      driven  = '0;
      if (load_index >= 0)
        for (int chain = 0; chain < CHAINS; chain++)
          driven[SCAN_IN[chain]] = load_bits[load_index * SHIFT_CYCLES + j][chain];
      #15 scan_clk = 1'b0;
      #15;
      if (unload_index >= 0)
        for (int chain = 0; chain < CHAINS; chain++) begin
          expected = unload_bits[unload_index * SHIFT_CYCLES + j][chain];
          seen     = strobed[SCAN_OUT[chain]];
          if (differs(expected, seen))
            report(number[unload_index], $sformatf("unload:%0d:%0d", chain, j), expected, seen);
        end
      #5;
    end
  endtask

  // Opens a cycle with the last shift edge of the load and applies the
  // pattern's inputs at 5 ns; returns at 20 ns, with scan_clk low.
  task automatic apply_inputs(int index, logic enable);
    scan_clk = 1'b1;
    #5;
    scan_en = enable;
    driven  = '0;
    for (int input_index = 0; input_index < INPUTS; input_index++)
      driven[INPUT_PIN[input_index]] = capture_in[index][input_index];
    #15 scan_clk = 1'b0;
  endtask

  task automatic strobe_outputs(int index);
    logic expected;
    logic seen;
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      expected = capture_out[index][output_index];
      seen     = strobed[OUTPUT_PIN[output_index]];
      if (differs(expected, seen))
        report(number[index], {"out:", strobe_name(OUTPUT_PIN[output_index])}, expected, seen);
    end
  endtask

  // The edge at the start of this cycle is the last shift edge; the edge
  // that opens the next cycle is the capture pulse.
  task automatic capture(int index);
    apply_inputs(index, 1'b0);
    #15;
    strobe_outputs(index);
    #5;
  endtask

  // R1 opens with the last shift edge, as the capture cycle does, but keeps
  // scan_en high. R2 and R3 hold scan_clk low while rst_n pulses, so no flop
  // is clocked and the next load opens with an ordinary shift edge.
  task automatic reset_pulse(int index);
    apply_inputs(index, 1'b1);
    #20;

    // R2
    #5 rst_n = 1'b0;
    #35;

    // R3
    #5 rst_n = HOLD_RST_N;
    #30;
    strobe_outputs(index);
    #5;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    $readmemb(LOAD_FILE, load_bits);
    $readmemb(UNLOAD_FILE, unload_bits);
    $readmemb(CAPTURE_IN_FILE, capture_in);
    $readmemb(CAPTURE_OUT_FILE, capture_out);
    $readmemh(NUMBER_FILE, number);
    $readmemb(CHAIN_TEST_FILE, chain_test);
    $readmemb(RESET_FILE, reset_pattern);

    // Setup cycle: holds and scan_en with scan_clk low
    #40;

    for (int index = 0; index <= PATTERNS; index++) begin
      shift(index < PATTERNS ? index : -1, index - 1);
      if (index > 0)
        $display("PATTERN %0d strobes %0d masked %0d mismatches %0d", number[index - 1],
                 pattern_strobes, pattern_masked, pattern_mismatches);
      start_pattern();

      // A chain test has neither a capture cycle nor a reset
      if (index < PATTERNS && chain_test[index] !== 1'b1) begin
        if (reset_pattern[index] === 1'b1)
          reset_pulse(index);
        else
          capture(index);
      end
    end

    $display("DONE patterns %0d strobes %0d masked %0d mismatches %0d", PATTERNS, strobes, masked,
             mismatches);
    $finish;
  end

endmodule
