// -----------------------------------------------------------------------------
// kerrville_xpt_tb.sv    Chip testbench: case player, link drivers and monitors
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module kerrville_xpt_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam real LINK_NS       = 10.172;
  localparam real SPI_HALF_NS   = 20.0;
  localparam real SPI_GAP_NS    = 40.0;
  localparam real WRITE_EDGE_NS = 380.0;     // cs_n fall to edge 10
  localparam int  FRAME         = 2048;
  localparam int  FIRST_FS_EDGE = 100;
  localparam int  OUTPUT_OFFSET = 64;
  localparam int  PROGRAM_WORDS = 16384;
  localparam int  ERROR_LIMIT   = 20;
  localparam int  STOP_EDGES    = 10;        // BIST write's edge 10 to zeros

  // Registers
  localparam logic [6:0] TAKE_ADDRESS        = 7'h12;
  localparam logic [6:0] REPORT_HI_ADDRESS   = 7'h14;
  localparam logic [6:0] REPORT_LO_ADDRESS   = 7'h15;
  localparam logic [6:0] TAKE_CYCLES_ADDRESS = 7'h16;
  localparam logic [6:0] BIST_CONTROL_ADDRESS = 7'h1C;
  localparam logic [6:0] BIST_STATUS_ADDRESS  = 7'h1D;

  // Commands
  localparam logic [7:0] OP_END          = 8'h00;
  localparam logic [7:0] OP_WRITE        = 8'h01;
  localparam logic [7:0] OP_READ         = 8'h02;
  localparam logic [7:0] OP_POLL         = 8'h03;
  localparam logic [7:0] OP_WAIT_CORE    = 8'h04;
  localparam logic [7:0] OP_WAIT_LINK    = 8'h05;
  localparam logic [7:0] OP_WAIT_FRAMES  = 8'h06;
  localparam logic [7:0] OP_WAIT_IRQ     = 8'h07;
  localparam logic [7:0] OP_ALIGN        = 8'h08;
  localparam logic [7:0] OP_MARKER       = 8'h09;
  localparam logic [7:0] OP_SHADOW       = 8'h0A;
  localparam logic [7:0] OP_CLEAR_EXPECT = 8'h0B;
  localparam logic [7:0] OP_CHECK        = 8'h0C;
  localparam logic [7:0] OP_REPORT       = 8'h0D;
  localparam logic [7:0] OP_TAKE_CHECK   = 8'h0E;
  localparam logic [7:0] OP_MARK         = 8'h0F;
  localparam logic [7:0] OP_RESET_PIN    = 8'h10;
  localparam logic [7:0] OP_ABORT        = 8'h11;
  localparam logic [7:0] OP_LINKS        = 8'h12;
  localparam logic [7:0] OP_TAKE_MAXIMUM = 8'h14;
  localparam logic [7:0] OP_TIMEOUT      = 8'h17;
  localparam logic [7:0] OP_NOTE         = 8'h18;
  localparam logic [7:0] OP_PROBE        = 8'h19;
  localparam logic [7:0] OP_BRANCH       = 8'h1A;
  localparam logic [7:0] OP_TEST_CLOCK   = 8'h1B;
  localparam logic [7:0] OP_BIST_WAIT    = 8'h1C;
  localparam logic [7:0] OP_FRAME_SYNC   = 8'h1D;
  localparam logic [7:0] OP_SWAP         = 8'h1E;
  localparam logic [7:0] OP_LOOP         = 8'h1F;
  localparam logic [7:0] OP_LINK_CLOCK   = 8'h20;

  // Swap expectation
  localparam int SWAP_NONE      = 0;
  localparam int SWAP_AT        = 1;
  localparam int SWAP_EITHER    = 2;
  localparam int SWAP_DECIDING  = 3;

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------

  logic        core_clk     = 1'b0;
  logic        link_in_clk  = 1'b0;
  logic        scan_clk     = 1'b0;
  logic [15:0] link_in_data = '0;
  logic        link_in_fs   = 1'b0;
  logic        field_marker = 1'b0;
  logic        spi_sclk     = 1'b0;
  logic        spi_cs_n     = 1'b0;
  logic        rst_n        = 1'b1;
  logic        test_mode    = 1'b0;
  logic        scan_en      = 1'b0;
  logic        host_drive   = 1'b0;
  logic [3:0]  host_nibble  = '0;
  wire  [3:0]  spi_io;
  wire  [15:0] link_out_data;
  wire         link_out_fs;
  wire         link_out_clk;
  wire         irq;
  // The process monitor's reserved analog pads: joined to nothing in the chip
  wire  [1:0]  pm_pad;

  assign spi_io = host_drive ? host_nibble : 4'bzzzz;
  pullup (spi_io[0]);
  pullup (spi_io[1]);
  pullup (spi_io[2]);
  pullup (spi_io[3]);

  kerrville_xpt dut (
    .link_in_data  (link_in_data),
    .link_in_fs    (link_in_fs),
    .link_in_clk   (link_in_clk),
    .field_marker  (field_marker),
    .link_out_data (link_out_data),
    .link_out_fs   (link_out_fs),
    .link_out_clk  (link_out_clk),
    .spi_sclk      (spi_sclk),
    .spi_cs_n      (spi_cs_n),
    .spi_io        (spi_io),
    .irq           (irq),
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_clk      (scan_clk),
    .pm_pad        (pm_pad)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  real    core_high_ns = 4.347;
  real    core_low_ns  = 4.348;
  longint core_cycle   = 0;
  longint link_edge    = -1;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_high_ns = $floor(period_ns * 500.0) / 1000.0;
      core_low_ns  = period_ns - core_high_ns;
    end
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  // The host deselects the chip just after power-up. A two-state simulator
  // starts flops at random values and sees no edge on a reset that is low
  // from time 0, so the chip select's rise is what clears the SPI command
  // state there, as it does between transactions.
  initial #1.0 spi_cs_n = 1'b1;

  // The link clock may stop in its low phase (Interface Specification,
  // section 3.5: the hold frames do not end while it is stopped). Edges after
  // a stop come later by the time that it stood.
  logic link_clock_stop = 1'b0;
  real  link_stop_ns    = 0.0;

  initial forever begin
    #(LINK_NS / 2.0);
    if (link_in_clk || !link_clock_stop)
      link_in_clk = ~link_in_clk;
    else
      link_stop_ns += LINK_NS / 2.0;
  end

  initial forever #20.0 scan_clk = ~scan_clk;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  always @(posedge link_in_clk) link_edge <= link_edge + 1;

  function automatic real edge_time(longint edge_number);
    return LINK_NS / 2.0 + LINK_NS * real'(edge_number) + link_stop_ns;
  endfunction

  // ---------------------------------------------------------------------------
  // Frame origin
  // ---------------------------------------------------------------------------

  // A frame sync moved to another position starts a new origin. Edges before
  // it, shifted by the offset of the output frame, still count from the old one.
  longint origin_edge      = FIRST_FS_EDGE;
  longint origin_frame     = 0;
  longint old_origin_edge  = FIRST_FS_EDGE;
  longint old_origin_frame = 0;

  function automatic longint frame_number(longint edge_number, longint offset);
    if (edge_number >= origin_edge + offset)
      return origin_frame + (edge_number - origin_edge - offset) / FRAME;
    return old_origin_frame + (edge_number - old_origin_edge - offset) / FRAME;
  endfunction

  function automatic int frame_phase(longint edge_number, longint offset);
    if (edge_number >= origin_edge + offset)
      return int'((edge_number - origin_edge - offset) % FRAME);
    return int'((edge_number - old_origin_edge - offset) % FRAME);
  endfunction

  // ---------------------------------------------------------------------------
  // Errors and figures
  // ---------------------------------------------------------------------------

  int     errors           = 0;
  int     place_cycles     = -1;
  int     repack_cycles    = -1;
  longint salvo_start      = 0;
  longint salvo_cycles     = -1;
  int     latency_minimum  = 1 << 20;
  int     latency_maximum  = -1;
  longint words_checked    = 0;
  longint routed_words     = 0;
  real    power_from_ns    = -1.0;
  real    power_to_ns      = -1.0;
  int     command_index    = 0;

  logic finished = 1'b0;

  task automatic fail(input string message);
    if (finished)
      return;
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR at %0.1f ns, command %0d: %s", $realtime, command_index, message);
    if (errors == ERROR_LIMIT)
      $display("ERROR further errors are not printed");
  endtask

  task automatic finish_run();
    if (place_cycles >= 0)
      $display("FIGURE place_cycles %0d", place_cycles);
    if (repack_cycles >= 0)
      $display("FIGURE repack_cycles %0d", repack_cycles);
    if (salvo_cycles >= 0)
      $display("FIGURE salvo_cycles %0d", salvo_cycles);
    if (latency_maximum >= 0)
      $display("FIGURE latency_frames %0d", latency_minimum != 1 ? latency_minimum : latency_maximum);
    if (power_from_ns >= 0.0 && power_to_ns > power_from_ns) begin
      $display("FIGURE power_from_ns %0d", longint'(power_from_ns));
      $display("FIGURE power_to_ns %0d", longint'(power_to_ns));
    end
    $display("summary: %0d commands, %0d output words checked, %0d of them routed, %0d errors",
             command_index, words_checked, routed_words, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    finished = 1'b1;
    $finish(0);
    forever #1000.0;
  endtask

  // ---------------------------------------------------------------------------
  // Link words
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] link_word(longint frame, int link, int slot);
    int unsigned mix;
    int unsigned tag;
    mix = (int'(frame) * 32'h9E5 ^ link * 32'h2B3 ^ slot * 32'h61 ^ int'(frame >> 3)) & 32'h7FF;
    tag = (int'(frame) & 1023) << 10 | link << 6 | slot;
    return {1'b1, mix[10:0], tag[19:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Input link drivers and marker
  // ---------------------------------------------------------------------------

  logic [15:0] link_enable = 16'hFFFF;
  logic        scan_drive  = 1'b0;
  logic [15:0] frame_enable [4];
  logic [31:0] slot_words [16];
  longint      marker_edge = -100;
  longint      input_frame = -1;

  initial for (int index = 0; index < 4; index++) frame_enable[index] = '0;

  always @(negedge link_in_clk) begin
    longint edge_next;
    int     phase;
    edge_next = link_edge + 1;
    if (edge_next >= FIRST_FS_EDGE) begin
      phase = frame_phase(edge_next, 0);
      if (phase == 0) begin
        input_frame = frame_number(edge_next, 0);
        frame_enable[input_frame & 3] = link_enable;
      end
      if (phase % 32 == 0)
        for (int link = 0; link < 16; link++)
          slot_words[link] = frame_enable[input_frame & 3][link] ? link_word(input_frame, link, phase / 32) : '0;
      link_in_fs = !scan_drive && phase == 0;
      for (int link = 0; link < 16; link++)
        link_in_data[link] = !scan_drive && slot_words[link][31 - phase % 32];
    end
    if (edge_next == marker_edge)
      field_marker = 1'b1;
    if (edge_next == marker_edge + 6)
      field_marker = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Expected routes
  // ---------------------------------------------------------------------------

  // Entries are {valid, source}; holds belong to the page that was made active
  logic [10:0] active_entry [1024];
  logic [10:0] old_entry    [1024];
  logic [10:0] shadow_entry [1024];
  logic [2:0]  active_hold  [1024];
  logic [2:0]  shadow_hold  [1024];
  int          frames_since_swap = 99;
  int          swap_state        = SWAP_NONE;
  longint      swap_frame        = 0;
  logic        swap_applied      = 1'b0;
  logic        match_swapped     = 1'b0;
  logic        match_unswapped   = 1'b0;

  task automatic clear_expect();
    for (int place = 0; place < 1024; place++) begin
      active_entry[place] = '0;
      old_entry[place]    = '0;
      shadow_entry[place] = '0;
      active_hold[place]  = '0;
      shadow_hold[place]  = '0;
    end
    frames_since_swap = 99;
    swap_state = SWAP_NONE;
  endtask

  initial clear_expect();

  // Copy-forward follows the hold frames; no take is written before it, so it is done at once
  task automatic apply_swap(int frames_done);
    for (int place = 0; place < 1024; place++) begin
      old_entry[place]    = active_entry[place];
      active_entry[place] = shadow_entry[place];
      active_hold[place]  = shadow_hold[place];
      shadow_hold[place]  = '0;
    end
    frames_since_swap = frames_done;
    swap_state = SWAP_NONE;
    swap_applied = 1'b1;
  endtask

  function automatic logic [10:0] current_entry(int place);
    return frames_since_swap < int'(active_hold[place]) ? old_entry[place] : active_entry[place];
  endfunction

  function automatic logic [10:0] swapped_entry(int place);
    return shadow_hold[place] != 0 ? active_entry[place] : shadow_entry[place];
  endfunction

  function automatic logic [31:0] entry_word(logic [10:0] entry, longint frame);
    int link;
    if (!entry[10] || frame < 1)
      return '0;
    link = int'(entry[9:6]);
    if (!frame_enable[(frame - 1) & 3][link])
      return '0;
    return link_word(frame - 1, link, int'(entry[5:0]));
  endfunction

  // ---------------------------------------------------------------------------
  // Output link monitors
  // ---------------------------------------------------------------------------

  logic [4:0]  check_mode         = 5'b00000;    // [0] data, [1] data 0, [2] frame sync, [3] frame sync 0, [4] stop
  longint      output_frame       = -1;
  longint      frame_sync_resume  = 0;
  longint      data_resume        = 0;
  longint      zero_frame         = -1;
  logic [31:0] shift_words [16];

  always @(negedge link_in_clk) begin
    int     phase;
    int     slot;
    if (link_edge >= FIRST_FS_EDGE + OUTPUT_OFFSET) begin
      phase = frame_phase(link_edge, OUTPUT_OFFSET);
      if (phase == 0)
        output_frame_start(frame_number(link_edge, OUTPUT_OFFSET));

      // Frame sync
      if (check_mode[2] && output_frame >= frame_sync_resume) begin
        if (link_out_fs !== (check_mode[3] ? 1'b0 : phase == 0))
          fail($sformatf("link_out_fs is %b at output frame %0d bit %0d", link_out_fs, output_frame, phase));
      end

      // Words; a link held at 0 is checked bit by bit, so that a word cut short by a reset is not judged
      for (int link = 0; link < 16; link++)
        shift_words[link] = {shift_words[link][30:0], link_out_data[link]};
      if (check_mode[0] && check_mode[1] && output_frame >= data_resume && link_out_data !== 16'h0000)
        fail($sformatf("link_out_data is %04h while the outputs must be 0 (output frame %0d bit %0d)", link_out_data,
                       output_frame, phase));
      if (phase % 32 == 31) begin
        slot = phase / 32;
        if (check_mode[0] && !check_mode[1] && output_frame >= data_resume)
          check_slot(slot);
      end
      if (check_mode[4])
        check_stop(phase);
    end
  end

  // The forwarded clock has no delay in simulation, so its rising edges keep count with the input clock's
  longint out_clock_edge = -1;

  always @(posedge link_out_clk) out_clock_edge <= out_clock_edge + 1;

  always @(negedge link_in_clk)
    if (test_mode == 1'b0 && out_clock_edge != link_edge && link_edge > 2) begin
      fail($sformatf("link_out_clk has %0d rising edges, link_in_clk %0d", out_clock_edge + 1, link_edge + 1));
      out_clock_edge = link_edge;
    end

  task automatic output_frame_start(longint frame);
    output_frame = frame;
    if (swap_state == SWAP_DECIDING && frame == swap_frame + 1) begin
      $display("marker: the swap came at output frame %0d", match_swapped ? swap_frame : frame);
      if (match_swapped)
        apply_swap(1);
      else if (match_unswapped)
        apply_swap(0);
      else begin
        fail($sformatf("output frame %0d matches neither the old nor the new page", swap_frame));
        apply_swap(1);
      end
    end else if (frames_since_swap < 99)
      frames_since_swap++;
    if (swap_state == SWAP_AT && frame == swap_frame)
      apply_swap(0);
    if (swap_state == SWAP_EITHER && frame == swap_frame) begin
      swap_state = SWAP_DECIDING;
      match_swapped = 1'b1;
      match_unswapped = 1'b1;
    end
  endtask

  // Output stop at a BIST start
  longint stop_write_edge = 0;
  longint stop_edge       = -1;

  // Every bit is the routed word's bit until the outputs stop. The first 1 of
  // a routed word that reads 0 shows the stop, which cannot come before the
  // write takes effect. Every output is 0 from 3 link cycles after the first
  // cut, and from STOP_EDGES link cycles after the write's edge 10
  // (Kerrville-XPT Interface Specification, section 7).
  task automatic check_stop(int phase);
    logic [15:0] routed;
    logic [31:0] word;
    for (int link = 0; link < 16; link++) begin
      word = entry_word(current_entry(link * 64 + phase / 32), output_frame);
      routed[link] = word[31 - phase % 32];
    end
    if (stop_edge < 0 && (routed & ~link_out_data) != 0) begin
      stop_edge = link_edge;
      if (link_edge <= stop_write_edge)
        fail($sformatf("link_out_data is %04h against the routed %04h at link edge %0d, before the BIST write",
                       link_out_data, routed, link_edge));
    end
    if (stop_edge >= 0 && link_edge >= stop_edge + 3 && link_out_data !== 16'h0000)
      fail($sformatf("link_out_data is %04h at link edge %0d, %0d link cycles after the outputs began to stop",
                     link_out_data, link_edge, link_edge - stop_edge));
    else if (link_edge - stop_write_edge >= STOP_EDGES && link_out_data !== 16'h0000)
      fail($sformatf("link_out_data is %04h at link edge %0d, %0d link cycles after the BIST write",
                     link_out_data, link_edge, link_edge - stop_write_edge));
    else if ((link_out_data & ~routed) != 0)
      fail($sformatf("link_out_data is %04h against the routed %04h at output frame %0d bit %0d", link_out_data, routed,
                     output_frame, phase));
  endtask

  task automatic stop_begin();
    stop_write_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    stop_edge = -1;
  endtask

  task automatic stop_end();
    if (stop_edge < 0)
      fail("no routed 1 read 0 after the BIST write, so the stop was not seen");
    else
      $display("BIST stop: write after link edge %0d, first routed 1 cut at link edge %0d", stop_write_edge, stop_edge);
  endtask

  task automatic check_slot(int slot);
    logic [31:0] expected;
    logic [31:0] seen;
    logic [31:0] other;
    int          place;
    int          latency;
    for (int link = 0; link < 16; link++) begin
      place = link * 64 + slot;
      seen = shift_words[link];
      words_checked++;
      if (swap_state == SWAP_DECIDING) begin
        expected = entry_word(swapped_entry(place), output_frame);
        other = entry_word(current_entry(place), output_frame);
        if (seen != expected)
          match_swapped = 1'b0;
        if (seen != other)
          match_unswapped = 1'b0;
        if (seen != expected && seen != other)
          fail($sformatf("output link %0d slot %0d frame %0d: expected %08h (swapped) or %08h (not yet), seen %08h",
                         link, slot, output_frame, expected, other, seen));
        expected = seen;
      end else if (output_frame == zero_frame)
        expected = '0;
      else
        expected = entry_word(current_entry(place), output_frame);
      if (seen != expected)
        fail($sformatf("output link %0d slot %0d frame %0d: expected %08h, seen %08h (%0d frames after the swap)",
                       link, slot, output_frame, expected, seen, frames_since_swap));
      if (seen != 0 && seen[31]) begin
        routed_words++;
        latency = int'((output_frame - longint'(seen[19:10])) & 1023);
        if (latency < latency_minimum)
          latency_minimum = latency;
        if (latency > latency_maximum)
          latency_maximum = latency;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // SPI host
  // ---------------------------------------------------------------------------

  longint take_edge_cycle  = 0;
  longint take_edge_link   = 0;
  longint irq_cycle        = 0;
  longint irq_link         = 0;
  longint bist_start_cycle = 0;

  // The constraints give the spi_io release from spi_cs_n a second spi_sclk
  // period. These two checks hold both sides to it: the chip stops driving
  // within one period of spi_cs_n rising, and the host waits that period
  // before it selects the chip again.
  real chip_select_rise_ns = -1.0e9;

  always @(posedge spi_cs_n) begin
    chip_select_rise_ns = $realtime;
    #(SPI_GAP_NS - 0.1);
    if (spi_cs_n && spi_io !== 4'b1111)
      fail($sformatf("spi_io is still driven (%b) one spi_sclk period after spi_cs_n rose", spi_io));
  end

  task automatic spi(input logic read, input logic [6:0] address, input logic [31:0] data, input int stop_after,
                     output logic [3:0] status, output logic [31:0] value);
    int         edges;
    logic [7:0] command;
    logic [3:0] sample;
    edges = read ? 19 : 10;
    if (stop_after > 0)
      edges = stop_after;
    command = {read, address};
    status = '0;
    value = '0;
    // Times are compared in ns as reals, so 1 ps is allowed for rounding
    if ($realtime - chip_select_rise_ns < SPI_GAP_NS - 0.001)
      fail("the host selects the chip less than one spi_sclk period after deselecting it");
    spi_cs_n = 1'b0;
    for (int number = 1; number <= edges; number++) begin
      if (number <= 2) begin
        host_drive = 1'b1;
        host_nibble = number == 1 ? command[7:4] : command[3:0];
      end else if (!read && number <= 10) begin
        host_drive = 1'b1;
        host_nibble = data[31 - 4 * (number - 3) -: 4];
      end else
        host_drive = 1'b0;
      #(SPI_HALF_NS);
      if (read && number >= 11) begin
        sample = spi_io;
        if (number == 11)
          status = sample;
        else
          value = {value[27:0], sample};
      end
      spi_sclk = 1'b1;
      if (number == 10 && !read && address == TAKE_ADDRESS) begin
        take_edge_cycle = core_cycle;
        take_edge_link = link_edge;
      end
      if (number == 10 && !read && address == BIST_CONTROL_ADDRESS) begin
        bist_start_cycle = core_cycle;
        stop_write_edge = link_edge;
      end
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
    end
    host_drive = 1'b0;
    spi_cs_n = 1'b1;
    #(SPI_GAP_NS);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [3:0]  status;
    logic [31:0] value;
    spi(1'b0, address, data, 0, status, value);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [3:0] status, output logic [31:0] value);
    spi(1'b1, address, '0, 0, status, value);
  endtask

  task automatic wait_core(longint cycles);
    longint deadline;
    deadline = core_cycle + cycles;
    while (core_cycle < deadline)
      @(negedge core_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Reports and take cycles
  // ---------------------------------------------------------------------------

  string kind_names [8] = '{"PLACED", "MOVED", "RELEASED", "STALE", "BLOCKED", "REFUSED", "kind6", "kind7"};

  function automatic string report_text(logic [63:0] report);
    if (report[63:61] == 3'd5)
      return $sformatf("REFUSED row %02h slot %0d", report[47:40], report[39:34]);
    return $sformatf("%s sf %0d src %03h dest %04h old %03h new %03h seq %0d", kind_names[report[63:61]],
                     report[60:58], report[57:48], report[47:34], report[33:24], report[23:14], report[7:0]);
  endfunction

  task automatic wait_irq_high(longint timeout, input string what);
    longint deadline;
    deadline = core_cycle + timeout;
    while (irq !== 1'b1 && core_cycle < deadline)
      @(negedge core_clk);
    if (irq !== 1'b1)
      fail($sformatf("time-out after %0d core cycles waiting for irq (%s)", timeout, what));
    irq_cycle = core_cycle;
    irq_link = link_edge;
  endtask

  // A report not known to be there is awaited on irq, which can still show the one just removed for a few cycles
  task automatic read_report(logic [63:0] expected, logic low_only, logic present);
    logic [3:0]  status;
    logic [31:0] high;
    logic [31:0] low;
    if (!present) begin
      wait_core(24);
      wait_irq_high(40000, $sformatf("report %s", report_text(expected)));
    end
    high = expected[63:32];
    if (!low_only) begin
      spi_read(REPORT_HI_ADDRESS, status, high);
      if (status != 4'b0011)
        fail($sformatf("REPORT_HI status %b", status));
    end
    spi_read(REPORT_LO_ADDRESS, status, low);
    if (status != 4'b0011)
      fail($sformatf("REPORT_LO status %b", status));
    if (low_only ? low != expected[31:0] : {high, low} != expected)
      fail($sformatf("report: expected %s (%016h), seen %s (%016h)", report_text(expected), expected,
                     report_text({high, low}), {high, low}));
  endtask

  // A take written during output slots 58 to 63 may wait for the blackout to end at the next frame start
  function automatic longint blackout_allowance();
    longint phase;
    phase = frame_phase(take_edge_link, OUTPUT_OFFSET);
    if (phase < 58 * 32)
      return 0;
    return longint'($ceil(real'(FRAME - phase) * LINK_NS / (core_high_ns + core_low_ns)));
  endfunction

  task automatic take_check(logic [23:0] flags, int limit);
    logic [3:0]  status;
    logic [31:0] value;
    int          last;
    int          largest;
    longint      delay;
    longint      wait_floor;
    longint      lead;
    string       group_note;
    spi_read(TAKE_CYCLES_ADDRESS, status, value);
    last = int'(value[7:0]);
    largest = int'(value[15:8]);
    delay = irq_cycle - take_edge_cycle;
    group_note = flags[2] ? ", source group was off" : "";
    $display("take: class %0d, TAKE_CYCLES %0d (largest %0d), TAKE write to irq %0d core cycles%s", flags[1:0],
             last, largest, delay, group_note);
    if (status != 4'b0011)
      fail($sformatf("TAKE_CYCLES status %b", status));
    if (last < 1 || last > limit)
      fail($sformatf("TAKE_CYCLES %0d, limit %0d", last, limit));
    if (largest < last)
      fail($sformatf("TAKE_CYCLES largest %0d below the last %0d", largest, last));
    if (flags[2]) begin
      wait_floor = longint'($ceil(2112.0 * LINK_NS / (core_high_ns + core_low_ns)));
      if (delay < wait_floor - 2)
        fail($sformatf("take from a group that was off answered after %0d core cycles, before the group's %0d", delay,
                       wait_floor));
      if (delay > wait_floor + 400 + last)
        fail($sformatf("take from a group that was off answered after %0d core cycles", delay));
    end else if (delay > last + 24 + blackout_allowance() || delay < 1)
      fail($sformatf("TAKE write to irq %0d core cycles against TAKE_CYCLES %0d", delay, last));

    // A take written while output slots 60 to 63 are read waits at least until slot 63's read has begun
    if (flags[3]) begin
      lead = next_start(take_edge_link, OUTPUT_OFFSET) - irq_link;
      $display("take: written %0d link cycles before the output frame, irq %0d link cycles before it",
               next_start(take_edge_link, OUTPUT_OFFSET) - take_edge_link, lead);
      if (lead > 80)
        fail($sformatf("take written in the blackout answered %0d link cycles before the output frame start", lead));
    end
    if (flags[1:0] == 2'd0 && last > place_cycles)
      place_cycles = last;
    if (flags[1:0] == 2'd1 && last > repack_cycles)
      repack_cycles = last;
  endtask

  task automatic take_maximum(logic [23:0] flags, int limit);
    logic [3:0]  status;
    logic [31:0] value;
    int          cycles;
    string       which;
    spi_read(TAKE_CYCLES_ADDRESS, status, value);
    cycles = flags[4] ? int'(value[7:0]) : int'(value[15:8]);
    which = flags[4] ? "last" : "largest";
    $display("takes: class %0d, TAKE_CYCLES %0d (%s)", flags[1:0], cycles, which);
    if (status != 4'b0011)
      fail($sformatf("TAKE_CYCLES status %b", status));
    if (cycles > limit || cycles < 1)
      fail($sformatf("TAKE_CYCLES %0d, limit %0d", cycles, limit));
    if (flags[1:0] == 2'd0 && cycles > place_cycles)
      place_cycles = cycles;
    if (flags[1:0] == 2'd1 && cycles > repack_cycles)
      repack_cycles = cycles;
  endtask

  // ---------------------------------------------------------------------------
  // Frame alignment and marker
  // ---------------------------------------------------------------------------

  longint aligned_edge = 0;

  function automatic longint next_start(longint after, longint offset);
    longint position;
    position = after - origin_edge - offset;
    if (position < 0)
      return origin_edge + offset;
    return origin_edge + offset + (position / FRAME + 1) * FRAME;
  endfunction

  task automatic align(logic [23:0] flags, longint lead_ps);
    longint reference;
    real    start;
    longint offset;
    offset = flags[0] ? 0 : OUTPUT_OFFSET;
    reference = next_start(link_edge, offset);
    start = edge_time(reference) - real'(lead_ps) / 1000.0 - WRITE_EDGE_NS;
    while (start < $realtime + 1.0) begin
      reference += FRAME;
      start += LINK_NS * FRAME;
    end
    aligned_edge = reference;
    #(start - $realtime);
  endtask

  task automatic pulse_marker(logic [23:0] flags, longint offset_ps);
    longint reference;
    longint sample;
    longint lead;
    longint frame;
    logic   either;
    string  outcome;
    lead = (offset_ps + 10171) / 10172;
    if (lead < 1)
      lead = 1;
    if (flags[1])
      reference = aligned_edge;
    else if (flags[2]) begin
      sample = link_edge + 6;
      reference = next_start(sample, OUTPUT_OFFSET);
      if (reference - sample <= 64) begin
        sample = reference + 2;
        reference += FRAME;
      end
      lead = reference - sample;
    end else begin
      reference = next_start(link_edge + 6 + lead, OUTPUT_OFFSET);
    end
    sample = reference - lead;
    if (sample <= link_edge + 2)
      fail("marker asked for a frame that has already begun");
    either = lead <= 64;
    frame = frame_number(reference, OUTPUT_OFFSET);
    marker_edge = sample;
    outcome = "no swap";
    if (flags[0])
      outcome = either ? "swap there or one frame later" : "swap there";
    if (flags[3])
      outcome = "swap expected later";
    $display("marker: sampled at link edge %0d, %0d link cycles before output frame %0d, %s", sample, lead, frame,
             outcome);
    if (flags[3])
      return;
    if (flags[0]) begin
      swap_applied = 1'b0;
      swap_frame = frame;
      swap_state = either ? SWAP_EITHER : SWAP_AT;
      while (!swap_applied && output_frame <= frame + 2)
        @(negedge link_in_clk);
      if (!swap_applied)
        fail("the expected swap was not applied");
    end else begin
      while (output_frame <= frame + 1)
        @(negedge link_in_clk);
    end
  endtask

  // Swap of a marker pulsed earlier, at the start of the output frame that many frames on
  task automatic expect_swap(longint frames);
    swap_applied = 1'b0;
    swap_frame = output_frame + frames;
    swap_state = SWAP_AT;
    $display("marker: swap expected at output frame %0d", swap_frame);
    while (!swap_applied && output_frame <= swap_frame)
      @(negedge link_in_clk);
    if (!swap_applied)
      fail("the expected swap was not applied");
  endtask

  // A frame sync at another position starts the input frames there. The
  // input frame that it cuts is broken, so the output frame in progress is not
  // checked from the new sync on, nor the next one, which carries the broken
  // input frame. Frame syncs are checked throughout.
  task automatic move_frame_sync(longint lead);
    longint sync_edge;
    longint number;
    sync_edge = next_start(link_edge, OUTPUT_OFFSET) - lead;
    if (sync_edge <= link_edge + 1)
      fail("frame sync asked for a position that has already passed");
    $display("frame sync: moved to link edge %0d, bit %0d of output frame %0d", sync_edge,
             frame_phase(sync_edge, OUTPUT_OFFSET), frame_number(sync_edge, OUTPUT_OFFSET));
    number = frame_number(sync_edge, 0) + 1;
    old_origin_edge = origin_edge;
    old_origin_frame = origin_frame;
    origin_edge = sync_edge;
    origin_frame = number;
    while (link_edge < sync_edge)
      @(negedge link_in_clk);
    data_resume = output_frame + 2;
  endtask

  // ---------------------------------------------------------------------------
  // Test clocking
  // ---------------------------------------------------------------------------

  // Test mode is left on: every domain then runs on scan_clk, so the run ends here
  task automatic test_clock(int cycles);
    int mismatches;
    mismatches = 0;
    check_mode = 5'b00000;
    @(negedge scan_clk);
    test_mode = 1'b1;
    repeat (2) @(negedge scan_clk);
    for (int index = 0; index < cycles; index++) begin
      @(posedge scan_clk);
      #(5.0);
      mismatches += int'(link_out_clk !== 1'b1);
      @(negedge scan_clk);
      #(5.0);
      mismatches += int'(link_out_clk !== 1'b0);
    end
    $display("test mode: link_out_clk followed scan_clk for %0d cycles with %0d mismatches", cycles, mismatches);
    if (mismatches != 0)
      fail($sformatf("link_out_clk does not carry scan_clk in test mode (%0d of %0d samples)", mismatches,
                     2 * cycles));
  endtask

  // Zeros shifted in at every link input for longer than any chain leave
  // every chain holding zeros, so each link output must then read 0. Inputs
  // change after a falling edge and outputs are read before the next one.
  task automatic scan_shift(int flush_cycles, int check_cycles);
    int mismatches;
    mismatches = 0;
    scan_drive = 1'b1;
    link_in_data = '0;
    link_in_fs = 1'b0;
    @(negedge scan_clk);
    scan_en = 1'b1;
    for (int index = 0; index < flush_cycles + check_cycles; index++) begin
      @(posedge scan_clk);
      #(15.0);
      if (index >= flush_cycles && link_out_data !== 16'h0000) begin
        mismatches++;
        if (mismatches <= 3)
          fail($sformatf("shift cycle %0d: link_out_data is %04h after %0d cycles of zeros at link_in_data", index,
                         link_out_data, flush_cycles));
      end
    end
    $display("shift mode: %0d cycles of zeros in, link_out_data 0 in the last %0d with %0d mismatches", flush_cycles,
             check_cycles, mismatches);
    if (mismatches > 3)
      fail($sformatf("link_out_data is not 0 in %0d of %0d shift cycles", mismatches, check_cycles));
  endtask

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------

  // Pass bits of BIST_STATUS from bit 2 on, in this order
  string bist_macros [11] = '{
    "u_core.u_link_datapath.gen_bank[0].sample_bank",
    "u_core.u_link_datapath.gen_bank[1].sample_bank",
    "u_core.u_link_datapath.gen_bank[2].sample_bank",
    "u_core.u_link_datapath.gen_bank[3].sample_bank",
    "u_core.u_link_datapath.gen_map[0].connection_map",
    "u_core.u_link_datapath.gen_map[1].connection_map",
    "u_core.u_link_datapath.gen_map[2].connection_map",
    "u_core.u_link_datapath.gen_map[3].connection_map",
    "u_core.u_path_engine.u_route_table_0",
    "u_core.u_path_engine.u_route_table_1",
    "u_core.u_path_engine.u_mirror"};

  // Done is polled, so the cycle count is that of the first read that saw it
  task automatic bist_wait(logic [10:0] expected_pass, longint timeout);
    logic [3:0]  status;
    logic [31:0] value;
    longint      deadline;
    longint      cycles;
    deadline = core_cycle + timeout;
    value = '0;
    while (!value[1] && core_cycle < deadline) begin
      spi_read(BIST_STATUS_ADDRESS, status, value);
      if (status != 4'b0011)
        value = '0;
    end
    cycles = core_cycle - bist_start_cycle;
    if (!value[1]) begin
      fail($sformatf("BIST not done %0d core cycles after its start (BIST_STATUS %08h)", cycles, value));
      return;
    end
    for (int index = 0; index < 11; index++)
      $display("BIST %s %s, done within %0d core cycles", bist_macros[index], value[2 + index] ? "pass" : "FAIL",
               cycles);
    if (value[0])
      fail("BIST_STATUS shows running and done together");
    if (value[12:2] != expected_pass)
      fail($sformatf("BIST pass bits %03h, expected %03h", value[12:2], expected_pass));
  endtask

  // ---------------------------------------------------------------------------
  // Command player
  // ---------------------------------------------------------------------------

  logic [127:0] program_words [PROGRAM_WORDS];
  longint       watchdog_us = 0;

  initial begin
    string  test;
    string  path;
    logic [127:0] word;
    logic [7:0]   code;
    logic [23:0]  a;
    logic [31:0]  b;
    logic [31:0]  c;
    logic [31:0]  d;
    logic [3:0]   status;
    logic [31:0]  value;
    longint       deadline;
    logic         matched;
    int           probe_level;
    int           loop_passes;
    logic [1:0]   reset_fault;

    loop_passes = 0;
    for (int index = 0; index < PROGRAM_WORDS; index++)
      program_words[index] = '0;
    for (int link = 0; link < 16; link++) begin
      slot_words[link] = '0;
      shift_words[link] = '0;
    end
    if (!$value$plusargs("test=%s", test)) begin
      $display("ERROR no +test= given");
      $display("BENCH FAIL");
      $finish(0);
    end
    path = {"tests/cases/", test, ".hex"};
    $readmemh(path, program_words);
    $display("test %s from %s", test, path);
    if (program_words[0][127:120] != OP_TIMEOUT) begin
      $display("ERROR %s is missing or does not start with a time-out", path);
      $display("BENCH FAIL");
      $finish(0);
    end

    forever begin
      word = program_words[command_index];
      code = word[127:120];
      a = word[119:96];
      b = word[95:64];
      c = word[63:32];
      d = word[31:0];
      case (code)
        OP_END:
          finish_run();
        OP_TIMEOUT:
          watchdog_us = d;
        OP_NOTE:
          $display("note at %0.1f ns: step %0d", $realtime, d);
        OP_WRITE:
          spi_write(a[6:0], d);
        OP_READ: begin
          spi_read(a[6:0], status, value);
          if ((status & a[15:12]) != (a[11:8] & a[15:12]) || (value & c) != (d & c))
            fail($sformatf("read %02h: expected status %b data %08h (mask %08h), seen status %b data %08h",
                           a[6:0], a[11:8], d, c, status, value));
        end
        OP_POLL: begin
          deadline = core_cycle + b;
          matched = 1'b0;
          while (!matched && core_cycle < deadline) begin
            spi_read(a[6:0], status, value);
            matched = (status & a[15:12]) == (a[11:8] & a[15:12]) && (value & c) == (d & c);
          end
          if (!matched)
            fail($sformatf("poll %02h: time-out waiting for data %08h (mask %08h) status %b, last seen status %b data %08h",
                           a[6:0], d, c, a[11:8], status, value));
        end
        OP_WAIT_CORE:
          wait_core(d);
        OP_WAIT_LINK:
          repeat (d) @(negedge link_in_clk);
        OP_WAIT_FRAMES: begin
          deadline = output_frame + d;
          while (output_frame < deadline)
            @(negedge link_in_clk);
        end
        OP_WAIT_IRQ: begin
          if (a[1]) begin
            deadline = core_cycle + d;
            while (core_cycle < deadline) begin
              @(negedge core_clk);
              if (irq !== a[0])
                fail($sformatf("irq is %b, expected to stay %b", irq, a[0]));
            end
          end else if (a[0])
            wait_irq_high(d, "command");
          else begin
            deadline = core_cycle + d;
            while (irq !== 1'b0 && core_cycle < deadline)
              @(negedge core_clk);
            if (irq !== 1'b0)
              fail("irq stays high");
          end
        end
        OP_ALIGN:
          align(a, d);
        OP_MARKER:
          pulse_marker(a, d);
        OP_SHADOW: begin
          shadow_entry[a[9:0]] = {d[14], d[9:0]};
          shadow_hold[a[9:0]] = d[13:11];
        end
        OP_CLEAR_EXPECT:
          clear_expect();
        OP_CHECK: begin
          if (d[4] && !check_mode[4])
            stop_begin();
          if (!d[4] && check_mode[4])
            stop_end();
          check_mode = d[4:0];
          frame_sync_resume = output_frame + b[7:0];
          data_resume = output_frame + b[15:8];
          zero_frame = b[16] ? data_resume : -1;
        end
        OP_REPORT:
          read_report({c, d}, a[0], a[1]);
        OP_TAKE_CHECK:
          take_check(a, b);
        OP_TAKE_MAXIMUM:
          take_maximum(a, b);
        OP_MARK: begin
          if (a == 1)
            salvo_start = core_cycle;
          if (a == 2 && core_cycle - salvo_start > salvo_cycles)
            salvo_cycles = core_cycle - salvo_start;
          if (a == 3)
            power_from_ns = $realtime;
          if (a == 4)
            power_to_ns = $realtime;
        end
        OP_RESET_PIN: begin
          #(LINK_NS * 0.3);
          reset_fault = 2'b00;
          rst_n = 1'b0;
          // A marker high through the release is sampled only while the link
          // domain is still in reset, so it must make no marker event
          if (a[0])
            field_marker = 1'b1;
          deadline = core_cycle + d;
          while (core_cycle < deadline) begin
            @(negedge core_clk);
            if (core_cycle > deadline - d + 8) begin
              check_mode = 5'b01111;
              frame_sync_resume = 0;
              data_resume = 0;
              if (irq !== 1'b0 && !reset_fault[0])
                fail("irq is not 0 while rst_n is low");
              if (spi_io !== 4'b1111 && !reset_fault[1])
                fail($sformatf("spi_io is driven (%b) while rst_n is low", spi_io));
              reset_fault = reset_fault | {spi_io !== 4'b1111, irq !== 1'b0};
            end
          end
          rst_n = 1'b1;
          check_mode = 5'b00000;
          if (a[0]) begin
            repeat (2) @(posedge link_in_clk);
            @(negedge link_in_clk);
            field_marker = 1'b0;
            // The link domain has left reset at its second edge (section 6);
            // its clock may then stop, until a LINK_CLOCK command restarts it
            if (a[1])
              link_clock_stop = 1'b1;
          end
          #10.0;
        end
        OP_ABORT:
          spi(a[8], a[6:0], d, b, status, value);
        OP_LINKS:
          link_enable = d[15:0];
        // The report level at which the engine stopped on report room gives the built queue depth
        OP_PROBE: begin
          spi_read(7'h10, status, value);
          probe_level = int'(value[15:8]);
          $display("probe: %0d reports after 20 takes, so the queue depth is %0s", probe_level,
                   probe_level == 12 ? "16" : "32 or more");
        end
        OP_BRANCH:
          if (probe_level == int'(a[7:0]))
            command_index = int'(d) - 1;
        OP_TEST_CLOCK: begin
          test_clock(int'(d));
          if (b != 0)
            scan_shift(int'(b), int'(c));
        end
        OP_BIST_WAIT:
          bist_wait(d[10:0], b);
        OP_FRAME_SYNC:
          move_frame_sync(d);
        OP_SWAP:
          expect_swap(d);
        // Back b commands until the masked read matches
        OP_LOOP: begin
          spi_read(a[6:0], status, value);
          loop_passes++;
          if (status != 4'b0011 || (value & c) != (d & c))
            command_index = command_index - int'(b) - 1;
          else begin
            $display("loop: %0d passes until %02h read %08h", loop_passes, a[6:0], value);
            loop_passes = 0;
          end
        end
        // d[0] = 1 restarts a stopped link clock and returns after c rising
        // edges; it fails unless b edges or more come before the next frame
        // sync. d[0] = 0 stops the clock after its next falling edge.
        OP_LINK_CLOCK: begin
          if (d[0]) begin
            if (link_edge + 1 >= FIRST_FS_EDGE
                && (FRAME - frame_phase(link_edge + 1, 0)) % FRAME < int'(b))
              fail($sformatf("the link clock restarts %0d edges before a frame sync, %0d wanted",
                             (FRAME - frame_phase(link_edge + 1, 0)) % FRAME, b));
            link_clock_stop = 1'b0;
            repeat (int'(c)) @(posedge link_in_clk);
          end else begin
            @(negedge link_in_clk);
            link_clock_stop = 1'b1;
          end
        end
        default: begin
          fail($sformatf("unknown command %02h", code));
          finish_run();
        end
      endcase
      command_index++;
      if (command_index >= PROGRAM_WORDS) begin
        fail("the command stream has no end");
        finish_run();
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  initial begin
    wait (watchdog_us > 0);
    #(real'(watchdog_us) * 1000.0);
    fail($sformatf("watchdog: the run did not end within %0d us (at command %0d)", watchdog_us, command_index));
    finish_run();
  end

endmodule
