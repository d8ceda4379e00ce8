// -----------------------------------------------------------------------------
// report_fifo.sv    Engine report FIFO read by the host
// -----------------------------------------------------------------------------

module report_fifo #(
  parameter int QUEUE_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        clear,
  input  logic        push,
  input  logic [63:0] push_entry,
  output logic        report_room_5,
  output logic        report_room_1,
  output logic        empty,
  output logic [63:0] head_entry,
  input  logic        pop,
  output logic [7:0]  level
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int LEVEL_BITS   = $clog2(QUEUE_DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(QUEUE_DEPTH - 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [LEVEL_BITS-1:0]   count;
  logic [LEVEL_BITS-1:0]   count_next;
  logic [63:0]             entries [QUEUE_DEPTH];
  logic                    write;
  logic                    read;

  assign write = push && report_room_1;
  assign read  = pop && !empty;

  // ---------------------------------------------------------------------------
  // Queue clock
  // ---------------------------------------------------------------------------

  logic queue_clk;

  // Nothing below changes without a push, a pop or a clear
  clock_gate u_queue_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (push || pop || clear),
    .test_enable (test_enable),
    .gated_clk   (queue_clk)
  );

  // ---------------------------------------------------------------------------
  // Entries, one clock gate each
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] value;

    clock_gate u_gate (
      .clk         (queue_clk),
      .rst_n       (rst_n),
      .enable      (write && write_pointer == POINTER_BITS'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_entry;
    end

    assign entries[i] = value;
  end

  assign head_entry = entries[read_pointer];

  // ---------------------------------------------------------------------------
  // Pointers, level and room
  // ---------------------------------------------------------------------------

  always_comb begin
    count_next = count;
    if (write && !read) begin
      count_next = count + 1'b1;
    end else if (read && !write) begin
      count_next = count - 1'b1;
    end
  end

  // Room flags come from the next level, so they are exact and leave a flop
  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      report_room_5 <= 1'b1;
      report_room_1 <= 1'b1;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      report_room_5 <= 1'b1;
      report_room_1 <= 1'b1;
    end else begin
      if (write) begin
        write_pointer <= write_pointer == LAST ? '0 : write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer == LAST ? '0 : read_pointer + 1'b1;
      end
      count         <= count_next;
      report_room_5 <= count_next <= LEVEL_BITS'(QUEUE_DEPTH - 5);
      report_room_1 <= count_next != LEVEL_BITS'(QUEUE_DEPTH);
    end
  end

  assign empty = count == '0;
  assign level = 8'(count);

endmodule
