// -----------------------------------------------------------------------------
// path_engine.sv    Path setup engine: select, reserve and repack
// -----------------------------------------------------------------------------

module path_engine #(
  // The queue depth sets no engine resource; the port keeps the core's
  // parameter list uniform.
  /* verilator lint_off UNUSEDPARAM */
  parameter int QUEUE_DEPTH = 32
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  // take queue head
  input  logic        take_valid,
  input  logic [35:0] take_entry,
  input  logic [7:0]  take_sequence,
  output logic        take_pop,
  // report FIFO
  input  logic        report_room_5,
  input  logic        report_room_1,
  output logic        report_push,
  output logic [63:0] report_data,
  // host mirror access
  input  logic        mirror_write_request,
  input  logic [7:0]  mirror_write_row,
  input  logic [63:0] mirror_write_value,
  output logic        mirror_write_done,
  input  logic        mirror_read_request,
  input  logic [7:0]  mirror_read_row,
  output logic        mirror_read_done,
  output logic [63:0] mirror_read_value,
  // memory BIST
  input  logic [13:0] bist_command,
  output logic [2:0]  bist_fail,
  // shadow map writes
  output logic        map_write_valid,
  output logic [9:0]  map_write_placement,
  output logic [15:0] map_write_entry,
  output logic        map_write_keep_hold,
  // page control
  input  logic        engine_stop,
  input  logic        blackout,
  output logic        engine_busy,
  output logic        shadow_changed,
  output logic [2:0]  shadow_max_hold,
  input  logic        swap_done,
  input  logic        field_done,
  // group power
  output logic [3:0]  group_demand,
  input  logic [3:0]  group_ready,
  output logic [3:0]  group_shadow_used,
  // clearing sweep
  input  logic        clear_start,
  output logic        clear_busy,
  // status
  output logic        mirror_write_pending_status,
  output logic [7:0]  last_take_cycles
);

  // ---------------------------------------------------------------------------
  // Encodings and limits
  // ---------------------------------------------------------------------------

  localparam logic [1:0] KIND_ADD     = 2'd0;
  localparam logic [1:0] KIND_RELEASE = 2'd1;
  localparam logic [1:0] KIND_REPLACE = 2'd2;

  localparam logic [2:0] REPORT_PLACED   = 3'd0;
  localparam logic [2:0] REPORT_MOVED    = 3'd1;
  localparam logic [2:0] REPORT_RELEASED = 3'd2;
  localparam logic [2:0] REPORT_STALE    = 3'd3;
  localparam logic [2:0] REPORT_BLOCKED  = 3'd4;
  localparam logic [2:0] REPORT_REFUSED  = 3'd5;

  // A take's last write may come at most this many cycles after take_pop.
  localparam logic [7:0] LAST_WRITE_CYCLE = 8'd125;


  typedef enum logic [4:0] {
    STATE_IDLE,
    STATE_RELEASE_READ,
    STATE_RELEASE_WAIT,
    STATE_RELEASE_CHECK,
    STATE_FREE,
    STATE_EXPAND,
    STATE_RECONSTRUCT_START,
    STATE_RECONSTRUCT,
    STATE_LEAF_START,
    STATE_LEAF,
    STATE_COMMIT,
    STATE_STALE,
    STATE_BLOCKED,
    STATE_MIRROR_WRITE_READ,
    STATE_MIRROR_WRITE_WAIT,
    STATE_MIRROR_WRITE_MERGE,
    STATE_MIRROR_READ_READ,
    STATE_MIRROR_READ_WAIT,
    STATE_MIRROR_READ_CAPTURE,
    STATE_MIRROR_READ_DONE,
    STATE_SWEEP,
    STATE_CLEAR
  } state_t;

  function automatic logic [15:0] decode16(input logic [3:0] value);
    return 16'(1) << value;
  endfunction

  function automatic logic [63:0] decode64(input logic [5:0] value);
    return 64'(1) << value;
  endfunction

  // Chain positions run from 0 to 4; a 3-bit position past 4 reads entry 4.
  function automatic logic [3:0] nibble_at(input logic [4:0][3:0] values, input logic [2:0] index);
    case (index)
      3'd0:    return values[0];
      3'd1:    return values[1];
      3'd2:    return values[2];
      3'd3:    return values[3];
      default: return values[4];
    endcase
  endfunction

  function automatic logic [5:0] slot_at(input logic [4:0][5:0] values, input logic [2:0] index);
    case (index)
      3'd0:    return values[0];
      3'd1:    return values[1];
      3'd2:    return values[2];
      3'd3:    return values[3];
      default: return values[4];
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  state_t            state_q;
  state_t            state_next;

  // take in progress
  logic [1:0]        take_kind_q;
  logic [9:0]        take_placement_q;
  logic [9:0]        take_source_q;
  logic [13:0]       take_destination_q;
  logic [7:0]        take_sequence_q;
  logic [3:0]        take_egress;
  logic              take_is_add;
  logic [6:0]        cycle_q;
  logic              take_done;
  logic              in_take;

  // chain: slot j holds route j+1, route j has egress egress_q[j-1]
  logic [1:0]        expand_level_q;
  logic [1:0]        expand_level_next;
  logic [2:0]        step_q;
  logic [2:0]        step_next;
  logic [2:0]        chain_length_q;
  logic [2:0]        chain_length_next;
  logic [15:0]       todo_q;
  logic [15:0]       todo_next;
  logic [4:0][3:0]   middle_q;
  logic [4:0][3:0]   middle_next;
  logic [4:0][5:0]   slot_q;
  logic [4:0][5:0]   slot_next;
  logic [3:0][3:0]   egress_q;
  logic [3:0][3:0]   egress_next;
  logic [4:0][3:0]   level_egress;
  logic [3:0][23:0]  entry_q;

  // row read pipeline
  logic              stage1_valid_q;
  logic              stage2_valid_q;
  logic [7:0]        stage1_row_q;
  logic [7:0]        stage2_row_q;
  logic              stage1_valid_next;
  logic              stage2_valid_next;
  logic [7:0]        stage1_row_next;
  logic [15:0]       focus_q;
  logic [15:0]       focus_next;
  logic [63:0]       busy_row_q;
  logic [63:0]       movable_row_q;
  logic [63:0]       promising_q;
  logic [255:0]      tag_row_q;
  logic [63:0]       busy_row_next;
  logic [63:0]       promising_next;
  logic [63:0]       released_mask;

  // route table reads for the chain
  logic              entry_read_issue;
  logic [1:0]        entry_read_index;
  logic              entry_read1_valid_q;
  logic [1:0]        entry_read1_index_q;
  logic              entry_read1_table_q;
  logic              entry_read2_valid_q;
  logic [1:0]        entry_read2_index_q;
  logic              entry_read2_table_q;
  logic [23:0]       entry_read_data;

  // scans of one row per cycle
  logic [2:0]        minimum_moves;
  logic              late;
  logic              scan_over_egress;
  logic [3:0]        scan_middle;
  logic [3:0]        scan_egress;
  logic [15:0]       in_flight;
  logic [15:0]       issue_mask;
  logic [15:0]       issue_one_hot;
  logic [3:0]        issue_index;
  logic              issue_any;
  logic [7:0]        issue_row;
  logic              issue;
  logic              exhausted;
  logic              arrival;
  logic [3:0]        arrival_middle;
  logic [3:0]        arrival_egress;
  logic [63:0]       free_vector;
  logic [63:0]       free_one_hot;
  logic [5:0]        free_index;
  logic              free_any;
  logic              reserve;
  logic              kill;

  // expansion and reconstruction
  logic [63:0]       movable_vector;
  logic [15:0]       movable_egresses;
  logic [63:0]       promising_vector;
  logic [63:0]       promising_one_hot;
  logic [5:0]        promising_index;
  logic              promising_any;
  logic [3:0]        promising_egress;
  logic              want_any;
  logic              pick_valid;
  logic [7:0]        pick_row;
  logic              expand_steady_next;
  logic              expand_arrival;
  logic              add_needs;
  logic [1:0]        frontier_level_q;
  logic              expand_steady_q;
  logic [1:0]        frontier_level_next;
  logic [3:0]        query_middle;
  logic [15:0]       query_egresses;
  logic [3:0]        query_first_middle;
  logic [63:0]       route_vector;
  logic [3:0]        compare_egress;
  logic [63:0]       tag_match;
  logic [5:0]        route_index;
  logic              route_any;
  logic [1:0]        step_index;
  logic [3:0]        step_middle;
  logic [5:0]        step_slot;
  logic [3:0]        step_egress;
  logic [3:0]        end_egress;
  logic [1:0]        parent_index;

  // commit
  logic [1:0]        commit_previous;
  logic [2:0]        commit_hold;
  logic [9:0]        commit_placement;
  logic [23:0]       commit_route;

  // release
  logic [24:0]       release_entry;
  logic              release_match;

  // mirror write merge
  logic [63:0]       keep_mask;
  logic [63:0]       merged_row;
  logic [63:0]       refused;
  logic [5:0]        refused_index;
  logic              refused_any;

  // sweep and clear
  logic [8:0]        sweep_count_q;
  logic [8:0]        sweep_count_next;
  logic              sweep_pending_q;
  logic              sweep_pending_next;
  logic              sweep_issue;
  logic              mirror_read_capture;

  // head of the queue
  logic              start_allowed;
  logic [1:0]        head_kind;
  logic [1:0]        head_group;
  logic              head_is_add;
  logic              head_ready;

  // occupancy
  logic [63:0]       used_row;
  logic [63:0]       changed_row;
  logic [255:0]      tag_row;
  logic [15:0]       movable_middles;
  logic [63:0]       movable_row_next;
  logic              slot_write;
  logic [15:0]       slot_row;
  logic [63:0]       slot_column;
  logic              slot_used;
  logic [3:0]        slot_tag;

  // hints
  logic              hint_write;
  logic [7:0]        hint_write_row;
  logic              hint_write_value;
  logic              hint_set_middle;
  logic [3:0]        hint_column_egress;
  logic [15:0]       hint_column;
  logic [15:0]       hint_elsewhere;

  // macros
  logic              mirror_enable;
  logic              mirror_write;
  logic [7:0]        mirror_address;
  logic [63:0]       mirror_write_data;
  logic [63:0]       mirror_read_data;
  logic [1:0]        table_enable;
  logic              table_write;
  logic [8:0]        table_address;
  logic [31:0]       table_write_data;
  // bits 30:24 of a route table entry are always 0
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]       table0_read_data;
  logic [31:0]       table1_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // routes per group and shadow state
  logic [3:0][10:0]  group_count_q;
  logic              count_increment;
  logic              count_decrement;
  logic [1:0]        decrement_group;
  logic              shadow_changed_q;
  logic [2:0]        shadow_max_hold_q;
  logic [3:0]        group_demand_q;

  // engine clock
  logic              request_start;
  logic              engine_work;
  logic [1:0]        engine_tail;
  logic              engine_clk;
  logic [3:0]        group_demand_next;

  // ---------------------------------------------------------------------------
  // Engine clock
  // ---------------------------------------------------------------------------

  // A shallow superset of the idle state's exits, which keeps the gate
  // enable off the long request selection paths
  assign request_start = (sweep_pending_q & ~engine_stop)
                       | (start_allowed & (mirror_write_request | mirror_read_request | take_valid));

  // Open while a request runs or may start, while reads are in flight, for a
  // copy-forward, swap or clear, and while the queue head changes the group
  // demand. The row, index and pick registers load every cycle from
  // registers that are still by then, so two more edges leave them at their
  // idle values. The take cycle count stops with the clock, which is harmless
  // because only a take reads it and take_pop restarts it.
  assign engine_work = (state_q != STATE_IDLE) | request_start
                     | stage1_valid_q | stage2_valid_q
                     | entry_read1_valid_q | entry_read2_valid_q
                     | field_done | swap_done | clear_start
                     | (group_demand_next != group_demand_q);

  clock_gate u_engine_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (engine_work | (|engine_tail)),
    .test_enable (test_enable),
    .gated_clk   (engine_clk)
  );

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_tail <= '0;
    end else begin
      engine_tail <= {engine_tail[0], engine_work};
    end
  end

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  // On the ungated clock, since each wrapper gates its own registers
  sram_wrapper #(
    .WORDS (256),
    .BITS  (64)
  ) u_mirror (
    .clk          (clk),
    .enable       (mirror_enable),
    .write        (mirror_write),
    .address      (mirror_address),
    .write_data   (mirror_write_data),
    .read_data    (mirror_read_data),
    .bist_command (bist_command),
    .bist_fail    (bist_fail[2])
  );

  sram_wrapper #(
    .WORDS (512),
    .BITS  (32)
  ) u_route_table_0 (
    .clk          (clk),
    .enable       (table_enable[0]),
    .write        (table_write),
    .address      (table_address),
    .write_data   (table_write_data),
    .read_data    (table0_read_data),
    .bist_command (bist_command),
    .bist_fail    (bist_fail[0])
  );

  sram_wrapper #(
    .WORDS (512),
    .BITS  (32)
  ) u_route_table_1 (
    .clk          (clk),
    .enable       (table_enable[1]),
    .write        (table_write),
    .address      (table_address),
    .write_data   (table_write_data),
    .read_data    (table1_read_data),
    .bist_command (bist_command),
    .bist_fail    (bist_fail[1])
  );

  // ---------------------------------------------------------------------------
  // Occupancy, hints and repack frontier
  // ---------------------------------------------------------------------------

  occupancy_array u_occupancy (
    .clk             (engine_clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .focus           (focus_q),
    .used_row        (used_row),
    .changed_row     (changed_row),
    .tag_row         (tag_row),
    .slot_write      (slot_write),
    .slot_row        (slot_row),
    .slot_column     (slot_column),
    .slot_used       (slot_used),
    .slot_tag        (slot_tag),
    .clear_all       (clear_start),
    .clear_changed   (field_done)
  );

  engine_hints u_hints (
    .clk           (engine_clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .clear_all     (clear_start),
    .set_all       (field_done),
    .set_middle    (hint_set_middle),
    .middle        (take_placement_q[9:6]),
    .write         (hint_write),
    .write_row     (hint_write_row),
    .write_value   (hint_write_value),
    .column_egress (hint_column_egress),
    .column        (hint_column),
    .focus         (focus_q),
    .elsewhere     (hint_elsewhere)
  );

  repack_frontier u_frontier (
    .clk                (engine_clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .clear              (take_pop),
    .level              (frontier_level_q),
    .expanding          (state_q == STATE_EXPAND),
    .root_egress        (take_egress),
    .movable_middles    (movable_middles),
    .stage1_valid       (stage1_valid_q),
    .stage1_row         (stage1_row_q),
    .stage2_valid       (stage2_valid_q),
    .stage2_row         (stage2_row_q),
    .pick_enable        (expand_steady_q & expand_steady_next),
    .want_any           (want_any),
    .pick_valid         (pick_valid),
    .pick_row           (pick_row),
    .arrival            (expand_arrival),
    .add_needs          (add_needs),
    .arrival_egresses   (movable_egresses),
    .query_middle       (query_middle),
    .query_egresses     (query_egresses),
    .query_egress       (arrival_egress),
    .query_first_middle (query_first_middle)
  );

  // ---------------------------------------------------------------------------
  // Row scans
  // ---------------------------------------------------------------------------

  // Repack search
  // A need is a route with egress g on middle x that has to leave its slot;
  // the new route is the need of level 0. The expansion of level L reads the
  // rows {m, g} of its needs one a cycle, egress first and then middle, with
  // m != x, m holding movable routes, and each row at most once per take.
  // Every movable route of a row becomes a need of level L+1, and one whose
  // egress is hinted free on another middle ends the chain with L+1 moves.
  // The chain is then rebuilt backwards one level a step (reconstruct), the
  // free slot is read last (leaf), and the commit writes one slot a cycle from
  // the free end.

  assign take_egress       = take_destination_q[13:10];
  assign take_is_add       = (take_kind_q == KIND_ADD) | (take_kind_q == KIND_REPLACE);
  assign level_egress[0]   = take_egress;
  assign level_egress[4:1] = egress_q;
  assign step_index        = 2'(step_q);
  assign step_middle       = nibble_at(middle_q, step_q);
  assign step_slot         = slot_at(slot_q, step_q);
  assign step_egress       = nibble_at(level_egress, step_q);
  assign end_egress        = nibble_at(level_egress, chain_length_q);
  assign parent_index      = 2'(step_q - 3'd1);

  assign minimum_moves = (state_q == STATE_EXPAND) ? {1'b0, expand_level_q} + 3'd1 : chain_length_q;
  assign late          = {1'b0, cycle_q} > (LAST_WRITE_CYCLE - 8'd1 - 8'(minimum_moves));

  // A reconstruction step reads the rows of one middle toward each parent
  // egress; the free search and the leaf read the rows of one egress.
  assign scan_over_egress = (state_q == STATE_RECONSTRUCT);
  assign scan_middle      = middle_q[parent_index];
  assign scan_egress      = (state_q == STATE_FREE) ? take_egress : end_egress;

  always_comb begin
    in_flight = '0;
    if (stage1_valid_q) begin
      in_flight = in_flight | decode16(scan_over_egress ? stage1_row_q[3:0] : stage1_row_q[7:4]);
    end
    if (stage2_valid_q) begin
      in_flight = in_flight | decode16(scan_over_egress ? stage2_row_q[3:0] : stage2_row_q[7:4]);
    end
  end

  assign issue_mask = todo_q & ~in_flight;
  assign exhausted  = ((state_q == STATE_EXPAND) ? expand_steady_q & ~want_any & ~pick_valid : (todo_q == 16'd0))
                    & ~stage1_valid_q & ~stage2_valid_q;

  engine_first_one #(
    .WIDTH (16),
    .GROUP (4)
  ) u_issue_first (
    .vector  (issue_mask),
    .one_hot (issue_one_hot),
    .index   (issue_index),
    .any     (issue_any)
  );

  always_comb begin
    if (state_q == STATE_EXPAND) begin
      issue_row = pick_row;
    end else if (scan_over_egress) begin
      issue_row = {scan_middle, issue_index};
    end else begin
      issue_row = {issue_index, scan_egress};
    end
  end

  assign arrival        = stage2_valid_q;
  assign arrival_middle = stage2_row_q[7:4];
  assign arrival_egress = stage2_row_q[3:0];

  // Select and reserve
  // The mirror row comes straight from the wrapper's output register and the
  // local row from a register loaded a cycle ahead, so the priority encoder,
  // the slot write decode and the hint update all fit in the arrival cycle.
  assign free_vector = mirror_read_data & ~busy_row_q;

  engine_first_one #(
    .WIDTH (64),
    .GROUP (8)
  ) u_free_first (
    .vector  (free_vector),
    .one_hot (free_one_hot),
    .index   (free_index),
    .any     (free_any)
  );

  // Expansion: the egresses of the row's movable routes become new needs, and
  // a route whose egress is hinted free on another middle ends the chain.
  assign movable_vector   = mirror_read_data & movable_row_q;
  assign promising_vector = movable_vector & promising_q;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      movable_egresses[g] = 1'b0;
      for (int t = 0; t < 64; t++) begin
        movable_egresses[g] = movable_egresses[g] | (movable_vector[t] & (tag_row_q[t*4 +: 4] == 4'(g)));
      end
    end
  end

  engine_first_one #(
    .WIDTH (64),
    .GROUP (8)
  ) u_promising_first (
    .vector  (promising_vector),
    .one_hot (promising_one_hot),
    .index   (promising_index),
    .any     (promising_any)
  );

  always_comb begin
    promising_egress = '0;
    for (int t = 0; t < 64; t++) begin
      promising_egress = promising_egress | (tag_row_q[t*4 +: 4] & {4{promising_one_hot[t]}});
    end
  end

  // The row that ends a chain is not marked as read: if the leaf then finds
  // only stale hints, the expansion reads it again with the hints corrected,
  // so that another route of the same row can still end the chain.
  assign expand_arrival = (state_q == STATE_EXPAND) & arrival & ~promising_any;
  // Needs of level 4 are never expanded, since a chain has at most 4 moves.
  assign add_needs      = (expand_level_q != 2'd3);

  // Slots of the preselected row whose tag is the need's egress (for the
  // reconstruction) or the written row's egress (for a mirror write)
  assign compare_egress = (state_q == STATE_RECONSTRUCT) ? step_egress : mirror_write_row[3:0];

  always_comb begin
    for (int t = 0; t < 64; t++) begin
      tag_match[t] = (tag_row_q[t*4 +: 4] == compare_egress);
    end
  end

  // Reconstruction: the route of the current need sits on this middle with
  // the need's egress as tag.
  assign route_vector = movable_vector & tag_match;

  engine_first_one #(
    .WIDTH (64),
    .GROUP (8)
  ) u_route_first (
    .vector  (route_vector),
    /* verilator lint_off PINCONNECTEMPTY */
    .one_hot (),
    /* verilator lint_on PINCONNECTEMPTY */
    .index   (route_index),
    .any     (route_any)
  );

  // Expansion works on its own level, reconstruction on the parent's level.
  // The level is registered a cycle ahead to keep the select off the path
  // through the 256 row requests into the mirror address.
  assign frontier_level_next = (state_next == STATE_EXPAND) ? expand_level_next : 2'(step_next - 3'd1);

  // Expansion goes on at the same level in the next cycle
  assign expand_steady_next = (state_q == STATE_EXPAND) & (state_next == STATE_EXPAND)
                            & (expand_level_next == expand_level_q);
  assign query_middle = (state_q == STATE_RECONSTRUCT_START) ? middle_q[parent_index] : arrival_middle;

  // Local row preselect
  // The replace's released slot counts as free in its own free search.
  always_comb begin
    released_mask = '0;
    if (state_q == STATE_FREE && take_kind_q == KIND_REPLACE && focus_q[take_placement_q[9:6]]) begin
      released_mask = decode64(take_placement_q[5:0]);
    end
    busy_row_next    = used_row | (changed_row & ~released_mask);
    movable_row_next = used_row & ~changed_row;
    for (int t = 0; t < 64; t++) begin
      promising_next[t] = hint_elsewhere[tag_row[t*4 +: 4]];
    end
  end

  // ---------------------------------------------------------------------------
  // Commit, release and mirror write data
  // ---------------------------------------------------------------------------

  assign commit_previous  = 2'(step_q - 3'd1);
  assign commit_hold      = chain_length_q - step_q;
  assign commit_placement = {step_middle, step_slot};
  assign commit_route     = (step_q == 3'd0) ? {take_source_q, take_destination_q}
                                             : entry_q[commit_previous];

  assign release_entry = take_placement_q[9] ? {table1_read_data[31], table1_read_data[23:0]}
                                             : {table0_read_data[31], table0_read_data[23:0]};
  assign release_match = release_entry[24] & (release_entry[13:0] == take_destination_q);

  // From the preselected rows: changed = busy and not movable, and a used
  // slot that is not changed is movable.
  assign keep_mask  = (busy_row_q & ~movable_row_q) | (movable_row_q & tag_match);
  assign merged_row = mirror_write_value | (mirror_read_data & keep_mask);
  assign refused    = mirror_read_data & ~mirror_write_value & keep_mask;

  engine_first_one #(
    .WIDTH (64),
    .GROUP (8)
  ) u_refused_first (
    .vector  (refused),
    /* verilator lint_off PINCONNECTEMPTY */
    .one_hot (),
    /* verilator lint_on PINCONNECTEMPTY */
    .index   (refused_index),
    .any     (refused_any)
  );

  // ---------------------------------------------------------------------------
  // Queue head
  // ---------------------------------------------------------------------------

  assign head_kind     = take_entry[35:34];
  assign head_group    = take_entry[23:22];
  assign head_is_add   = (head_kind == KIND_ADD) | (head_kind == KIND_REPLACE);
  assign head_ready    = ~head_is_add | group_ready[head_group];
  assign start_allowed = ~engine_stop & ~blackout & ~clear_start;

  assign hint_column_egress = (state_q == STATE_IDLE) ? take_entry[13:10]
                            : (state_q == STATE_LEAF_START) ? end_egress
                            : take_egress;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  always_comb begin
    state_next          = state_q;
    expand_level_next   = expand_level_q;
    step_next           = step_q;
    chain_length_next   = chain_length_q;
    todo_next           = todo_q;
    middle_next         = middle_q;
    slot_next           = slot_q;
    egress_next         = egress_q;
    focus_next          = focus_q;
    stage1_row_next     = issue_row;
    sweep_count_next    = sweep_count_q;
    sweep_pending_next  = sweep_pending_q | field_done;
    issue               = 1'b0;
    sweep_issue         = 1'b0;
    reserve             = 1'b0;
    kill                = 1'b0;
    take_pop            = 1'b0;
    take_done           = 1'b0;
    entry_read_issue    = 1'b0;
    entry_read_index    = step_index;
    mirror_enable       = 1'b0;
    mirror_write        = 1'b0;
    mirror_address      = issue_row;
    mirror_write_data   = '0;
    table_enable        = 2'b00;
    table_write         = 1'b0;
    table_address       = {step_middle[2:0], step_slot};
    table_write_data    = '0;
    map_write_valid     = 1'b0;
    map_write_placement = '0;
    map_write_entry     = '0;
    map_write_keep_hold = 1'b0;
    report_push         = 1'b0;
    report_data         = '0;
    slot_write          = 1'b0;
    slot_row            = '0;
    slot_column         = '0;
    slot_used           = 1'b0;
    slot_tag            = '0;
    hint_write          = 1'b0;
    hint_write_row      = stage2_row_q;
    hint_write_value    = 1'b0;
    hint_set_middle     = 1'b0;
    count_increment     = 1'b0;
    count_decrement     = 1'b0;
    decrement_group     = release_entry[23:22];
    mirror_write_done   = 1'b0;
    mirror_read_capture = 1'b0;

    case (state_q)

      // Start of a request; a read-back waits behind a pending mirror write
      STATE_IDLE: begin
        if (sweep_pending_q) begin
          if (!engine_stop) begin
            state_next = STATE_SWEEP;
          end
        end else if (start_allowed && mirror_write_request && report_room_1) begin
          state_next = STATE_MIRROR_WRITE_READ;
        end else if (start_allowed && mirror_read_request && !mirror_write_request) begin
          state_next = STATE_MIRROR_READ_READ;
        end else if (start_allowed && take_valid && report_room_5 && head_ready) begin
          take_pop          = 1'b1;
          expand_level_next = 2'd0;
          chain_length_next = 3'd0;
          step_next         = 3'd0;
          case (head_kind)
            KIND_ADD: begin
              todo_next  = hint_column;
              state_next = STATE_FREE;
            end
            KIND_RELEASE, KIND_REPLACE: begin
              state_next = STATE_RELEASE_READ;
            end
            default: begin
              state_next = STATE_STALE;
            end
          endcase
        end
      end

      // Release check against the route table
      STATE_RELEASE_READ: begin
        table_enable[take_placement_q[9]] = 1'b1;
        table_address                     = take_placement_q[8:0];
        state_next                        = STATE_RELEASE_WAIT;
      end

      STATE_RELEASE_WAIT: begin
        state_next = STATE_RELEASE_CHECK;
      end

      STATE_RELEASE_CHECK: begin
        if (release_match) begin
          table_enable[take_placement_q[9]] = 1'b1;
          table_write                       = 1'b1;
          table_address                     = take_placement_q[8:0];
          map_write_valid                   = 1'b1;
          map_write_placement               = take_placement_q;
          map_write_keep_hold               = 1'b1;
          report_push                       = 1'b1;
          report_data = {REPORT_RELEASED, 3'd0, release_entry[23:14], take_destination_q,
                         take_placement_q, 10'd0, 6'd0, take_sequence_q};
          slot_write                        = 1'b1;
          slot_row                          = decode16(take_placement_q[9:6]);
          slot_column                       = decode64(take_placement_q[5:0]);
          hint_set_middle                   = 1'b1;
          count_decrement                   = 1'b1;
          if (take_kind_q == KIND_REPLACE) begin
            todo_next  = hint_column | decode16(take_placement_q[9:6]);
            state_next = STATE_FREE;
          end else begin
            take_done  = 1'b1;
            state_next = STATE_IDLE;
          end
        end else begin
          report_push = 1'b1;
          report_data = {REPORT_STALE, 3'd0, 10'd0, take_destination_q, take_placement_q,
                         10'd0, 6'd0, take_sequence_q};
          take_done   = 1'b1;
          state_next  = STATE_IDLE;
        end
      end

      // Free search and leaf: one row of the egress per middle
      STATE_FREE, STATE_LEAF: begin
        issue         = issue_any & ~late;
        mirror_enable = issue;
        reserve       = arrival & free_any & ~late;

        if (arrival) begin
          todo_next        = todo_q & ~decode16(arrival_middle);
          hint_write       = 1'b1;
          hint_write_value = reserve ? |(free_vector & ~free_one_hot) : free_any;
        end

        if (late) begin
          kill       = 1'b1;
          state_next = STATE_BLOCKED;
        end else if (reserve) begin
          kill                        = 1'b1;
          slot_write                  = 1'b1;
          slot_row                    = decode16(arrival_middle);
          slot_column                 = free_one_hot;
          slot_used                   = 1'b1;
          slot_tag                    = scan_egress;
          middle_next[chain_length_q] = arrival_middle;
          slot_next[chain_length_q]   = free_index;
          step_next                   = chain_length_q;
          state_next                  = STATE_COMMIT;
        end else if (exhausted) begin
          // A leaf that finds only stale hints lets the expansion go on.
          state_next = STATE_EXPAND;
        end else if (issue) begin
          focus_next = issue_one_hot;
        end
      end

      // Level-by-level expansion
      STATE_EXPAND: begin
        issue         = pick_valid & ~late;
        mirror_enable = issue;

        if (late) begin
          kill       = 1'b1;
          state_next = STATE_BLOCKED;
        end else if (arrival && promising_any) begin
          kill                             = 1'b1;
          chain_length_next                = {1'b0, expand_level_q} + 3'd1;
          middle_next[expand_level_q]      = arrival_middle;
          slot_next[expand_level_q]        = promising_index;
          egress_next[expand_level_q]      = promising_egress;
          if (expand_level_q == 2'd0) begin
            state_next = STATE_LEAF_START;
          end else begin
            egress_next[expand_level_q - 2'd1] = arrival_egress;
            middle_next[expand_level_q - 2'd1] = query_first_middle;
            step_next                          = {1'b0, expand_level_q};
            state_next                         = STATE_RECONSTRUCT_START;
          end
        end else if (exhausted) begin
          if (add_needs) begin
            expand_level_next = expand_level_q + 2'd1;
          end else begin
            state_next = STATE_BLOCKED;
          end
        end else if (issue) begin
          focus_next = decode16(pick_row[7:4]);
        end
      end

      // Backward step: find the slot of the current need's route
      STATE_RECONSTRUCT_START: begin
        table_enable[step_middle[3]] = ~late;
        entry_read_issue                  = ~late;
        todo_next                         = query_egresses;
        focus_next                        = decode16(middle_q[parent_index]);
        state_next                        = late ? STATE_BLOCKED : STATE_RECONSTRUCT;
      end

      STATE_RECONSTRUCT: begin
        issue         = issue_any & ~late;
        mirror_enable = issue;

        if (arrival) begin
          todo_next = todo_q & ~decode16(arrival_egress);
        end

        // Every need was made from a row that this step reads again, so a
        // step always finds its slot; the deadline alone ends it otherwise.
        if (late) begin
          kill       = 1'b1;
          state_next = STATE_BLOCKED;
        end else if (arrival && route_any) begin
          kill                     = 1'b1;
          slot_next[parent_index]  = route_index;
          if (parent_index == 2'd0) begin
            state_next = STATE_LEAF_START;
          end else begin
            egress_next[parent_index - 2'd1] = arrival_egress;
            middle_next[parent_index - 2'd1] = query_first_middle;
            step_next                        = step_q - 3'd1;
            state_next                       = STATE_RECONSTRUCT_START;
          end
        end
      end

      // Free slot for the last route of the chain
      STATE_LEAF_START: begin
        table_enable[middle_q[0][3]] = ~late;
        table_address                = {middle_q[0][2:0], slot_q[0]};
        entry_read_issue             = ~late;
        entry_read_index             = 2'd0;
        todo_next                    = hint_column & ~decode16(nibble_at(middle_q, chain_length_q - 3'd1));
        state_next                   = late ? STATE_BLOCKED : STATE_LEAF;
      end

      // Chain commit, free end first, one slot a cycle
      STATE_COMMIT: begin
        table_enable[step_middle[3]] = 1'b1;
        table_write                        = 1'b1;
        table_write_data                   = {1'b1, 7'd0, commit_route};
        map_write_valid                    = 1'b1;
        map_write_placement                = commit_placement;
        map_write_entry                    = {1'b1, commit_hold, 2'b00, commit_route[23:14]};
        map_write_keep_hold                = (take_kind_q == KIND_REPLACE);
        report_push                        = 1'b1;
        slot_write                         = 1'b1;
        slot_row                           = decode16(step_middle);
        slot_column                        = decode64(step_slot);
        slot_used                          = 1'b1;
        slot_tag                           = step_egress;
        if (step_q != 3'd0) begin
          report_data = {REPORT_MOVED, commit_hold, commit_route,
                         middle_q[commit_previous], slot_q[commit_previous],
                         commit_placement, 6'd0, take_sequence_q};
          step_next   = step_q - 3'd1;
        end else begin
          report_data     = {REPORT_PLACED, commit_hold, commit_route, 10'd0,
                             commit_placement, 6'd0, take_sequence_q};
          count_increment = 1'b1;
          take_done       = 1'b1;
          state_next      = STATE_IDLE;
        end
      end

      STATE_STALE: begin
        report_push = 1'b1;
        report_data = {REPORT_STALE, 3'd0, 10'd0, take_destination_q, take_placement_q,
                       10'd0, 6'd0, take_sequence_q};
        take_done   = 1'b1;
        state_next  = STATE_IDLE;
      end

      STATE_BLOCKED: begin
        report_push = 1'b1;
        report_data = {REPORT_BLOCKED, 3'd0, take_source_q, take_destination_q, 10'd0,
                       10'd0, 6'd0, take_sequence_q};
        take_done   = 1'b1;
        state_next  = STATE_IDLE;
      end

      // Host mirror write: read, merge the kept bits, write back
      STATE_MIRROR_WRITE_READ: begin
        mirror_enable  = 1'b1;
        mirror_address = mirror_write_row;
        focus_next     = decode16(mirror_write_row[7:4]);
        state_next     = STATE_MIRROR_WRITE_WAIT;
      end

      STATE_MIRROR_WRITE_WAIT: begin
        state_next = STATE_MIRROR_WRITE_MERGE;
      end

      STATE_MIRROR_WRITE_MERGE: begin
        mirror_enable     = 1'b1;
        mirror_write      = 1'b1;
        mirror_address    = mirror_write_row;
        mirror_write_data = merged_row;
        report_push       = refused_any;
        report_data       = {REPORT_REFUSED, 3'd0, 10'd0, mirror_write_row, refused_index,
                             10'd0, 10'd0, 6'd0, 8'd0};
        hint_write        = 1'b1;
        hint_write_row    = mirror_write_row;
        hint_write_value  = |(merged_row & ~busy_row_q);
        mirror_write_done = 1'b1;
        state_next        = STATE_IDLE;
      end

      // Host mirror read-back
      STATE_MIRROR_READ_READ: begin
        mirror_enable  = 1'b1;
        mirror_address = mirror_read_row;
        state_next     = STATE_MIRROR_READ_WAIT;
      end

      STATE_MIRROR_READ_WAIT: begin
        state_next = STATE_MIRROR_READ_CAPTURE;
      end

      STATE_MIRROR_READ_CAPTURE: begin
        mirror_read_capture = 1'b1;
        state_next          = STATE_MIRROR_READ_DONE;
      end

      STATE_MIRROR_READ_DONE: begin
        state_next = STATE_IDLE;
      end

      // Hint refresh after copy-forward, paused while the engine is stopped
      STATE_SWEEP: begin
        sweep_issue     = ~engine_stop & ~sweep_count_q[8];
        mirror_enable   = sweep_issue;
        mirror_address  = sweep_count_q[7:0];
        stage1_row_next = sweep_count_q[7:0];
        if (sweep_issue) begin
          focus_next       = decode16(sweep_count_q[7:4]);
          sweep_count_next = sweep_count_q + 9'd1;
        end
        if (arrival) begin
          hint_write       = 1'b1;
          hint_write_value = free_any;
        end
        if (sweep_count_q[8] && !stage1_valid_q && !stage2_valid_q) begin
          sweep_pending_next = 1'b0;
          state_next         = STATE_IDLE;
        end
      end

      // Clearing sweep of the route tables and the mirror
      STATE_CLEAR: begin
        table_enable     = 2'b11;
        table_write      = 1'b1;
        table_address    = sweep_count_q;
        mirror_enable    = ~sweep_count_q[8];
        mirror_write     = 1'b1;
        mirror_address   = sweep_count_q[7:0];
        sweep_count_next = sweep_count_q + 9'd1;
        if (sweep_count_q == 9'd511) begin
          state_next = STATE_IDLE;
        end
      end

      default: begin
        state_next = STATE_IDLE;
      end

    endcase

    // A new copy-forward restarts the hint refresh from row 0.
    if (field_done) begin
      sweep_count_next = '0;
      if (state_q == STATE_SWEEP) begin
        kill = 1'b1;
      end
    end

    if (clear_start) begin
      state_next         = STATE_CLEAR;
      sweep_count_next   = '0;
      sweep_pending_next = 1'b0;
      kill               = 1'b1;
    end
  end

  assign stage1_valid_next = (issue | sweep_issue) & ~kill;
  assign stage2_valid_next = stage1_valid_q & ~kill;

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q             <= STATE_IDLE;
      cycle_q             <= '0;
      focus_q             <= '0;
      stage1_valid_q      <= 1'b0;
      stage2_valid_q      <= 1'b0;
      stage1_row_q        <= '0;
      stage2_row_q        <= '0;
      entry_read1_valid_q <= 1'b0;
      entry_read1_index_q <= '0;
      entry_read1_table_q <= 1'b0;
      entry_read2_valid_q <= 1'b0;
      entry_read2_index_q <= '0;
      entry_read2_table_q <= 1'b0;
      sweep_count_q       <= '0;
      sweep_pending_q     <= 1'b0;
    end else begin
      state_q             <= state_next;
      cycle_q             <= take_pop ? 7'd1 : (cycle_q + {6'd0, ~&cycle_q});
      focus_q             <= focus_next;
      stage1_valid_q      <= stage1_valid_next;
      stage2_valid_q      <= stage2_valid_next;
      stage1_row_q        <= stage1_row_next;
      stage2_row_q        <= stage1_row_q;
      entry_read1_valid_q <= entry_read_issue;
      entry_read1_index_q <= entry_read_index;
      entry_read1_table_q <= table_enable[1];
      entry_read2_valid_q <= entry_read1_valid_q;
      entry_read2_index_q <= entry_read1_index_q;
      entry_read2_table_q <= entry_read1_table_q;
      sweep_count_q       <= sweep_count_next;
      sweep_pending_q     <= sweep_pending_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Take registers
  // ---------------------------------------------------------------------------

  logic take_clk;

  clock_gate u_take_gate (
    .clk         (engine_clk),
    .rst_n       (rst_n),
    .enable      (take_pop),
    .test_enable (test_enable),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      take_kind_q        <= '0;
      take_placement_q   <= '0;
      take_source_q      <= '0;
      take_destination_q <= '0;
      take_sequence_q    <= '0;
    end else begin
      take_kind_q        <= take_entry[35:34];
      take_placement_q   <= take_entry[33:24];
      take_source_q      <= take_entry[23:14];
      take_destination_q <= take_entry[13:0];
      take_sequence_q    <= take_sequence;
    end
  end

  logic       last_take_clk;
  logic [7:0] last_take_cycles_q;

  clock_gate u_last_take_gate (
    .clk         (engine_clk),
    .rst_n       (rst_n),
    .enable      (take_done | clear_start),
    .test_enable (test_enable),
    .gated_clk   (last_take_clk)
  );

  always_ff @(posedge last_take_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_take_cycles_q <= '0;
    end else begin
      last_take_cycles_q <= clear_start ? 8'd0 : {1'b0, cycle_q};
    end
  end

  assign last_take_cycles = last_take_cycles_q;

  // ---------------------------------------------------------------------------
  // Search registers
  // ---------------------------------------------------------------------------

  logic search_enable;
  logic search_clk;

  assign search_enable = take_pop | in_take;

  clock_gate u_search_gate (
    .clk         (engine_clk),
    .rst_n       (rst_n),
    .enable      (search_enable),
    .test_enable (test_enable),
    .gated_clk   (search_clk)
  );

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      expand_level_q   <= '0;
      frontier_level_q <= '0;
      expand_steady_q  <= 1'b0;
      step_q           <= '0;
      chain_length_q <= '0;
      todo_q         <= '0;
      middle_q       <= '0;
      slot_q         <= '0;
      egress_q       <= '0;
    end else begin
      expand_level_q   <= expand_level_next;
      frontier_level_q <= frontier_level_next;
      expand_steady_q  <= expand_steady_next;
      step_q           <= step_next;
      chain_length_q <= chain_length_next;
      todo_q         <= todo_next;
      middle_q       <= middle_next;
      slot_q         <= slot_next;
      egress_q       <= egress_next;
    end
  end

  // Route table entry of each chain slot
  assign entry_read_data = entry_read2_table_q ? table1_read_data[23:0] : table0_read_data[23:0];

  for (genvar l = 0; l < 4; l++) begin : g_entry
    logic        entry_clk;
    logic [23:0] entry_bits;

    clock_gate u_gate (
      .clk         (engine_clk),
      .rst_n       (rst_n),
      .enable      (entry_read2_valid_q & (entry_read2_index_q == 2'(l))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_bits <= '0;
      end else begin
        entry_bits <= entry_read_data;
      end
    end

    assign entry_q[l] = entry_bits;
  end

  // Preselected local row
  logic preselect_enable;
  logic preselect_clk;

  assign preselect_enable = (state_q == STATE_MIRROR_WRITE_WAIT)
                          | (state_q == STATE_FREE)
                          | (state_q == STATE_LEAF)
                          | (state_q == STATE_EXPAND)
                          | (state_q == STATE_RECONSTRUCT)
                          | (state_q == STATE_SWEEP);

  clock_gate u_preselect_gate (
    .clk         (engine_clk),
    .rst_n       (rst_n),
    .enable      (preselect_enable),
    .test_enable (test_enable),
    .gated_clk   (preselect_clk)
  );

  always_ff @(posedge preselect_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_row_q    <= '0;
      movable_row_q <= '0;
      promising_q   <= '0;
      tag_row_q     <= '0;
    end else begin
      busy_row_q    <= busy_row_next;
      movable_row_q <= movable_row_next;
      promising_q   <= promising_next;
      tag_row_q     <= tag_row;
    end
  end

  // Middles with movable routes
  // A route becomes movable only when copy-forward clears the changed marks,
  // and the hint refresh that follows passes every middle, so the flag of a
  // middle is taken there. Between refreshes a flag may stay set for a middle
  // whose routes have since moved or left, which costs a row read at most.
  logic movable_clk;

  clock_gate u_movable_gate (
    .clk         (engine_clk),
    .rst_n       (rst_n),
    .enable      ((state_q == STATE_SWEEP) | clear_start),
    .test_enable (test_enable),
    .gated_clk   (movable_clk)
  );

  always_ff @(posedge movable_clk or negedge rst_n) begin
    if (!rst_n) begin
      movable_middles <= '0;
    end else begin
      for (int m = 0; m < 16; m++) begin
        if (clear_start) begin
          movable_middles[m] <= 1'b0;
        end else if (focus_q[m]) begin
          movable_middles[m] <= |movable_row_next;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Mirror read-back
  // ---------------------------------------------------------------------------

  logic read_back_clk;

  clock_gate u_read_back_gate (
    .clk         (engine_clk),
    .rst_n       (rst_n),
    .enable      (mirror_read_capture),
    .test_enable (test_enable),
    .gated_clk   (read_back_clk)
  );

  always_ff @(posedge read_back_clk or negedge rst_n) begin
    if (!rst_n) begin
      mirror_read_value <= '0;
    end else begin
      mirror_read_value <= mirror_read_data;
    end
  end

  assign mirror_read_done            = (state_q == STATE_MIRROR_READ_DONE);
  assign mirror_write_pending_status = mirror_write_request;

  // ---------------------------------------------------------------------------
  // Routes per source group
  // ---------------------------------------------------------------------------

  logic count_clk;

  clock_gate u_count_gate (
    .clk         (engine_clk),
    .rst_n       (rst_n),
    .enable      (count_increment | count_decrement | clear_start),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_count_q <= '0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        if (clear_start) begin
          group_count_q[g] <= '0;
        end else if (count_increment && take_source_q[9:8] == 2'(g)) begin
          group_count_q[g] <= group_count_q[g] + 11'd1;
        end else if (count_decrement && decrement_group == 2'(g)) begin
          group_count_q[g] <= group_count_q[g] - 11'd1;
        end
      end
    end
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_shadow_used[g] = |group_count_q[g];
    end
  end

  // ---------------------------------------------------------------------------
  // Status towards page control and group power
  // ---------------------------------------------------------------------------

  assign in_take = (state_q == STATE_RELEASE_READ)
                 | (state_q == STATE_RELEASE_WAIT)
                 | (state_q == STATE_RELEASE_CHECK)
                 | (state_q == STATE_FREE)
                 | (state_q == STATE_EXPAND)
                 | (state_q == STATE_RECONSTRUCT_START)
                 | (state_q == STATE_RECONSTRUCT)
                 | (state_q == STATE_LEAF_START)
                 | (state_q == STATE_LEAF)
                 | (state_q == STATE_COMMIT)
                 | (state_q == STATE_STALE)
                 | (state_q == STATE_BLOCKED);

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_changed_q  <= 1'b0;
      shadow_max_hold_q <= '0;
      group_demand_q    <= '0;
    end else begin
      if (clear_start || (swap_done && !map_write_valid)) begin
        shadow_changed_q  <= 1'b0;
        shadow_max_hold_q <= '0;
      end else if (map_write_valid) begin
        shadow_changed_q <= 1'b1;
        if (!map_write_keep_hold && map_write_entry[14:12] > shadow_max_hold_q) begin
          shadow_max_hold_q <= map_write_entry[14:12];
        end
      end
      group_demand_q <= group_demand_next;
    end
  end

  assign group_demand_next = ((4'd1 << head_group) & {4{take_valid & head_is_add}})
                           | ((4'd1 << take_source_q[9:8]) & {4{in_take & take_is_add}});

  assign shadow_changed  = shadow_changed_q;
  assign shadow_max_hold = shadow_max_hold_q;
  assign group_demand    = group_demand_q;

  assign engine_busy = in_take
                     | (state_q == STATE_MIRROR_WRITE_READ)
                     | (state_q == STATE_MIRROR_WRITE_WAIT)
                     | (state_q == STATE_MIRROR_WRITE_MERGE)
                     | (state_q == STATE_MIRROR_READ_READ)
                     | (state_q == STATE_MIRROR_READ_WAIT)
                     | (state_q == STATE_MIRROR_READ_CAPTURE)
                     | (state_q == STATE_MIRROR_READ_DONE)
                     | stage1_valid_q
                     | stage2_valid_q;

  assign clear_busy = (state_q == STATE_CLEAR);

endmodule
