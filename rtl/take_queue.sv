// -----------------------------------------------------------------------------
// take_queue.sv    Host take queue with sequence numbers
// -----------------------------------------------------------------------------

module take_queue #(
  parameter int QUEUE_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        clear,
  input  logic        push,
  input  logic [35:0] push_entry,
  output logic        full,
  output logic        head_valid,
  output logic [35:0] head_entry,
  output logic [7:0]  head_sequence,
  input  logic        pop,
  output logic [7:0]  level
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int LEVEL_BITS   = $clog2(QUEUE_DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(QUEUE_DEPTH - 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [LEVEL_BITS-1:0]   count;
  logic [35:0]             entries [QUEUE_DEPTH];
  logic [7:0]              accepted;
  logic                    write;
  logic                    read;

  assign write = push && !full;
  assign read  = pop && head_valid;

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
    logic [35:0] value;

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
  // Pointers and level
  // ---------------------------------------------------------------------------

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer == LAST ? '0 : write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer == LAST ? '0 : read_pointer + 1'b1;
      end
      if (write && !read) begin
        count <= count + 1'b1;
      end else if (read && !write) begin
        count <= count - 1'b1;
      end
    end
  end

  assign full       = count == LEVEL_BITS'(QUEUE_DEPTH);
  assign head_valid = count != '0;
  assign level      = 8'(count);

  // ---------------------------------------------------------------------------
  // Sequence numbers
  // ---------------------------------------------------------------------------

  // The first take after the core leaves reset is number 0. A clear drops the
  // queued takes but keeps the count, so numbers are never reused.
  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted      <= 8'd0;
      head_sequence <= 8'd0;
    end else if (clear) begin
      head_sequence <= accepted;
    end else begin
      if (write) begin
        accepted <= accepted + 8'd1;
      end
      if (read) begin
        head_sequence <= head_sequence + 8'd1;
      end
    end
  end

endmodule
