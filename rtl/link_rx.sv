// -----------------------------------------------------------------------------
// link_rx.sv    Input link deserializer with a slot-long word hold
// -----------------------------------------------------------------------------

module link_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_rst_n,
  input  logic        test_enable,
  input  logic        receive_load,
  input  logic        serial_in,
  output logic [31:0] word
);

  logic [31:0] shift;
  logic        word_clk;

  // Shift register, on the bank group's gated clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      shift <= '0;
    else
      shift <= {shift[30:0], serial_in};
  end

  // Held word, cleared by rst_n alone: a link reset must not change a word
  // that the core may be capturing, and the gate stays shut through it
  clock_gate word_gate (
    .clk         (clk),
    .rst_n       (word_rst_n),
    .enable      (receive_load),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge word_rst_n) begin
    if (!word_rst_n)
      word <= '0;
    else
      word <= shift;
  end

endmodule
