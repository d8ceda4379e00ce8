// -----------------------------------------------------------------------------
// occupancy_array.sv    Local occupancy: used, egress tag, changed
// -----------------------------------------------------------------------------

module occupancy_array (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  // row read
  input  logic [15:0]  focus,
  output logic [63:0]  used_row,
  output logic [63:0]  changed_row,
  output logic [255:0] tag_row,
  // slot write: used and tag take the given values, changed is set
  input  logic         slot_write,
  input  logic [15:0]  slot_row,
  input  logic [63:0]  slot_column,
  input  logic         slot_used,
  input  logic [3:0]   slot_tag,
  // bulk
  input  logic         clear_all,
  input  logic         clear_changed
);

  logic [15:0][63:0]      used;
  logic [15:0][63:0]      changed;
  logic [15:0][63:0][3:0] tag;
  logic [15:0]            row_write;
  logic [63:0]            write_column;
  logic                   used_value;
  logic [3:0]             tag_value;

  // The clearing writes 0 into every slot through the same multiplexers.
  assign row_write    = slot_row & {16{slot_write}};
  assign write_column = slot_column | {64{clear_all}};
  assign used_value   = slot_used & ~clear_all;
  assign tag_value    = slot_tag & {4{~clear_all}};

  // ---------------------------------------------------------------------------
  // Used and tag, one clock gate per middle
  // ---------------------------------------------------------------------------

  for (genvar m = 0; m < 16; m++) begin : g_middle
    logic             row_enable;
    logic             row_clk;
    logic [63:0]      used_bits;
    logic [63:0][3:0] tag_bits;

    assign row_enable = clear_all | row_write[m];

    clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (row_enable),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        used_bits <= '0;
        tag_bits  <= '0;
      end else begin
        for (int t = 0; t < 64; t++) begin
          if (write_column[t]) begin
            used_bits[t] <= used_value;
            tag_bits[t]  <= tag_value;
          end
        end
      end
    end

    assign used[m] = used_bits;
    assign tag[m]  = tag_bits;
  end

  // ---------------------------------------------------------------------------
  // Changed, one clock gate per middle
  // ---------------------------------------------------------------------------

  for (genvar m = 0; m < 16; m++) begin : g_changed
    logic        row_enable;
    logic        row_clk;
    logic [63:0] row_bits;

    assign row_enable = clear_all | clear_changed | row_write[m];

    clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (row_enable),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        row_bits <= '0;
      end else begin
        row_bits <= {64{~clear_all}}
                  & ((row_bits & {64{~clear_changed}}) | (slot_column & {64{row_write[m]}}));
      end
    end

    assign changed[m] = row_bits;
  end

  // ---------------------------------------------------------------------------
  // Row select
  // ---------------------------------------------------------------------------

  // The focus is a registered one-hot middle, so every row multiplexer is a
  // flat AND-OR; synthesis buffers each focus bit to its 384 loads.
  always_comb begin
    used_row    = '0;
    changed_row = '0;
    tag_row     = '0;
    for (int m = 0; m < 16; m++) begin
      used_row    = used_row    | (used[m]    & {64{focus[m]}});
      changed_row = changed_row | (changed[m] & {64{focus[m]}});
      tag_row     = tag_row     | (tag[m]     & {256{focus[m]}});
    end
  end

endmodule
