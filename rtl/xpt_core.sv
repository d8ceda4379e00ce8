// -----------------------------------------------------------------------------
// xpt_core.sv    Crosspoint core below the pad ring
// -----------------------------------------------------------------------------

module xpt_core #(
  parameter int QUEUE_DEPTH = 32
) (
  input  logic        core_clk,
  input  logic        link_in_clk,
  input  logic        spi_sclk,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] link_in_data,
  input  logic        link_in_fs,
  input  logic        field_marker,
  output logic [15:0] link_out_data,
  output logic        link_out_fs,
  output logic        link_out_clk,
  input  logic        spi_cs_n,
  input  logic [3:0]  spi_io_in,
  output logic [3:0]  spi_io_out,
  output logic        spi_io_enable,
  output logic        irq
);

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------

  // Clocks and resets
  logic        core_clock;
  logic        link_clock;
  logic        spi_clock;
  logic        core_reset;
  logic        link_reset;
  logic        core_reset_request_n;
  logic        link_reset_request_n;
  logic        core_rst_n;
  logic        link_rst_n;
  logic        marker_rst_n;

  // SPI transaction
  logic [6:0]  address;
  logic        read_request;
  logic        write_valid;
  logic [31:0] write_data;
  logic [35:0] read_response;

  // SPI to core crossing
  logic        request_toggle;
  logic        request_write;
  logic [6:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge_toggle;
  logic        response_answered;
  logic [31:0] response_data;

  // Take queue
  logic        take_push;
  logic [35:0] take_push_entry;
  logic        take_full;
  logic [7:0]  take_level;
  logic        take_valid;
  logic [35:0] take_entry;
  logic [7:0]  take_sequence;
  logic        take_pop;

  // Report FIFO
  logic        report_room_5;
  logic        report_room_1;
  logic        report_push;
  logic [63:0] report_data;
  logic        report_empty;
  logic [63:0] report_head;
  logic        report_pop;
  logic [7:0]  report_level;

  // Mirror access
  logic        mirror_write_request;
  logic [7:0]  mirror_write_row;
  logic [63:0] mirror_write_value;
  logic        mirror_write_done;
  logic        mirror_read_request;
  logic [7:0]  mirror_read_row;
  logic        mirror_read_done;
  logic [63:0] mirror_read_value;
  logic        mirror_write_pending_status;

  // Engine and datapath
  logic        map_write_valid;
  logic [9:0]  map_write_placement;
  logic [15:0] map_write_entry;
  logic        map_write_keep_hold;
  logic        engine_stop;
  logic        datapath_engine_stop;
  logic        blackout;
  logic        engine_busy;
  logic        shadow_changed;
  logic [2:0]  shadow_max_hold;
  logic        swap_done;
  logic        field_done;
  logic [3:0]  group_demand;
  logic [3:0]  group_ready;
  logic [3:0]  group_shadow_used;
  logic        swap_pending;
  logic        hold_in_progress;
  logic        active_page;
  logic [7:0]  last_take_cycles;

  // Clearing and BIST
  logic        clear_start;
  logic        engine_clear_busy;
  logic        datapath_clear_busy;
  logic        datapath_idle;
  logic        core_ready;
  logic        sequencer_stop;
  logic        bist_request;
  logic        bist_start;
  logic        bist_hold;
  logic        bist_finished;
  logic        bist_running;
  logic        bist_done;
  logic [10:0] bist_pass;
  logic [13:0] bist_command;
  logic [2:0]  engine_bist_fail;
  logic [7:0]  datapath_bist_fail;

  // ---------------------------------------------------------------------------
  // Clock roots
  // ---------------------------------------------------------------------------

  test_clock_mux u_core_clock_mux (
    .functional_clk (core_clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk            (core_clock)
  );

  test_clock_mux u_link_clock_mux (
    .functional_clk (link_in_clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk            (link_clock)
  );

  test_clock_mux u_spi_clock_mux (
    .functional_clk (spi_sclk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk            (spi_clock)
  );

  assign link_out_clk = link_clock;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Soft resets are masked in test mode, where their flops shift scan data
  assign core_reset_request_n = rst_n & (test_mode | ~core_reset);
  assign link_reset_request_n = rst_n & (test_mode | ~link_reset);

  reset_sync u_core_reset_sync (
    .clk        (core_clock),
    .rst_n      (core_reset_request_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  reset_sync u_link_reset_sync (
    .clk        (link_clock),
    .rst_n      (link_reset_request_n),
    .test_mode  (test_mode),
    .rst_n_sync (link_rst_n)
  );

  // Marker crossing flops, reset by rst_n only (see frame_timer)
  reset_sync u_marker_reset_sync (
    .clk        (link_clock),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (marker_rst_n)
  );

  // ---------------------------------------------------------------------------
  // SPI domain
  // ---------------------------------------------------------------------------

  spi_slave u_spi_slave (
    .clk             (spi_clock),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .test_enable     (scan_en),
    .cs_n            (spi_cs_n),
    .io_in           (spi_io_in),
    .io_out          (spi_io_out),
    .io_enable       (spi_io_enable),
    .address         (address),
    .read_request    (read_request),
    .write_valid     (write_valid),
    .write_data      (write_data),
    .read_response   (read_response)
  );

  spi_registers u_spi_registers (
    .clk                (spi_clock),
    .rst_n              (rst_n),
    .test_enable        (scan_en),
    .address            (address),
    .read_request       (read_request),
    .write_valid        (write_valid),
    .write_data         (write_data),
    .read_response      (read_response),
    .core_reset         (core_reset),
    .link_reset         (link_reset),
    .core_ready         (core_ready),
    .link_ready         (link_rst_n),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .response_answered  (response_answered),
    .response_data      (response_data)
  );

  // ---------------------------------------------------------------------------
  // Core registers, queue and reports
  // ---------------------------------------------------------------------------

  core_registers u_core_registers (
    .clk                         (core_clock),
    .rst_n                       (core_rst_n),
    .test_enable                 (scan_en),
    .request_toggle              (request_toggle),
    .request_write               (request_write),
    .request_address             (request_address),
    .request_data                (request_data),
    .acknowledge_toggle          (acknowledge_toggle),
    .response_answered           (response_answered),
    .response_data               (response_data),
    .core_ready                  (core_ready),
    .clear                       (clear_start),
    .take_push                   (take_push),
    .take_push_entry             (take_push_entry),
    .take_full                   (take_full),
    .take_level                  (take_level),
    .report_pop                  (report_pop),
    .report_empty                (report_empty),
    .report_head                 (report_head),
    .report_level                (report_level),
    .engine_busy                 (engine_busy),
    .swap_pending                (swap_pending),
    .hold_in_progress            (hold_in_progress),
    .active_page                 (active_page),
    .mirror_write_pending_status (mirror_write_pending_status),
    .last_take_cycles            (last_take_cycles),
    .mirror_write_request        (mirror_write_request),
    .mirror_write_row            (mirror_write_row),
    .mirror_write_value          (mirror_write_value),
    .mirror_write_done           (mirror_write_done),
    .mirror_read_request         (mirror_read_request),
    .mirror_read_row             (mirror_read_row),
    .mirror_read_done            (mirror_read_done),
    .mirror_read_value           (mirror_read_value),
    .bist_start                  (bist_request),
    .bist_running                (bist_running),
    .bist_done                   (bist_done),
    .bist_pass                   (bist_pass),
    .irq                         (irq)
  );

  take_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_take_queue (
    .clk           (core_clock),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .clear         (clear_start),
    .push          (take_push),
    .push_entry    (take_push_entry),
    .full          (take_full),
    .head_valid    (take_valid),
    .head_entry    (take_entry),
    .head_sequence (take_sequence),
    .pop           (take_pop),
    .level         (take_level)
  );

  report_fifo #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_report_fifo (
    .clk           (core_clock),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .clear         (clear_start),
    .push          (report_push),
    .push_entry    (report_data),
    .report_room_5 (report_room_5),
    .report_room_1 (report_room_1),
    .empty         (report_empty),
    .head_entry    (report_head),
    .pop           (report_pop),
    .level         (report_level)
  );

  // ---------------------------------------------------------------------------
  // Sequencing and BIST
  // ---------------------------------------------------------------------------

  core_sequencer u_core_sequencer (
    .clk                 (core_clock),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .bist_request        (bist_request),
    .engine_busy         (engine_busy),
    .engine_clear_busy   (engine_clear_busy),
    .datapath_idle       (datapath_idle),
    .datapath_clear_busy (datapath_clear_busy),
    .bist_finished       (bist_finished),
    .clear_start         (clear_start),
    .bist_start          (bist_start),
    .bist_hold           (bist_hold),
    .sequencer_stop      (sequencer_stop),
    .core_ready          (core_ready)
  );

  memory_bist u_memory_bist (
    .clk          (core_clock),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .start        (bist_start),
    .bist_command (bist_command),
    .bist_fail    ({engine_bist_fail, datapath_bist_fail}),
    .running      (bist_running),
    .done         (bist_done),
    .pass         (bist_pass),
    .finished     (bist_finished)
  );

  // ---------------------------------------------------------------------------
  // Path setup engine
  // ---------------------------------------------------------------------------

  assign engine_stop = datapath_engine_stop | sequencer_stop;

  path_engine #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_path_engine (
    .clk                         (core_clock),
    .rst_n                       (core_rst_n),
    .test_enable                 (scan_en),
    .take_valid                  (take_valid),
    .take_entry                  (take_entry),
    .take_sequence               (take_sequence),
    .take_pop                    (take_pop),
    .report_room_5               (report_room_5),
    .report_room_1               (report_room_1),
    .report_push                 (report_push),
    .report_data                 (report_data),
    .mirror_write_request        (mirror_write_request),
    .mirror_write_row            (mirror_write_row),
    .mirror_write_value          (mirror_write_value),
    .mirror_write_done           (mirror_write_done),
    .mirror_read_request         (mirror_read_request),
    .mirror_read_row             (mirror_read_row),
    .mirror_read_done            (mirror_read_done),
    .mirror_read_value           (mirror_read_value),
    .bist_command                (bist_command),
    .bist_fail                   (engine_bist_fail),
    .map_write_valid             (map_write_valid),
    .map_write_placement         (map_write_placement),
    .map_write_entry             (map_write_entry),
    .map_write_keep_hold         (map_write_keep_hold),
    .engine_stop                 (engine_stop),
    .blackout                    (blackout),
    .engine_busy                 (engine_busy),
    .shadow_changed              (shadow_changed),
    .shadow_max_hold             (shadow_max_hold),
    .swap_done                   (swap_done),
    .field_done                  (field_done),
    .group_demand                (group_demand),
    .group_ready                 (group_ready),
    .group_shadow_used           (group_shadow_used),
    .clear_start                 (clear_start),
    .clear_busy                  (engine_clear_busy),
    .mirror_write_pending_status (mirror_write_pending_status),
    .last_take_cycles            (last_take_cycles)
  );

  // ---------------------------------------------------------------------------
  // Link datapath
  // ---------------------------------------------------------------------------

  link_datapath u_link_datapath (
    .core_clk            (core_clock),
    .core_rst_n          (core_rst_n),
    .link_clk            (link_clock),
    .link_rst_n          (link_rst_n),
    .marker_rst_n        (marker_rst_n),
    .test_enable         (scan_en),
    .link_in_data        (link_in_data),
    .link_in_fs          (link_in_fs),
    .field_marker        (field_marker),
    .link_out_data       (link_out_data),
    .link_out_fs         (link_out_fs),
    .map_write_valid     (map_write_valid),
    .map_write_placement (map_write_placement),
    .map_write_entry     (map_write_entry),
    .map_write_keep_hold (map_write_keep_hold),
    .engine_stop         (datapath_engine_stop),
    .blackout            (blackout),
    .engine_busy         (engine_busy),
    .shadow_changed      (shadow_changed),
    .shadow_max_hold     (shadow_max_hold),
    .swap_done           (swap_done),
    .field_done          (field_done),
    .group_demand        (group_demand),
    .group_ready         (group_ready),
    .group_shadow_used   (group_shadow_used),
    .clear_start         (clear_start),
    .clear_busy          (datapath_clear_busy),
    .bist_hold           (bist_hold),
    .datapath_idle       (datapath_idle),
    .bist_command        (bist_command),
    .bist_fail           (datapath_bist_fail),
    .swap_pending        (swap_pending),
    .hold_in_progress    (hold_in_progress),
    .active_page         (active_page)
  );

endmodule
