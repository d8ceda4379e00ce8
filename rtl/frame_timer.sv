// -----------------------------------------------------------------------------
// frame_timer.sv    Link frame counters, slot tick and marker edge
// -----------------------------------------------------------------------------

module frame_timer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       marker_rst_n,
  input  logic       test_enable,
  input  logic       frame_sync,
  input  logic       field_marker,
  input  logic       staging_toggle,
  output logic       slot_toggle,
  output logic [5:0] slot_index,
  output logic       slot_parity,
  output logic       slot_first_frame,
  output logic       receive_load,
  output logic       transmit_load,
  output logic       marker_toggle,
  output logic       output_frame_sync,
  output logic       staging_fresh
);

  // The tick leaves nine link cycles before the slot boundary, which centres
  // the core's staging writes between two transmit loads. Receive and
  // transmit loads both fall on the boundary edge.
  localparam logic [4:0]  TickBit            = 5'd22;
  localparam logic [4:0]  LoadBit            = 5'd30;
  localparam logic [10:0] OutputSyncPosition = 11'd63;
  localparam logic [10:0] LastPosition       = 11'd2047;

  logic        frame_sync_sample;
  logic        marker_sample;
  logic        marker_previous;
  logic        locked;
  logic [10:0] position;
  logic        parity;
  logic        first_frame;
  logic        staging_synchronized;
  logic        staging_loaded;
  logic        counter_clk;
  logic        tick_clk;
  logic        tick_bit;

  // ---------------------------------------------------------------------------
  // Input port registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      frame_sync_sample <= 1'b0;
    else
      frame_sync_sample <= frame_sync;
  end

  // The marker toggle crosses to the core, which is not reset with the link
  // domain. It is therefore reset by rst_n alone, and a link reset only masks
  // new edges, so that it cannot flip the toggle and make a false event.
  always_ff @(posedge clk or negedge marker_rst_n) begin
    if (!marker_rst_n) begin
      marker_sample   <= 1'b0;
      marker_previous <= 1'b0;
      marker_toggle   <= 1'b0;
    end else begin
      marker_sample   <= field_marker;
      marker_previous <= marker_sample;
      if (marker_sample && !marker_previous && rst_n)
        marker_toggle <= !marker_toggle;
    end
  end

  // ---------------------------------------------------------------------------
  // Bit, slot and frame counters
  // ---------------------------------------------------------------------------

  // position is the bit period of the input frame most recently sampled.
  // A sync pulse is seen one cycle after its bit, so it loads position 1.
  // The link reset clears only the lock: the counts stand still in reset
  // and are loaded again by the first sync pulse after it, so that the slot
  // tick registers below never take a value that the reset is clearing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      locked <= 1'b0;
    else if (frame_sync_sample)
      locked <= 1'b1;
  end

  clock_gate counter_gate (
    .clk         (clk),
    .rst_n       (marker_rst_n),
    .enable      (locked | frame_sync_sample),
    .test_enable (test_enable),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk or negedge marker_rst_n) begin
    if (!marker_rst_n) begin
      position    <= '0;
      parity      <= 1'b0;
      first_frame <= 1'b0;
    end else if (frame_sync_sample) begin
      position <= 11'd1;
      if (!locked) begin
        parity      <= 1'b0;
        first_frame <= 1'b1;
      end else if (position != '0) begin
        parity      <= !parity;
        first_frame <= 1'b0;
      end
    end else begin
      position <= position + 11'd1;
      if (position == LastPosition) begin
        parity      <= !parity;
        first_frame <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot tick and the slot it describes
  // ---------------------------------------------------------------------------

  // The tick registers are cleared by rst_n alone, so that a link reset flips
  // no toggle. Their gate is held shut in a link reset by the lock.
  assign tick_bit = locked && (position[4:0] == TickBit);

  clock_gate tick_gate (
    .clk         (clk),
    .rst_n       (marker_rst_n),
    .enable      (tick_bit),
    .test_enable (test_enable),
    .gated_clk   (tick_clk)
  );

  always_ff @(posedge tick_clk or negedge marker_rst_n) begin
    if (!marker_rst_n) begin
      slot_toggle      <= 1'b0;
      slot_index       <= '0;
      slot_parity      <= 1'b0;
      slot_first_frame <= 1'b0;
    end else begin
      slot_toggle      <= !slot_toggle;
      slot_index       <= position[10:5];
      slot_parity      <= parity;
      slot_first_frame <= first_frame;
    end
  end

  // ---------------------------------------------------------------------------
  // Receive and transmit loads, output frame sync
  // ---------------------------------------------------------------------------

  sync_2ff #(.WIDTH(1)) staging_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (staging_toggle),
    .q     (staging_synchronized)
  );

  // A transmit load needs a fresh staging toggle, so a slot the core missed
  // goes out as zeros instead of repeating stale words. The load before output
  // frame 0 is skipped, because its toggle can only come from a period the
  // core ran at a random phase while the link was in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_load      <= 1'b0;
      transmit_load     <= 1'b0;
      staging_loaded    <= 1'b0;
      output_frame_sync <= 1'b0;
    end else begin
      receive_load      <= locked && (position[4:0] == LoadBit);
      transmit_load     <= locked && (position[4:0] == LoadBit)
                           && !(first_frame && position[10:5] == '0)
                           && (staging_synchronized != staging_loaded);
      if (!locked || position[4:0] == LoadBit)
        staging_loaded <= staging_synchronized;
      output_frame_sync <= locked && (position == OutputSyncPosition);
    end
  end

  // From a fresh staging toggle to the load it allows
  assign staging_fresh = staging_synchronized != staging_loaded;

endmodule
