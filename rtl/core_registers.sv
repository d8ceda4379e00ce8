// -----------------------------------------------------------------------------
// core_registers.sv    Core-domain host registers and request handling
// -----------------------------------------------------------------------------

module core_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [6:0]  request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge_toggle,
  output logic        response_answered,
  output logic [31:0] response_data,
  input  logic        core_ready,
  input  logic        clear,
  output logic        take_push,
  output logic [35:0] take_push_entry,
  input  logic        take_full,
  input  logic [7:0]  take_level,
  output logic        report_pop,
  input  logic        report_empty,
  input  logic [63:0] report_head,
  input  logic [7:0]  report_level,
  input  logic        engine_busy,
  input  logic        swap_pending,
  input  logic        hold_in_progress,
  input  logic        active_page,
  input  logic        mirror_write_pending_status,
  input  logic [7:0]  last_take_cycles,
  output logic        mirror_write_request,
  output logic [7:0]  mirror_write_row,
  output logic [63:0] mirror_write_value,
  input  logic        mirror_write_done,
  output logic        mirror_read_request,
  output logic [7:0]  mirror_read_row,
  input  logic        mirror_read_done,
  input  logic [63:0] mirror_read_value,
  output logic        bist_start,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic [10:0] bist_pass,
  output logic        irq
);

  // Addresses
  localparam logic [6:0] ADDRESS_CORE_STATUS    = 7'h10;
  localparam logic [6:0] ADDRESS_CORE_CONTROL   = 7'h11;
  localparam logic [6:0] ADDRESS_TAKE           = 7'h12;
  localparam logic [6:0] ADDRESS_TAKE_PLACEMENT = 7'h13;
  localparam logic [6:0] ADDRESS_REPORT_HI      = 7'h14;
  localparam logic [6:0] ADDRESS_REPORT_LO      = 7'h15;
  localparam logic [6:0] ADDRESS_TAKE_CYCLES    = 7'h16;
  localparam logic [6:0] ADDRESS_MIRROR_ROW     = 7'h18;
  localparam logic [6:0] ADDRESS_MIRROR_DATA_HI = 7'h19;
  localparam logic [6:0] ADDRESS_MIRROR_DATA_LO = 7'h1A;
  localparam logic [6:0] ADDRESS_BIST_CONTROL   = 7'h1C;
  localparam logic [6:0] ADDRESS_BIST_STATUS    = 7'h1D;

  logic        request_sync;
  logic        new_request;
  logic        write_strobe;
  logic        read_strobe;
  logic        irq_enable;
  logic        take_overflow;
  logic [9:0]  take_placement;
  logic [7:0]  take_cycles_maximum;
  logic [7:0]  mirror_row;
  logic [31:0] mirror_staging;
  logic        mirror_read_ready;
  logic        mirror_read_again;
  logic        mirror_write_start;
  logic        mirror_read_start;
  logic [31:0] read_value;
  logic        response_clk;
  logic        placement_clk;
  logic        staging_clk;
  logic        mirror_write_clk;
  logic        row_clk;
  logic        maximum_clk;
  logic        placement_load;
  logic        staging_load;
  logic        row_load;
  logic        maximum_load;

  // ---------------------------------------------------------------------------
  // Request crossing
  // ---------------------------------------------------------------------------

  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  // Every toggle is acknowledged, taken or not. A toggle left over from before
  // a core reset is seen while the core clears and is answered as not taken.
  assign new_request  = request_sync != acknowledge_toggle;
  assign write_strobe = new_request && core_ready && request_write;
  assign read_strobe  = new_request && core_ready && !request_write;

  // ---------------------------------------------------------------------------
  // Register clock
  // ---------------------------------------------------------------------------

  logic registers_active;
  logic registers_clk;

  // A request, a clear, an engine answer, a new take-cycle maximum or a
  // read-back waiting to restart
  assign registers_active = new_request || clear || mirror_write_done || mirror_read_done
                            || mirror_read_again || maximum_load;

  clock_gate u_registers_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (registers_active),
    .test_enable (test_enable),
    .gated_clk   (registers_clk)
  );

  always_ff @(posedge registers_clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_toggle <= 1'b0;
      response_answered  <= 1'b0;
    end else if (new_request) begin
      acknowledge_toggle <= request_sync;
      response_answered  <= core_ready;
    end
  end

  clock_gate u_response_gate (
    .clk         (registers_clk),
    .rst_n       (rst_n),
    .enable      (new_request),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  // Held for the SPI side until the next request
  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_data <= '0;
    end else begin
      response_data <= read_strobe ? read_value : 32'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Read multiplexer
  // ---------------------------------------------------------------------------

  always_comb begin
    case (request_address)
      ADDRESS_CORE_STATUS:
        read_value = {9'd0, active_page, hold_in_progress, mirror_read_ready,
                      mirror_write_request | mirror_write_pending_status, take_overflow,
                      swap_pending, engine_busy, report_level, take_level};
      ADDRESS_CORE_CONTROL:   read_value = {31'd0, irq_enable};
      ADDRESS_TAKE_PLACEMENT: read_value = {22'd0, take_placement};
      ADDRESS_REPORT_HI:      read_value = report_empty ? 32'd0 : report_head[63:32];
      ADDRESS_REPORT_LO:      read_value = report_empty ? 32'd0 : report_head[31:0];
      ADDRESS_TAKE_CYCLES:    read_value = {16'd0, take_cycles_maximum, last_take_cycles};
      ADDRESS_MIRROR_ROW:     read_value = {24'd0, mirror_row};
      ADDRESS_MIRROR_DATA_HI: read_value = mirror_read_value[63:32];
      ADDRESS_MIRROR_DATA_LO: read_value = mirror_read_value[31:0];
      ADDRESS_BIST_STATUS:    read_value = {19'd0, bist_pass, bist_done, bist_running};
      default:                read_value = 32'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Control and take overflow
  // ---------------------------------------------------------------------------

  always_ff @(posedge registers_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable    <= 1'b0;
      take_overflow <= 1'b0;
    end else begin
      if (write_strobe && request_address == ADDRESS_CORE_CONTROL) begin
        irq_enable <= request_data[0];
      end

      if (write_strobe && request_address == ADDRESS_TAKE && take_full) begin
        take_overflow <= 1'b1;
      end else if (write_strobe && request_address == ADDRESS_CORE_CONTROL && request_data[18]) begin
        take_overflow <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Take push
  // ---------------------------------------------------------------------------

  assign placement_load = write_strobe && request_address == ADDRESS_TAKE_PLACEMENT;

  clock_gate u_placement_gate (
    .clk         (registers_clk),
    .rst_n       (rst_n),
    .enable      (placement_load),
    .test_enable (test_enable),
    .gated_clk   (placement_clk)
  );

  always_ff @(posedge placement_clk or negedge rst_n) begin
    if (!rst_n) begin
      take_placement <= '0;
    end else begin
      take_placement <= request_data[9:0];
    end
  end

  assign take_push       = write_strobe && request_address == ADDRESS_TAKE && !take_full;
  assign take_push_entry = {request_data[25:24], take_placement, request_data[23:0]};

  // ---------------------------------------------------------------------------
  // Report pop
  // ---------------------------------------------------------------------------

  assign report_pop = read_strobe && request_address == ADDRESS_REPORT_LO && !report_empty;

  // ---------------------------------------------------------------------------
  // Take cycles maximum
  // ---------------------------------------------------------------------------

  assign maximum_load = last_take_cycles > take_cycles_maximum;

  clock_gate u_maximum_gate (
    .clk         (registers_clk),
    .rst_n       (rst_n),
    .enable      (maximum_load),
    .test_enable (test_enable),
    .gated_clk   (maximum_clk)
  );

  always_ff @(posedge maximum_clk or negedge rst_n) begin
    if (!rst_n) begin
      take_cycles_maximum <= '0;
    end else begin
      take_cycles_maximum <= last_take_cycles;
    end
  end

  // ---------------------------------------------------------------------------
  // Mirror access
  // ---------------------------------------------------------------------------

  assign row_load     = write_strobe && request_address == ADDRESS_MIRROR_ROW;
  assign staging_load = write_strobe && request_address == ADDRESS_MIRROR_DATA_HI;

  // A full-row write is queued only when none is pending; the host polls
  assign mirror_write_start = write_strobe && request_address == ADDRESS_MIRROR_DATA_LO
                              && !mirror_write_request;

  // A read-back asked for while one is running starts once that one is done,
  // so the engine sees the request low for a cycle between the two
  assign mirror_read_start = (row_load || mirror_read_again) && !mirror_read_request;

  clock_gate u_row_gate (
    .clk         (registers_clk),
    .rst_n       (rst_n),
    .enable      (row_load || mirror_read_start),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      mirror_row      <= '0;
      mirror_read_row <= '0;
    end else begin
      if (row_load) begin
        mirror_row <= request_data[7:0];
      end
      if (mirror_read_start) begin
        mirror_read_row <= row_load ? request_data[7:0] : mirror_row;
      end
    end
  end

  clock_gate u_staging_gate (
    .clk         (registers_clk),
    .rst_n       (rst_n),
    .enable      (staging_load),
    .test_enable (test_enable),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk or negedge rst_n) begin
    if (!rst_n) begin
      mirror_staging <= '0;
    end else begin
      mirror_staging <= request_data;
    end
  end

  clock_gate u_mirror_write_gate (
    .clk         (registers_clk),
    .rst_n       (rst_n),
    .enable      (mirror_write_start),
    .test_enable (test_enable),
    .gated_clk   (mirror_write_clk)
  );

  // Held for the engine until its done pulse
  always_ff @(posedge mirror_write_clk or negedge rst_n) begin
    if (!rst_n) begin
      mirror_write_row   <= '0;
      mirror_write_value <= '0;
    end else begin
      mirror_write_row   <= mirror_row;
      mirror_write_value <= {mirror_staging, request_data};
    end
  end

  always_ff @(posedge registers_clk or negedge rst_n) begin
    if (!rst_n) begin
      mirror_write_request <= 1'b0;
      mirror_read_request  <= 1'b0;
      mirror_read_again    <= 1'b0;
      mirror_read_ready    <= 1'b0;
    end else if (clear) begin
      mirror_write_request <= 1'b0;
      mirror_read_request  <= 1'b0;
      mirror_read_again    <= 1'b0;
      mirror_read_ready    <= 1'b0;
    end else begin
      if (mirror_write_start) begin
        mirror_write_request <= 1'b1;
      end else if (mirror_write_done) begin
        mirror_write_request <= 1'b0;
      end

      if (mirror_read_start) begin
        mirror_read_request <= 1'b1;
      end else if (mirror_read_done) begin
        mirror_read_request <= 1'b0;
      end

      if (row_load && mirror_read_request) begin
        mirror_read_again <= 1'b1;
      end else if (mirror_read_start) begin
        mirror_read_again <= 1'b0;
      end

      if (row_load) begin
        mirror_read_ready <= 1'b0;
      end else if (mirror_read_done && mirror_read_request && !mirror_read_again) begin
        mirror_read_ready <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // BIST start
  // ---------------------------------------------------------------------------

  assign bist_start = write_strobe && request_address == ADDRESS_BIST_CONTROL && request_data[0];

  // ---------------------------------------------------------------------------
  // Interrupt
  // ---------------------------------------------------------------------------

  // Straight from a flop on the ungated clock, because the pin budget leaves
  // no room for logic or a later clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_enable & ~report_empty;
    end
  end

endmodule
