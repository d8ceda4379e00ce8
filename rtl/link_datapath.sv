// -----------------------------------------------------------------------------
// link_datapath.sv    Frame data path: links, banks, maps and pages
// -----------------------------------------------------------------------------

module link_datapath (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        marker_rst_n,
  input  logic        test_enable,
  input  logic [15:0] link_in_data,
  input  logic        link_in_fs,
  input  logic        field_marker,
  output logic [15:0] link_out_data,
  output logic        link_out_fs,
  input  logic        map_write_valid,
  input  logic [9:0]  map_write_placement,
  input  logic [15:0] map_write_entry,
  input  logic        map_write_keep_hold,
  output logic        engine_stop,
  output logic        blackout,
  input  logic        engine_busy,
  input  logic        shadow_changed,
  input  logic [2:0]  shadow_max_hold,
  output logic        swap_done,
  output logic        field_done,
  input  logic [3:0]  group_demand,
  output logic [3:0]  group_ready,
  input  logic [3:0]  group_shadow_used,
  input  logic        clear_start,
  output logic        clear_busy,
  input  logic        bist_hold,
  output logic        datapath_idle,
  input  logic [13:0] bist_command,
  output logic [7:0]  bist_fail,
  output logic        swap_pending,
  output logic        hold_in_progress,
  output logic        active_page
);

  // Link domain timing
  logic         slot_toggle;
  logic [5:0]   link_slot_index;
  logic         link_slot_parity;
  logic         link_slot_first_frame;
  logic         receive_load;
  logic         transmit_load;
  logic         marker_toggle;
  logic [3:0]   link_group_on;
  logic [15:0]  transmit_request;
  logic         link_bist_hold;
  logic [511:0] link_words;

  // Core slot period
  logic [5:0]   cycle;
  logic         period_active;
  logic [5:0]   slot;
  logic         input_parity;
  logic         first_frame;
  logic         run;
  logic         stop;
  logic         bist_hold_register;

  // Pages and groups
  logic [2:0]   frames_since_swap;
  logic         hold_active;
  logic [15:0]  link_used;
  logic [3:0]   group_used;
  logic [3:0]   group_on;

  // Staging
  logic [511:0] staging;
  logic [15:0]  staged_valid;
  logic         staging_toggle;

  // Map port requests
  logic [3:0]   reader_map_enable;
  logic [8:0]   reader_map_address;
  logic [3:0]   copy_enable;
  logic         copy_write;
  logic [8:0]   copy_address;
  logic [63:0]  copy_write_data;
  logic [8:0]   clear_address;
  logic [3:0]   writer_enable;
  logic         writer_write;
  logic [8:0]   writer_address;
  logic [15:0]  writer_data;
  logic         writer_empty;
  logic [3:0]   map_port_taken;
  logic [63:0]  map_read_data;

  // Bank port requests
  logic [3:0]   reader_bank_enable;
  logic [8:0]   reader_bank_address;
  logic [3:0]   ingress_enable;
  logic [8:0]   ingress_address;
  logic [127:0] ingress_data;
  logic [127:0] bank_read_data;

  // ---------------------------------------------------------------------------
  // Link domain
  // ---------------------------------------------------------------------------

  frame_timer timer (
    .clk               (link_clk),
    .rst_n             (link_rst_n),
    .marker_rst_n      (marker_rst_n),
    .test_enable       (test_enable),
    .frame_sync        (link_in_fs),
    .field_marker      (field_marker),
    .staging_toggle    (staging_toggle),
    .slot_toggle       (slot_toggle),
    .slot_index        (link_slot_index),
    .slot_parity       (link_slot_parity),
    .slot_first_frame  (link_slot_first_frame),
    .receive_load      (receive_load),
    .transmit_load     (transmit_load),
    .marker_toggle     (marker_toggle),
    .output_frame_sync (link_out_fs),
    .staging_fresh     (staging_fresh)
  );

  // One clock a bank group, running while the group is on
  logic [3:0] receive_clk;

  for (genvar group = 0; group < 4; group++) begin : gen_receive_group
    clock_gate receive_gate (
      .clk         (link_clk),
      .rst_n       (link_rst_n),
      .enable      (link_group_on[group]),
      .test_enable (test_enable),
      .gated_clk   (receive_clk[group])
    );
  end

  for (genvar link = 0; link < 16; link++) begin : gen_receive
    link_rx receiver (
      .clk          (receive_clk[link / 4]),
      .rst_n        (link_rst_n),
      .word_rst_n   (marker_rst_n),
      .test_enable  (test_enable),
      .receive_load (receive_load),
      .serial_in    (link_in_data[link]),
      .word         (link_words[link * 32 +: 32])
    );
  end

  // The staged valid flags only decide what a transmit load takes, and the
  // core writes them before it flips the staging toggle, so the synchronizer
  // samples them from the toggle to the load. A request held in between at
  // most keeps a transmitter shifting zeros.
  logic staging_fresh;
  logic request_clk;

  clock_gate request_gate (
    .clk         (link_clk),
    .rst_n       (link_rst_n),
    .enable      (staging_fresh),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  sync_2ff #(.WIDTH(16)) request_sync (
    .clk   (request_clk),
    .rst_n (link_rst_n),
    .d     (staged_valid),
    .q     (transmit_request)
  );

  sync_2ff #(.WIDTH(1)) hold_sync (
    .clk   (link_clk),
    .rst_n (link_rst_n),
    .d     (bist_hold_register),
    .q     (link_bist_hold)
  );

  // One clock for the transmitters, running while any of them sends
  logic [15:0] transmit_sending;
  logic        transmit_clk;

  clock_gate transmit_gate (
    .clk         (link_clk),
    .rst_n       (link_rst_n),
    .enable      (|transmit_sending),
    .test_enable (test_enable),
    .gated_clk   (transmit_clk)
  );

  for (genvar link = 0; link < 16; link++) begin : gen_transmit
    link_tx transmitter (
      .clk         (transmit_clk),
      .rst_n       (link_rst_n),
      .test_enable (test_enable),
      .request     (transmit_request[link]),
      .hold        (link_bist_hold),
      .load        (transmit_load),
      .staged_word (staging[link * 32 +: 32]),
      .serial_out  (link_out_data[link]),
      .sending     (transmit_sending[link])
    );
  end

  // ---------------------------------------------------------------------------
  // Core slot period
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      bist_hold_register <= 1'b0;
    else
      bist_hold_register <= bist_hold;
  end

  datapath_slot_sequencer sequencer (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .test_enable           (test_enable),
    .slot_toggle           (slot_toggle),
    .link_slot_index       (link_slot_index),
    .link_slot_parity      (link_slot_parity),
    .link_slot_first_frame (link_slot_first_frame),
    .bist_hold             (bist_hold),
    .cycle                 (cycle),
    .period_active         (period_active),
    .slot                  (slot),
    .input_parity          (input_parity),
    .first_frame           (first_frame)
  );

  assign run  = period_active & !clear_busy;
  assign stop = bist_hold | clear_busy;

  // ---------------------------------------------------------------------------
  // Group power
  // ---------------------------------------------------------------------------

  group_power power (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .link_clk          (link_clk),
    .link_rst_n        (link_rst_n),
    .test_enable       (test_enable),
    .group_demand      (group_demand),
    .group_shadow_used (group_shadow_used),
    .group_page_used   (group_used),
    .group_on          (group_on),
    .group_ready       (group_ready),
    .link_group_on     (link_group_on)
  );

  // ---------------------------------------------------------------------------
  // Ingress and egress
  // ---------------------------------------------------------------------------

  ingress_writer writer (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_enable   (test_enable),
    .period_active (period_active),
    .cycle         (cycle),
    .slot          (slot),
    .input_parity  (input_parity),
    .bank_on       (group_on),
    .link_words    (link_words),
    .write_enable  (ingress_enable),
    .write_address (ingress_address),
    .write_data    (ingress_data)
  );

  egress_reader reader (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .test_enable       (test_enable),
    .run               (run),
    .stop              (stop),
    .cycle             (cycle),
    .slot              (slot),
    .input_parity      (input_parity),
    .first_frame       (first_frame),
    .active_page       (active_page),
    .hold_active       (hold_active),
    .frames_since_swap (frames_since_swap),
    .link_used         (link_used),
    .map_read_data     (map_read_data),
    .bank_read_data    (bank_read_data),
    .map_read_enable   (reader_map_enable),
    .map_read_address  (reader_map_address),
    .bank_read_enable  (reader_bank_enable),
    .bank_read_address (reader_bank_address),
    .staging           (staging),
    .staged_valid      (staged_valid),
    .staging_toggle    (staging_toggle)
  );

  // ---------------------------------------------------------------------------
  // Pages and engine writes
  // ---------------------------------------------------------------------------

  page_control pages (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .test_enable           (test_enable),
    .marker_toggle         (marker_toggle),
    .run                   (run),
    .cycle                 (cycle),
    .slot                  (slot),
    .engine_busy           (engine_busy),
    .shadow_changed        (shadow_changed),
    .shadow_max_hold       (shadow_max_hold),
    .writer_empty          (writer_empty),
    .group_ready           (group_ready),
    .group_shadow_used     (group_shadow_used),
    .map_write_valid       (map_write_valid),
    .map_write_link        (map_write_placement[9:6]),
    .map_write_entry_valid (map_write_entry[15]),
    .map_write_hold        (map_write_entry[14:12]),
    .map_write_group       (map_write_entry[9:8]),
    .map_write_keep_hold   (map_write_keep_hold),
    .clear_start           (clear_start),
    .bist_hold             (bist_hold),
    .map_read_data         (map_read_data),
    .active_page           (active_page),
    .frames_since_swap     (frames_since_swap),
    .hold_active           (hold_active),
    .link_used             (link_used),
    .group_used            (group_used),
    .copy_enable           (copy_enable),
    .copy_write            (copy_write),
    .copy_address          (copy_address),
    .copy_write_data       (copy_write_data),
    .clear_busy            (clear_busy),
    .clear_address         (clear_address),
    .engine_stop           (engine_stop),
    .blackout              (blackout),
    .swap_done             (swap_done),
    .field_done            (field_done),
    .swap_pending          (swap_pending),
    .hold_in_progress      (hold_in_progress)
  );

  assign map_port_taken = reader_map_enable | copy_enable | {4{clear_busy}};

  datapath_map_writer map_writer (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .test_enable         (test_enable),
    .map_write_valid     (map_write_valid),
    .map_write_placement (map_write_placement),
    .map_write_fields    ({map_write_entry[15:12], map_write_entry[9:0]}),
    .map_write_keep_hold (map_write_keep_hold),
    .shadow_page         (!active_page),
    .flush               (clear_start | clear_busy),
    .port_taken          (map_port_taken),
    .map_read_data       (map_read_data),
    .request_enable      (writer_enable),
    .request_write       (writer_write),
    .request_address     (writer_address),
    .request_data        (writer_data),
    .empty               (writer_empty)
  );

  // ---------------------------------------------------------------------------
  // Sample banks
  // ---------------------------------------------------------------------------

  // Reads fall in cycles 11 to 26 and writes in 27 to 30 of a period, so the
  // two requests never meet.
  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    sram_wrapper #(.WORDS(512), .BITS(32)) sample_bank (
      .clk          (core_clk),
      .enable       (reader_bank_enable[bank] | ingress_enable[bank]),
      .write        (ingress_enable[bank]),
      .address      (ingress_enable[bank] ? ingress_address : reader_bank_address),
      .write_data   (ingress_data[bank * 32 +: 32]),
      .read_data    (bank_read_data[bank * 32 +: 32]),
      .bist_command (bist_command),
      .bist_fail    (bist_fail[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // Connection maps
  // ---------------------------------------------------------------------------

  for (genvar map = 0; map < 4; map++) begin : gen_map
    logic        enable;
    logic        write;
    logic [8:0]  address;
    logic [15:0] write_data;

    always_comb begin
      enable     = writer_enable[map];
      write      = writer_write;
      address    = writer_address;
      write_data = writer_data;
      if (clear_busy) begin
        enable     = 1'b1;
        write      = 1'b1;
        address    = clear_address;
        write_data = '0;
      end else if (reader_map_enable[map]) begin
        enable     = 1'b1;
        write      = 1'b0;
        address    = reader_map_address;
      end else if (copy_enable[map]) begin
        enable     = 1'b1;
        write      = copy_write;
        address    = copy_address;
        write_data = copy_write_data[map * 16 +: 16];
      end
    end

    sram_wrapper #(.WORDS(512), .BITS(16)) connection_map (
      .clk          (core_clk),
      .enable       (enable),
      .write        (write),
      .address      (address),
      .write_data   (write_data),
      .read_data    (map_read_data[map * 16 +: 16]),
      .bist_command (bist_command),
      .bist_fail    (bist_fail[4 + map])
    );
  end

  // ---------------------------------------------------------------------------
  // Idle for memory BIST
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      datapath_idle <= 1'b0;
    else
      datapath_idle <= bist_hold && !period_active && writer_empty && !clear_busy;
  end

endmodule
