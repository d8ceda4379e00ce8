// -----------------------------------------------------------------------------
// ingress_writer.sv    Received words into the sample banks
// -----------------------------------------------------------------------------

module ingress_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         period_active,
  input  logic [5:0]   cycle,
  input  logic [5:0]   slot,
  input  logic         input_parity,
  input  logic [3:0]   bank_on,
  input  logic [511:0] link_words,
  output logic [3:0]   write_enable,
  output logic [8:0]   write_address,
  output logic [127:0] write_data
);

  // Words are taken in cycles 26 to 29, after the reader's last bank read,
  // and written one cycle later. The link words changed at least 160 ns before.
  localparam logic [5:0] FirstCapture = 6'd26;
  localparam logic [5:0] LastCapture  = 6'd29;

  logic       capture;
  logic [1:0] lane;
  logic       writer_clk;
  logic       address_clk;

  // The lane stays still while every bank is off, so the word multiplexers
  // do not switch each cycle.
  assign capture = period_active && cycle >= FirstCapture && cycle <= LastCapture;
  assign lane    = (|bank_on) ? 2'(cycle - FirstCapture) : 2'd0;

  // ---------------------------------------------------------------------------
  // Writer clock
  // ---------------------------------------------------------------------------

  // Open for captures while a bank is on, and for the write enables that
  // follow. The address is only used with a write enable, so it may keep a
  // stale value while every bank is off.
  clock_gate writer_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      ((capture & (|bank_on)) | (|write_enable)),
    .test_enable (test_enable),
    .gated_clk   (writer_clk)
  );

  // ---------------------------------------------------------------------------
  // Bank address
  // ---------------------------------------------------------------------------

  clock_gate address_gate (
    .clk         (writer_clk),
    .rst_n       (rst_n),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n)
      write_address <= '0;
    else
      write_address <= {input_parity, lane, slot};
  end

  // ---------------------------------------------------------------------------
  // Word capture, one register a bank
  // ---------------------------------------------------------------------------

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    logic        data_clk;
    logic [31:0] selected;
    logic [31:0] data;

    assign selected = link_words[(bank * 4 + int'(lane)) * 32 +: 32];

    clock_gate data_gate (
      .clk         (writer_clk),
      .rst_n       (rst_n),
      .enable      (capture & bank_on[bank]),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n)
        data <= '0;
      else
        data <= selected;
    end

    assign write_data[bank * 32 +: 32] = data;

    always_ff @(posedge writer_clk or negedge rst_n) begin
      if (!rst_n)
        write_enable[bank] <= 1'b0;
      else
        write_enable[bank] <= capture & bank_on[bank];
    end
  end

endmodule
