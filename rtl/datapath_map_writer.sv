// -----------------------------------------------------------------------------
// datapath_map_writer.sv    Queue of engine writes into the shadow page
// -----------------------------------------------------------------------------

module datapath_map_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        map_write_valid,
  input  logic [9:0]  map_write_placement,
  input  logic [13:0] map_write_fields,
  input  logic        map_write_keep_hold,
  input  logic        shadow_page,
  input  logic        flush,
  input  logic [3:0]  port_taken,
  input  logic [63:0] map_read_data,
  output logic [3:0]  request_enable,
  output logic        request_write,
  output logic [8:0]  request_address,
  output logic [15:0] request_data,
  output logic        empty
);

  localparam int Depth = 8;

  typedef enum logic [1:0] {
    Idle,
    ReadWait,
    ReadData,
    WriteKept
  } state_t;

  // Entry: placement[9:0], keep, valid, hold[2:0], source[9:0]
  localparam int EntryBits = 25;

  logic [EntryBits-1:0] queue [Depth];
  logic [2:0]           write_pointer;
  logic [2:0]           read_pointer;
  logic [3:0]           count;
  state_t               state;
  logic [2:0]           kept_hold;
  logic [EntryBits-1:0] head;
  logic [9:0]           head_placement;
  logic                 head_keep;
  logic                 head_valid;
  logic [2:0]           head_hold;
  logic [9:0]           head_source;
  logic [1:0]           head_map;
  logic                 head_free;
  logic                 issue_write;
  logic                 issue_read;
  logic                 pop;
  logic                 push;

  assign push = map_write_valid && !flush;

  // ---------------------------------------------------------------------------
  // Writer clock
  // ---------------------------------------------------------------------------

  logic writer_clk;

  clock_gate writer_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (map_write_valid || count != '0 || state != Idle || flush),
    .test_enable (test_enable),
    .gated_clk   (writer_clk)
  );

  // ---------------------------------------------------------------------------
  // Queue storage, one clock gate an entry
  // ---------------------------------------------------------------------------

  for (genvar index = 0; index < Depth; index++) begin : gen_entry
    logic                 entry_clk;
    logic [EntryBits-1:0] stored;

    clock_gate entry_gate (
      .clk         (writer_clk),
      .rst_n       (rst_n),
      .enable      (push && write_pointer == 3'(index)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n)
        stored <= '0;
      else
        stored <= {map_write_placement, map_write_keep_hold, map_write_fields};
    end

    assign queue[index] = stored;
  end

  assign head           = queue[read_pointer];
  assign head_placement = head[24:15];
  assign head_keep      = head[14];
  assign head_valid     = head[13];
  assign head_hold      = head[12:10];
  assign head_source    = head[9:0];
  assign head_map       = head_placement[9:8];
  assign head_free      = !port_taken[head_map];

  // ---------------------------------------------------------------------------
  // Head service: plain write, or read-modify-write of the hold count
  // ---------------------------------------------------------------------------

  assign issue_write = !flush && head_free
                       && ((state == Idle && count != '0 && !head_keep) || state == WriteKept);
  assign issue_read  = !flush && head_free && state == Idle && count != '0 && head_keep;
  assign pop         = issue_write;

  always_ff @(posedge writer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      state         <= Idle;
      kept_hold     <= '0;
    end else if (flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      state         <= Idle;
    end else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      count <= count + 4'(push) - 4'(pop);
      case (state)
        Idle:      if (issue_read) state <= ReadWait;
        ReadWait:  state <= ReadData;
        ReadData: begin
          kept_hold <= map_read_data[int'(head_map) * 16 + 12 +: 3];
          state     <= WriteKept;
        end
        WriteKept: if (issue_write) state <= Idle;
        default:   state <= Idle;
      endcase
    end
  end

  for (genvar map = 0; map < 4; map++) begin : gen_request
    assign request_enable[map] = (issue_write || issue_read) && head_map == 2'(map);
  end

  assign request_write   = issue_write;
  assign request_address = {shadow_page, head_placement[7:0]};
  assign request_data    = {head_valid, state == WriteKept ? kept_hold : head_hold, 2'b00, head_source};
  assign empty           = count == '0 && state == Idle && !map_write_valid;

endmodule
