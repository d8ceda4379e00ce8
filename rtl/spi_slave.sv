// -----------------------------------------------------------------------------
// spi_slave.sv    Quad SPI transaction framing and shifting
// -----------------------------------------------------------------------------

module spi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        test_enable,
  input  logic        cs_n,
  input  logic [3:0]  io_in,
  output logic [3:0]  io_out,
  output logic        io_enable,
  output logic [6:0]  address,
  output logic        read_request,
  output logic        write_valid,
  output logic [31:0] write_data,
  input  logic [35:0] read_response
);

  logic        transaction_rst_n;
  logic [4:0]  edge_count;
  logic [3:0]  command_high;
  logic [7:0]  command;
  logic [27:0] data_shift;
  logic [35:0] out_shift;
  logic        read_load;
  logic        driving;
  logic        data_shift_enable;
  logic        out_shift_enable;
  logic        data_clk;
  logic        out_clk;

  // Command state is held in reset while the chip is deselected. Scan keeps
  // only the pin reset, because spi_cs_n is not held during shift.
  assign transaction_rst_n = rst_n & (test_mode | ~cs_n);

  // ---------------------------------------------------------------------------
  // Edge count and command byte
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge transaction_rst_n) begin
    if (!transaction_rst_n) begin
      edge_count <= '0;
    end else if (edge_count != 5'd31) begin
      edge_count <= edge_count + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge transaction_rst_n) begin
    if (!transaction_rst_n) begin
      command_high <= '0;
      command      <= '0;
    end else begin
      if (edge_count == 5'd0) begin
        command_high <= io_in;
      end
      if (edge_count == 5'd1) begin
        command <= {command_high, io_in};
      end
    end
  end

  // Strobes name the coming edge. A read asks the core at edge 3 rather than
  // edge 2, so that the answer to a write in the transaction before has passed
  // the acknowledge synchronizer by then, with the clock stopped in between.
  assign address      = command[6:0];
  assign read_request = edge_count == 5'd2 && command[7];
  assign write_valid  = edge_count == 5'd9 && !command[7];
  assign write_data   = {data_shift, io_in};

  assign read_load = edge_count == 5'd9 && command[7];

  // ---------------------------------------------------------------------------
  // Write data
  // ---------------------------------------------------------------------------

  assign data_shift_enable = edge_count >= 5'd2 && edge_count <= 5'd8;

  clock_gate u_data_gate (
    .clk         (clk),
    .rst_n       (transaction_rst_n),
    .enable      (data_shift_enable),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge transaction_rst_n) begin
    if (!transaction_rst_n) begin
      data_shift <= '0;
    end else begin
      data_shift <= {data_shift[23:0], io_in};
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  assign out_shift_enable = read_load || driving;

  clock_gate u_out_gate (
    .clk         (clk),
    .rst_n       (transaction_rst_n),
    .enable      (out_shift_enable),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge transaction_rst_n) begin
    if (!transaction_rst_n) begin
      out_shift <= '0;
    end else if (read_load) begin
      out_shift <= read_response;
    end else begin
      out_shift <= {out_shift[31:0], 4'h0};
    end
  end

  always_ff @(posedge clk or negedge transaction_rst_n) begin
    if (!transaction_rst_n) begin
      driving <= 1'b0;
    end else if (read_load) begin
      driving <= 1'b1;
    end
  end

  // No drive in test mode, where the enable flop shifts scan data, and none
  // outside a transaction or in reset, whatever the enable flop holds
  assign io_out    = out_shift[35:32];
  assign io_enable = driving & ~test_mode & transaction_rst_n;

endmodule
