// -----------------------------------------------------------------------------
// spi_registers.sv    SPI-domain registers and request crossing to the core
// -----------------------------------------------------------------------------

module spi_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [6:0]  address,
  input  logic        read_request,
  input  logic        write_valid,
  input  logic [31:0] write_data,
  output logic [35:0] read_response,
  output logic        core_reset,
  output logic        link_reset,
  input  logic        core_ready,
  input  logic        link_ready,
  output logic        request_toggle,
  output logic        request_write,
  output logic [6:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge_toggle,
  input  logic        response_answered,
  input  logic [31:0] response_data
);

  localparam logic [31:0] ID_VALUE = 32'h4B58_5054;

  // Addresses
  localparam logic [6:0] ADDRESS_ID               = 7'h00;
  localparam logic [6:0] ADDRESS_RESET_CONTROL    = 7'h01;
  localparam logic [6:0] ADDRESS_SPI_STATUS       = 7'h02;
  localparam logic [6:0] ADDRESS_SPI_STATUS_CLEAR = 7'h03;

  logic        core_ready_sync;
  logic        link_ready_sync;
  logic        acknowledge_sync;
  logic        write_dropped;
  logic        write_pending;
  logic        core_read;
  logic        core_write;
  logic        request_load;
  logic        request_clk;
  logic        acknowledged;
  logic        core_answered;
  logic [31:0] spi_read_data;
  logic [31:0] read_data;
  logic        answered;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  // This clock runs only in a transaction, so each view is refreshed by the
  // edges of the transaction that reads it.
  sync_2ff #(
    .WIDTH (3)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({acknowledge_toggle, link_ready, core_ready}),
    .q     ({acknowledge_sync, link_ready_sync, core_ready_sync})
  );

  // ---------------------------------------------------------------------------
  // Local registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset <= 1'b0;
      link_reset <= 1'b0;
    end else if (write_valid && address == ADDRESS_RESET_CONTROL) begin
      core_reset <= write_data[0];
      link_reset <= write_data[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Requests to the core
  // ---------------------------------------------------------------------------

  // Reads go to the core whatever its state, so that the first command after
  // rst_n is not refused on a stale ready view. Writes check the view, which
  // the edges before edge 10 have refreshed.
  assign core_read    = read_request && address[6:4] != 3'd0;
  assign core_write   = write_valid && address[6:4] != 3'd0;
  assign request_load = core_read || (core_write && core_ready_sync);
  assign acknowledged = acknowledge_sync == request_toggle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
    end else if (request_load) begin
      request_toggle <= ~request_toggle;
    end
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (request_load),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  // Held for the core until the next request
  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write   <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
    end else if (core_read) begin
      request_write   <= 1'b0;
      request_address <= address;
    end else begin
      request_write   <= 1'b1;
      request_address <= address;
      request_data    <= write_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Write dropped
  // ---------------------------------------------------------------------------

  // A write is dropped here when the core is not ready, or later when the core
  // answers it as not taken, or when a newer request replaces it unanswered.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_dropped <= 1'b0;
    end else begin
      if (request_load) begin
        write_pending <= core_write;
      end else if (write_pending && acknowledged) begin
        write_pending <= 1'b0;
      end

      if (core_write && !core_ready_sync) begin
        write_dropped <= 1'b1;
      end else if (write_pending && acknowledged && !response_answered) begin
        write_dropped <= 1'b1;
      end else if (request_load && write_pending && !acknowledged) begin
        write_dropped <= 1'b1;
      end else if (write_valid && address == ADDRESS_SPI_STATUS_CLEAR && write_data[2]) begin
        write_dropped <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read response
  // ---------------------------------------------------------------------------

  always_comb begin
    case (address)
      ADDRESS_ID:            spi_read_data = ID_VALUE;
      ADDRESS_RESET_CONTROL: spi_read_data = {30'd0, link_reset, core_reset};
      ADDRESS_SPI_STATUS:    spi_read_data = {29'd0, write_dropped, link_ready_sync, core_ready_sync};
      default:               spi_read_data = '0;
    endcase
  end

  // The core's answer counts only when it acknowledges this very request
  assign core_answered = acknowledged && response_answered;

  always_comb begin
    if (address[6:4] == 3'd0) begin
      answered  = 1'b1;
      read_data = spi_read_data;
    end else if (core_answered) begin
      answered  = 1'b1;
      read_data = response_data;
    end else begin
      answered  = 1'b0;
      read_data = '0;
    end
  end

  assign read_response = {2'b00, core_ready_sync, answered, read_data};

endmodule
