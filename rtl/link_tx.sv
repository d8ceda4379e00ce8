// -----------------------------------------------------------------------------
// link_tx.sv    Output link serializer, bit 31 first
// -----------------------------------------------------------------------------

module link_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        request,
  input  logic        hold,
  input  logic        load,
  input  logic [31:0] staged_word,
  output logic        serial_out,
  output logic        sending
);

  logic [31:0] shift;
  logic        shift_clk;

  // The clock keeps running after the request falls until the last one bit
  // has left, so a word is never cut short and the output rests at zero.
  assign sending = request | (|shift);

  clock_gate shift_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (sending),
    .test_enable (test_enable),
    .gated_clk   (shift_clk)
  );

  // A load without a request sends zeros, so a stale staged word never leaves.
  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n)
      shift <= '0;
    else if (hold)
      shift <= '0;
    else if (load)
      shift <= request ? staged_word : '0;
    else
      shift <= {shift[30:0], 1'b0};
  end

  assign serial_out = shift[31];

endmodule
