// -----------------------------------------------------------------------------
// core_sequencer.sv    Core clearing sweep and BIST sequencing
// -----------------------------------------------------------------------------

module core_sequencer (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic bist_request,
  input  logic engine_busy,
  input  logic engine_clear_busy,
  input  logic datapath_idle,
  input  logic datapath_clear_busy,
  input  logic bist_finished,
  output logic clear_start,
  output logic bist_start,
  output logic bist_hold,
  output logic sequencer_stop,
  output logic core_ready
);

  typedef enum logic [2:0] {
    CLEAR_START,
    CLEAR_WAIT,
    READY,
    BIST_STOP,
    BIST_RUN
  } state_t;

  // Units raise clear_busy within two cycles of clear_start, and the engine
  // and reader may still finish an access a few cycles after the stop.
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  state_t     state;
  logic [2:0] settle_count;
  logic       settled;
  logic       bist_phase;

  logic       sequencer_clk;

  assign settled = settle_count == SETTLE_CYCLES;

  // Ready with no BIST request, nothing here changes
  clock_gate u_sequencer_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (state != READY || bist_request),
    .test_enable (test_enable),
    .gated_clk   (sequencer_clk)
  );

  // core_ready is a flop of its own, because the SPI domain synchronizes it
  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= CLEAR_START;
      settle_count <= '0;
      bist_phase   <= 1'b0;
      core_ready   <= 1'b0;
    end else begin
      if (state != READY && !settled) begin
        settle_count <= settle_count + 3'd1;
      end

      case (state)
        CLEAR_START: begin
          state        <= CLEAR_WAIT;
          settle_count <= '0;
        end

        CLEAR_WAIT: begin
          if (settled && !engine_clear_busy && !datapath_clear_busy) begin
            state      <= READY;
            bist_phase <= 1'b0;
            core_ready <= 1'b1;
          end
        end

        READY: begin
          if (bist_request) begin
            state        <= BIST_STOP;
            settle_count <= '0;
            bist_phase   <= 1'b1;
          end
        end

        BIST_STOP: begin
          if (settled && !engine_busy && datapath_idle) begin
            state <= BIST_RUN;
          end
        end

        BIST_RUN: begin
          if (bist_finished) begin
            state      <= CLEAR_START;
            core_ready <= 1'b0;
          end
        end

        default: begin
          state <= CLEAR_START;
        end
      endcase
    end
  end

  assign clear_start    = state == CLEAR_START;
  assign bist_start     = state == BIST_STOP && settled && !engine_busy && datapath_idle;
  assign bist_hold      = bist_phase;
  assign sequencer_stop = state != READY;

endmodule
