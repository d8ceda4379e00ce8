// -----------------------------------------------------------------------------
// egress_reader.sv    Map and bank read-ahead, staging for link_tx
// -----------------------------------------------------------------------------

module egress_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         run,
  input  logic         stop,
  input  logic [5:0]   cycle,
  input  logic [5:0]   slot,
  input  logic         input_parity,
  input  logic         first_frame,
  input  logic         active_page,
  input  logic         hold_active,
  input  logic [2:0]   frames_since_swap,
  input  logic [15:0]  link_used,
  input  logic [63:0]  map_read_data,
  input  logic [127:0] bank_read_data,
  output logic [3:0]   map_read_enable,
  output logic [8:0]   map_read_address,
  output logic [3:0]   bank_read_enable,
  output logic [8:0]   bank_read_address,
  output logic [511:0] staging,
  output logic [15:0]  staged_valid,
  output logic         staging_toggle
);

  // ---------------------------------------------------------------------------
  // Period schedule (core cycles from the tick)
  // ---------------------------------------------------------------------------

  localparam logic [5:0] ActiveRead = 6'd2;   // 2..5: active entry of lane 0..3
  localparam logic [5:0] ActiveData = 6'd4;   // 4..7
  localparam logic [5:0] OldRead    = 6'd6;   // 6..9: old page entry where held
  localparam logic [5:0] OldData    = 6'd8;   // 8..11
  localparam logic [5:0] SourceSend = 6'd9;   // 9..24: source of link 0..15 westward
  localparam logic [5:0] StageWrite = 6'd15;  // 15..30: staging of link 0..15
  localparam logic [5:0] StageLast  = 6'd30;
  localparam logic [5:0] IdleCycle  = 6'd63;

  // ---------------------------------------------------------------------------
  // Reader clock
  // ---------------------------------------------------------------------------

  logic [15:0] entry_valid;
  logic [15:0] entry_old;
  logic [3:0]  active_issued [2];
  logic [3:0]  old_issued [2];
  logic        middle_valid;
  logic        west_valid;
  logic [1:0]  read_valid;
  logic        first_valid;
  logic        second_valid;
  logic        reader_busy;
  logic        reader_active;
  logic        reader_clk;

  // A link's map is read, or an entry or a pipeline stage still holds a valid
  // flag. Otherwise every register below keeps its value.
  assign reader_busy = (|link_used) | (|entry_valid) | (|entry_old)
                       | (|active_issued[0]) | (|active_issued[1])
                       | (|old_issued[0]) | (|old_issued[1])
                       | middle_valid | west_valid | (|read_valid)
                       | first_valid | second_valid | (|staged_valid);

  // The staging toggle still flips once a period
  assign reader_active = reader_busy | (run && cycle == StageLast);

  clock_gate reader_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (reader_active),
    .test_enable (test_enable),
    .gated_clk   (reader_clk)
  );

  // ---------------------------------------------------------------------------
  // Phases and lanes
  // ---------------------------------------------------------------------------

  // Without work the schedule stays at the idle cycle, outside every phase,
  // so the lane and link multiplexers do not switch each cycle.
  logic [5:0]  schedule_cycle;
  logic        active_phase;
  logic        old_phase;
  logic        active_data_phase;
  logic        old_data_phase;
  logic        send_phase;
  logic        stage_phase;
  logic [1:0]  read_lane;
  logic [1:0]  data_lane;
  logic [3:0]  send_index;
  logic [3:0]  stage_index;

  assign schedule_cycle = reader_busy ? cycle : IdleCycle;

  assign active_phase      = run && schedule_cycle >= ActiveRead && schedule_cycle < ActiveRead + 6'd4;
  assign old_phase         = run && schedule_cycle >= OldRead    && schedule_cycle < OldRead + 6'd4;
  assign active_data_phase = run && schedule_cycle >= ActiveData && schedule_cycle < ActiveData + 6'd4;
  assign old_data_phase    = run && schedule_cycle >= OldData    && schedule_cycle < OldData + 6'd4;
  assign send_phase        = run && schedule_cycle >= SourceSend && schedule_cycle < SourceSend + 6'd16;
  assign stage_phase       = run && schedule_cycle >= StageWrite && schedule_cycle <= StageLast;

  assign read_lane   = schedule_cycle[1:0] - 2'd2;
  assign data_lane   = schedule_cycle[1:0];
  assign send_index  = 4'(schedule_cycle - SourceSend);
  assign stage_index = 4'(schedule_cycle - StageWrite);

  // ---------------------------------------------------------------------------
  // Map reads
  // ---------------------------------------------------------------------------

  logic [9:0]  entry_source [16];
  logic [3:0]  active_read;
  logic [3:0]  old_read;

  for (genvar map = 0; map < 4; map++) begin : gen_map_read
    assign active_read[map] = active_phase && !first_frame && link_used[map * 4 + int'(read_lane)];
    assign old_read[map]    = old_phase && entry_old[map * 4 + int'(read_lane)];
  end

  assign map_read_enable  = active_read | old_read;
  assign map_read_address = {active_phase ? active_page : !active_page, read_lane, slot};

  always_ff @(posedge reader_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_issued[0] <= '0;
      active_issued[1] <= '0;
      old_issued[0]    <= '0;
      old_issued[1]    <= '0;
    end else begin
      active_issued[0] <= active_read;
      active_issued[1] <= active_issued[0];
      old_issued[0]    <= old_read;
      old_issued[1]    <= old_issued[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Entry of each output link
  // ---------------------------------------------------------------------------

  // An entry whose hold count exceeds the frames since the swap is replaced
  // by the old page's entry of the same slot, read four cycles later.
  for (genvar link = 0; link < 16; link++) begin : gen_entry
    localparam int Map  = link / 4;
    localparam int Lane = link % 4;

    logic       read_valid_bit;
    logic [2:0] read_hold;
    logic [9:0] read_source;
    logic       active_take;
    logic       old_take;
    logic       entry_clk;
    logic       valid;
    logic       old;
    logic [9:0] source;

    assign read_valid_bit = map_read_data[Map * 16 + 15];
    assign read_hold      = map_read_data[Map * 16 + 12 +: 3];
    assign read_source    = map_read_data[Map * 16 +: 10];
    assign active_take = active_data_phase && data_lane == 2'(Lane)
                         && (active_issued[1][Map] || entry_valid[link] || entry_old[link]);
    assign old_take    = old_data_phase && data_lane == 2'(Lane) && old_issued[1][Map];

    clock_gate entry_gate (
      .clk         (reader_clk),
      .rst_n       (rst_n),
      .enable      (active_take | old_take),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid  <= 1'b0;
        old    <= 1'b0;
        source <= '0;
      end else if (old_take) begin
        valid  <= read_valid_bit;
        source <= read_source;
      end else if (active_issued[1][Map]) begin
        valid  <= read_valid_bit;
        old    <= hold_active && (read_hold > frames_since_swap);
        source <= read_source;
      end else begin
        valid  <= 1'b0;
        old    <= 1'b0;
      end
    end

    assign entry_valid[link]  = valid;
    assign entry_old[link]    = old;
    assign entry_source[link] = source;
  end

  // ---------------------------------------------------------------------------
  // Sources westward to the banks, two stages
  // ---------------------------------------------------------------------------

  logic [9:0] middle_source;
  logic [9:0] west_source;
  logic       middle_clk;
  logic       west_clk;

  clock_gate middle_gate (
    .clk         (reader_clk),
    .rst_n       (rst_n),
    .enable      (send_phase && entry_valid[send_index]),
    .test_enable (test_enable),
    .gated_clk   (middle_clk)
  );

  always_ff @(posedge middle_clk or negedge rst_n) begin
    if (!rst_n)
      middle_source <= '0;
    else
      middle_source <= entry_source[send_index];
  end

  clock_gate west_gate (
    .clk         (reader_clk),
    .rst_n       (rst_n),
    .enable      (middle_valid),
    .test_enable (test_enable),
    .gated_clk   (west_clk)
  );

  always_ff @(posedge west_clk or negedge rst_n) begin
    if (!rst_n)
      west_source <= '0;
    else
      west_source <= middle_source;
  end

  always_ff @(posedge reader_clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
      west_valid   <= 1'b0;
    end else begin
      middle_valid <= send_phase && entry_valid[send_index];
      west_valid   <= middle_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank reads
  // ---------------------------------------------------------------------------

  logic [1:0] read_bank [2];

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank_read
    assign bank_read_enable[bank] = west_valid && west_source[9:8] == 2'(bank);
  end

  assign bank_read_address = {!input_parity, west_source[7:0]};

  always_ff @(posedge reader_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid   <= '0;
      read_bank[0] <= '0;
      read_bank[1] <= '0;
    end else begin
      read_valid   <= {read_valid[0], west_valid};
      read_bank[0] <= west_source[9:8];
      read_bank[1] <= read_bank[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Words eastward, two stages
  // ---------------------------------------------------------------------------

  logic [31:0] first_word;
  logic [31:0] second_word;
  logic        first_clk;
  logic        second_clk;

  clock_gate first_gate (
    .clk         (reader_clk),
    .rst_n       (rst_n),
    .enable      (read_valid[1]),
    .test_enable (test_enable),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n)
      first_word <= '0;
    else
      first_word <= bank_read_data[int'(read_bank[1]) * 32 +: 32];
  end

  clock_gate second_gate (
    .clk         (reader_clk),
    .rst_n       (rst_n),
    .enable      (first_valid),
    .test_enable (test_enable),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n)
      second_word <= '0;
    else
      second_word <= first_word;
  end

  always_ff @(posedge reader_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid  <= read_valid[1];
      second_valid <= first_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Staging words and their valid flags
  // ---------------------------------------------------------------------------

  logic valid_clk;

  clock_gate valid_gate (
    .clk         (reader_clk),
    .rst_n       (rst_n),
    .enable      (stage_phase | stop),
    .test_enable (test_enable),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n)
      staged_valid <= '0;
    else if (stop)
      staged_valid <= '0;
    else
      staged_valid[stage_index] <= second_valid;
  end

  for (genvar link = 0; link < 16; link++) begin : gen_staging
    logic        staging_clk;
    logic [31:0] word;

    clock_gate staging_gate (
      .clk         (reader_clk),
      .rst_n       (rst_n),
      .enable      (stage_phase && stage_index == 4'(link) && second_valid),
      .test_enable (test_enable),
      .gated_clk   (staging_clk)
    );

    always_ff @(posedge staging_clk or negedge rst_n) begin
      if (!rst_n)
        word <= '0;
      else
        word <= second_word;
    end

    assign staging[link * 32 +: 32] = word;
  end

  // The toggle flips with the last staging write; link_tx loads 60 ns or more
  // after the link has seen it.
  always_ff @(posedge reader_clk or negedge rst_n) begin
    if (!rst_n)
      staging_toggle <= 1'b0;
    else if (run && cycle == StageLast)
      staging_toggle <= !staging_toggle;
  end

endmodule
