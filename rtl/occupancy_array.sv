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
  logic                   used_value;
  logic [3:0]             tag_value;

  assign row_write  = slot_row & {16{slot_write}};
  assign used_value = slot_used & ~clear_all;
  assign tag_value  = slot_tag & {4{~clear_all}};

  // ---------------------------------------------------------------------------
  // Used and tag, one clock gate per slot
  // ---------------------------------------------------------------------------

  // Each slot has its own gate so that used and tag need no hold multiplexer:
  // the written values are broadcast and only the addressed slot is clocked.
  for (genvar m = 0; m < 16; m++) begin : g_middle
    for (genvar t = 0; t < 64; t++) begin : g_slot
      logic       slot_enable;
      logic       slot_clk;
      logic       used_bit;
      logic [3:0] tag_bits;

      assign slot_enable = clear_all | (row_write[m] & slot_column[t]);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_enable),
        .test_enable (test_enable),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
          used_bit <= 1'b0;
          tag_bits <= '0;
        end else begin
          used_bit <= used_value;
          tag_bits <= tag_value;
        end
      end

      assign used[m][t] = used_bit;
      assign tag[m][t]  = tag_bits;
    end
  end

  // ---------------------------------------------------------------------------
  // Changed, one clock gate per row
  // ---------------------------------------------------------------------------

  for (genvar m = 0; m < 16; m++) begin : g_changed
    logic        row_enable;
    logic        row_clk;
    logic [63:0] row_bits;

    assign row_enable = clear_all | clear_changed | row_write[m];

    clock_gate u_gate (
      .clk         (clk),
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
