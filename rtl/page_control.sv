// -----------------------------------------------------------------------------
// page_control.sv    Page swap, hold frames, copy-forward and clearing
// -----------------------------------------------------------------------------

module page_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        marker_toggle,
  input  logic        run,
  input  logic [5:0]  cycle,
  input  logic [5:0]  slot,
  input  logic        engine_busy,
  input  logic        shadow_changed,
  input  logic [2:0]  shadow_max_hold,
  input  logic        writer_empty,
  input  logic [3:0]  group_ready,
  input  logic [3:0]  group_shadow_used,
  input  logic        map_write_valid,
  input  logic [3:0]  map_write_link,
  input  logic        map_write_entry_valid,
  input  logic [2:0]  map_write_hold,
  input  logic [1:0]  map_write_group,
  input  logic        map_write_keep_hold,
  input  logic        clear_start,
  input  logic        bist_hold,
  input  logic [63:0] map_read_data,
  output logic        active_page,
  output logic [2:0]  frames_since_swap,
  output logic        hold_active,
  output logic [15:0] link_used,
  output logic [3:0]  group_used,
  output logic [3:0]  copy_enable,
  output logic        copy_write,
  output logic [8:0]  copy_address,
  output logic [63:0] copy_write_data,
  output logic        clear_busy,
  output logic [8:0]  clear_address,
  output logic        engine_stop,
  output logic        blackout,
  output logic        swap_done,
  output logic        field_done,
  output logic        swap_pending,
  output logic        hold_in_progress
);

  localparam logic [5:0] DecisionCycle  = 6'd1;
  localparam logic [5:0] CopyFirstCycle = 6'd12;   // four groups of six: 12..35
  localparam logic [5:0] CopyLastCycle  = 6'd35;
  localparam logic [5:0] IdleCycle      = 6'd63;
  localparam logic [5:0] BlackoutSlot   = 6'd60;
  localparam logic [8:0] LastEntry      = 9'd255;
  localparam logic [8:0] LastAddress    = 9'd511;
  localparam logic [15:0] CopyMask      = 16'h83FF;

  logic        marker_synchronized;
  logic        marker_previous;
  logic        marker_event;
  logic        marker_pending;
  logic        copy_active;
  logic [2:0]  hold_frames;
  logic [15:0] link_used_page [2];
  logic [3:0]  group_used_page [2];
  logic [15:0] shadow_link_used;
  logic [3:0]  shadow_group_used;

  assign link_used         = link_used_page[active_page];
  assign shadow_link_used  = link_used_page[!active_page];
  assign shadow_group_used = group_used_page[!active_page];
  assign group_used        = group_used_page[0] | group_used_page[1];

  // ---------------------------------------------------------------------------
  // Marker into the core
  // ---------------------------------------------------------------------------

  sync_2ff #(.WIDTH(1)) marker_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (marker_toggle),
    .q     (marker_synchronized)
  );

  assign marker_event = marker_synchronized ^ marker_previous;

  // ---------------------------------------------------------------------------
  // Page clock
  // ---------------------------------------------------------------------------

  logic       decision;
  logic       groups_ready;
  logic       last_hold_frame;
  logic       copy_begin;
  logic       copy_finish;
  logic       copy_window;
  logic [2:0] copy_phase;
  logic [3:0] copy_issued [2];
  logic [1:0] copy_capture;
  logic       copy_done;
  logic       page_active;
  logic       page_clk;

  // Everything here waits for a marker, a clear or an engine write, and runs
  // on until the swap, hold frames and copy-forward are over.
  assign page_active = marker_event | marker_pending | swap_done | hold_active
                       | copy_begin | copy_active | field_done | copy_done
                       | (copy_phase != '0) | (|copy_issued[0]) | (|copy_issued[1])
                       | (|copy_capture) | map_write_valid | clear_start | clear_busy;

  clock_gate page_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (page_active),
    .test_enable (test_enable),
    .gated_clk   (page_clk)
  );

  always_ff @(posedge page_clk or negedge rst_n) begin
    if (!rst_n)
      marker_previous <= 1'b0;
    else
      marker_previous <= marker_synchronized;
  end

  // ---------------------------------------------------------------------------
  // Swap decision at the read-ahead of slot 0
  // ---------------------------------------------------------------------------

  assign decision        = run && cycle == DecisionCycle && slot == '0;
  assign groups_ready    = &(~(shadow_group_used | group_shadow_used) | group_ready);
  assign last_hold_frame = frames_since_swap + 3'd1 == hold_frames;

  always_ff @(posedge page_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_page       <= 1'b0;
      frames_since_swap <= '0;
      hold_frames       <= '0;
      hold_active       <= 1'b0;
      marker_pending    <= 1'b0;
      swap_done         <= 1'b0;
      copy_begin        <= 1'b0;
    end else if (clear_start || clear_busy) begin
      active_page       <= 1'b0;
      frames_since_swap <= '0;
      hold_frames       <= '0;
      hold_active       <= 1'b0;
      marker_pending    <= 1'b0;
      swap_done         <= 1'b0;
      copy_begin        <= 1'b0;
    end else begin
      swap_done  <= 1'b0;
      copy_begin <= 1'b0;
      if (decision) begin
        if (hold_active) begin
          frames_since_swap <= frames_since_swap + 3'd1;
          if (last_hold_frame) begin
            hold_active <= 1'b0;
            copy_begin  <= 1'b1;
          end
        end else if (marker_pending && !copy_active) begin
          if (!shadow_changed) begin
            marker_pending <= 1'b0;
          end else if (!engine_busy && writer_empty && groups_ready) begin
            active_page       <= !active_page;
            frames_since_swap <= '0;
            hold_frames       <= shadow_max_hold;
            hold_active       <= shadow_max_hold != '0;
            copy_begin        <= shadow_max_hold == '0;
            marker_pending    <= 1'b0;
            swap_done         <= 1'b1;
          end
        end
      end
      if (marker_event)
        marker_pending <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Copy-forward: shadow page made equal to the active page, holds cleared
  // ---------------------------------------------------------------------------

  // Groups of three reads and three writes share the map port with nothing
  // else, because the engine is stopped and the reader is done by cycle 12.
  // A write takes the word its read left in the data register a cycle before.
  // Each group reads from the write pointer on, so a group that a window
  // leaves unfinished is read again in full by the next one.
  logic        copy_read_phase;
  logic        copy_write_phase;
  logic [8:0]  read_pointer;
  logic [8:0]  write_pointer;
  logic [1:0]  copy_lane [2];
  logic [15:0] exact_link_used;
  logic [3:0]  exact_group_used;
  logic [3:0]  copy_read_enable;
  logic [3:0]  copy_write_enable;
  logic        pointer_clk;
  logic        capture_clk;
  logic        exact_clk;

  assign copy_window      = run && copy_active && cycle >= CopyFirstCycle && cycle <= CopyLastCycle;
  assign copy_read_phase  = copy_window && copy_phase < 3'd3;
  assign copy_write_phase = copy_window && copy_phase >= 3'd3;
  assign read_pointer     = write_pointer + 9'(copy_phase[1:0]);

  for (genvar map = 0; map < 4; map++) begin : gen_copy_map
    logic [3:0] read_link;
    logic [3:0] write_link;

    assign read_link  = {2'(map), read_pointer[7:6]};
    assign write_link = {2'(map), write_pointer[7:6]};

    assign copy_read_enable[map]  = copy_read_phase && !read_pointer[8] && link_used[read_link];
    assign copy_write_enable[map] = copy_write_phase && !write_pointer[8]
                                    && (link_used[write_link] || shadow_link_used[write_link]);
  end

  assign copy_enable  = copy_read_enable | copy_write_enable;
  assign copy_write   = copy_write_phase;
  assign copy_address = copy_write_phase ? {!active_page, write_pointer[7:0]}
                                         : {active_page, read_pointer[7:0]};

  always_ff @(posedge page_clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_phase     <= '0;
      copy_issued[0] <= '0;
      copy_issued[1] <= '0;
      copy_capture   <= '0;
    end else begin
      if (copy_window && copy_phase != 3'd5)
        copy_phase <= copy_phase + 3'd1;
      else
        copy_phase <= '0;
      copy_issued[0] <= copy_read_enable;
      copy_issued[1] <= copy_issued[0];
      copy_capture   <= {copy_capture[0], copy_read_phase};
    end
  end

  clock_gate pointer_gate (
    .clk         (page_clk),
    .rst_n       (rst_n),
    .enable      (copy_window | copy_begin),
    .test_enable (test_enable),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      copy_lane[0]  <= '0;
      copy_lane[1]  <= '0;
    end else if (copy_begin) begin
      write_pointer <= '0;
    end else begin
      if (copy_write_phase)
        write_pointer <= write_pointer + 9'd1;
      copy_lane[0] <= read_pointer[7:6];
      copy_lane[1] <= copy_lane[0];
    end
  end

  clock_gate capture_gate (
    .clk         (page_clk),
    .rst_n       (rst_n),
    .enable      (copy_capture[1]),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  for (genvar map = 0; map < 4; map++) begin : gen_copy_data
    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n)
        copy_write_data[map * 16 +: 16] <= '0;
      else if (copy_issued[1][map])
        copy_write_data[map * 16 +: 16] <= map_read_data[map * 16 +: 16] & CopyMask;
      else
        copy_write_data[map * 16 +: 16] <= '0;
    end
  end

  // Exact use flags of the active page, gathered from the copied entries
  clock_gate exact_gate (
    .clk         (page_clk),
    .rst_n       (rst_n),
    .enable      (copy_begin | copy_capture[1]),
    .test_enable (test_enable),
    .gated_clk   (exact_clk)
  );

  always_ff @(posedge exact_clk or negedge rst_n) begin
    if (!rst_n) begin
      exact_link_used  <= '0;
      exact_group_used <= '0;
    end else if (copy_begin) begin
      exact_link_used  <= '0;
      exact_group_used <= '0;
    end else begin
      for (int map = 0; map < 4; map++) begin
        if (copy_issued[1][map] && map_read_data[map * 16 + 15]) begin
          exact_link_used[{2'(map), copy_lane[1]}] <= 1'b1;
          exact_group_used[map_read_data[map * 16 + 8 +: 2]] <= 1'b1;
        end
      end
    end
  end

  assign copy_finish = copy_write_phase && write_pointer == LastEntry;

  always_ff @(posedge page_clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_active <= 1'b0;
      field_done  <= 1'b0;
    end else if (clear_start || clear_busy) begin
      copy_active <= 1'b0;
      field_done  <= 1'b0;
    end else begin
      field_done <= copy_finish;
      if (copy_begin)
        copy_active <= 1'b1;
      else if (copy_finish)
        copy_active <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Use flags of each page
  // ---------------------------------------------------------------------------

  // Engine writes only set flags, so between swaps a flag may stay set for a
  // page that no longer uses the link or group. Copy-forward makes them exact.
  logic       flag_clk;
  logic       flag_update;
  logic       write_uses_link;

  always_ff @(posedge page_clk or negedge rst_n) begin
    if (!rst_n)
      copy_done <= 1'b0;
    else
      copy_done <= copy_finish && !clear_start;
  end

  assign write_uses_link = map_write_entry_valid || map_write_keep_hold || map_write_hold != '0;
  assign flag_update     = clear_start || clear_busy || copy_done || map_write_valid;

  clock_gate flag_gate (
    .clk         (page_clk),
    .rst_n       (rst_n),
    .enable      (flag_update),
    .test_enable (test_enable),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_used_page[0]  <= '0;
      link_used_page[1]  <= '0;
      group_used_page[0] <= '0;
      group_used_page[1] <= '0;
    end else if (clear_start || clear_busy) begin
      link_used_page[0]  <= '0;
      link_used_page[1]  <= '0;
      group_used_page[0] <= '0;
      group_used_page[1] <= '0;
    end else if (copy_done) begin
      link_used_page[0]  <= exact_link_used;
      link_used_page[1]  <= exact_link_used;
      group_used_page[0] <= exact_group_used;
      group_used_page[1] <= exact_group_used;
    end else begin
      if (write_uses_link)
        link_used_page[!active_page][map_write_link] <= 1'b1;
      if (map_write_entry_valid)
        group_used_page[!active_page][map_write_group] <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Clearing sweep
  // ---------------------------------------------------------------------------

  logic clear_clk;

  clock_gate clear_gate (
    .clk         (page_clk),
    .rst_n       (rst_n),
    .enable      (clear_start | clear_busy),
    .test_enable (test_enable),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy    <= 1'b0;
      clear_address <= '0;
    end else if (clear_start) begin
      clear_busy    <= 1'b1;
      clear_address <= '0;
    end else begin
      clear_address <= clear_address + 9'd1;
      if (clear_address == LastAddress)
        clear_busy <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Engine control and status
  // ---------------------------------------------------------------------------

  // The stop holds through the field_done cycle, so no take can start
  // before the engine has cleared its changed marks.
  assign engine_stop      = marker_pending | hold_active | copy_begin | copy_active | field_done
                            | clear_busy | bist_hold;
  assign blackout         = slot >= BlackoutSlot && cycle != IdleCycle;
  assign swap_pending     = marker_pending;
  assign hold_in_progress = hold_active | copy_active;

endmodule
