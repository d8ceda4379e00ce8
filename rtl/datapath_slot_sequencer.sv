// -----------------------------------------------------------------------------
// datapath_slot_sequencer.sv    Core slot period from the link slot tick
// -----------------------------------------------------------------------------

module datapath_slot_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       slot_toggle,
  input  logic [5:0] link_slot_index,
  input  logic       link_slot_parity,
  input  logic       link_slot_first_frame,
  input  logic       bist_hold,
  output logic [5:0] cycle,
  output logic       period_active,
  output logic [5:0] slot,
  output logic       input_parity,
  output logic       first_frame
);

  // A period holds cycles 0 to 35; the shortest one seen is 36 cycles.
  localparam logic [5:0] LastCycle = 6'd35;
  localparam logic [5:0] IdleCycle = 6'd63;

  logic       toggle_synchronized;
  logic       toggle_previous;
  logic       period_start;
  logic [1:0] settle;
  logic tick;
  logic info_clk;

  // ---------------------------------------------------------------------------
  // Tick detection and cycle count
  // ---------------------------------------------------------------------------

  sync_2ff #(.WIDTH(1)) tick_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (slot_toggle),
    .q     (toggle_synchronized)
  );

  // The synchronizer restarts at 0 after a core reset, so its first change
  // may be no tick; changes are taken from the third cycle on.
  assign tick = (toggle_synchronized ^ toggle_previous) && settle == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_previous <= 1'b0;
      settle          <= '0;
      period_start    <= 1'b0;
      cycle           <= IdleCycle;
      period_active   <= 1'b0;
    end else begin
      toggle_previous <= toggle_synchronized;
      if (settle != 2'd3)
        settle <= settle + 2'd1;
      period_start    <= tick;
      if (tick)
        cycle <= '0;
      else if (cycle != IdleCycle)
        cycle <= cycle + 6'd1;
      if (period_start)
        period_active <= !bist_hold;
      else if (cycle == LastCycle)
        period_active <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot of the period
  // ---------------------------------------------------------------------------

  // The link holds these for a whole slot from the tick, so they are taken
  // in cycle 0, two core cycles after the toggle that qualifies them.
  clock_gate info_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (period_start),
    .test_enable (test_enable),
    .gated_clk   (info_clk)
  );

  always_ff @(posedge info_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot         <= '0;
      input_parity <= 1'b0;
      first_frame  <= 1'b0;
    end else begin
      slot         <= link_slot_index;
      input_parity <= link_slot_parity;
      first_frame  <= link_slot_first_frame;
    end
  end

endmodule
