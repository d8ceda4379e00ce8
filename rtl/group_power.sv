// -----------------------------------------------------------------------------
// group_power.sv    Bank group switching and link-side on-timers
// -----------------------------------------------------------------------------

module group_power (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       link_clk,
  input  logic       link_rst_n,
  input  logic       test_enable,
  input  logic [3:0] group_demand,
  input  logic [3:0] group_shadow_used,
  input  logic [3:0] group_page_used,
  output logic [3:0] group_on,
  output logic [3:0] group_ready,
  output logic [3:0] link_group_on
);

  // Link cycles a group must be on: one frame and the two-slot output offset
  localparam logic [11:0] ReadyCount = 12'd2111;

  logic [3:0] group_need;
  logic [3:0] ready_synchronized;
  logic [3:0] link_ready;

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  assign group_need = group_demand | group_shadow_used | group_page_used;

  // A group that was switched off stays off until its ready flag has come
  // back low, so a stale ready never describes a new on period.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      group_on <= '0;
    else
      group_on <= group_need & ~(~group_on & ready_synchronized);
  end

  sync_2ff #(.WIDTH(4)) ready_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (link_ready),
    .q     (ready_synchronized)
  );

  assign group_ready = ready_synchronized & group_on;

  // ---------------------------------------------------------------------------
  // Link side on-timers
  // ---------------------------------------------------------------------------

  // The synchronizer restarts at 0 after a link reset, so every group counts
  // as on for the two cycles it needs; otherwise link_rx would miss the first
  // bits of a frame sync sampled right after the reset.
  logic [3:0] on_synchronized;
  logic [1:0] waking;

  sync_2ff #(.WIDTH(4)) on_sync (
    .clk   (link_clk),
    .rst_n (link_rst_n),
    .d     (group_on),
    .q     (on_synchronized)
  );

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n)
      waking <= '1;
    else
      waking <= {waking[0], 1'b0};
  end

  assign link_group_on = on_synchronized | {4{waking[1]}};

  for (genvar group = 0; group < 4; group++) begin : gen_timer
    logic [11:0] count;
    logic        ready;
    logic        timer_clk;

    clock_gate timer_gate (
      .clk         (link_clk),
      .rst_n       (link_rst_n),
      .enable      (link_group_on[group] ? !ready : (ready || count != '0)),
      .test_enable (test_enable),
      .gated_clk   (timer_clk)
    );

    always_ff @(posedge timer_clk or negedge link_rst_n) begin
      if (!link_rst_n) begin
        count <= '0;
        ready <= 1'b0;
      end else if (!link_group_on[group]) begin
        count <= '0;
        ready <= 1'b0;
      end else begin
        count <= count + 12'd1;
        if (count == ReadyCount)
          ready <= 1'b1;
      end
    end

    assign link_ready[group] = ready;
  end

endmodule
