// -----------------------------------------------------------------------------
// engine_hints.sv    Free hint per mirror row
// -----------------------------------------------------------------------------

module engine_hints (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  // updates
  input  logic        clear_all,
  input  logic        set_all,
  input  logic        set_middle,
  input  logic [3:0]  middle,
  input  logic        write,
  input  logic [7:0]  write_row,
  input  logic        write_value,
  // reads
  input  logic [3:0]  column_egress,
  output logic [15:0] column,
  input  logic [15:0] focus,
  output logic [15:0] elsewhere
);

  logic [15:0][15:0] hint;

  // ---------------------------------------------------------------------------
  // Storage, one clock gate per middle
  // ---------------------------------------------------------------------------

  for (genvar m = 0; m < 16; m++) begin : g_middle
    logic        middle_set;
    logic        middle_write;
    logic        group_enable;
    logic        group_clk;
    logic [15:0] group_bits;

    assign middle_set   = set_middle & (middle == 4'(m));
    assign middle_write = write & (write_row[7:4] == 4'(m));
    assign group_enable = clear_all | set_all | middle_set | middle_write;

    clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (group_enable),
      .test_enable (test_enable),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        group_bits <= '0;
      end else begin
        for (int g = 0; g < 16; g++) begin
          if (clear_all) begin
            group_bits[g] <= 1'b0;
          end else if (set_all || middle_set) begin
            group_bits[g] <= 1'b1;
          end else if (write_row[3:0] == 4'(g)) begin
            group_bits[g] <= write_value;
          end
        end
      end
    end

    assign hint[m] = group_bits;
  end

  // ---------------------------------------------------------------------------
  // Column of one egress, and egresses hinted on another middle
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      column[m] = hint[m][column_egress];
    end
    for (int g = 0; g < 16; g++) begin
      elsewhere[g] = 1'b0;
      for (int m = 0; m < 16; m++) begin
        elsewhere[g] = elsewhere[g] | (hint[m][g] & ~focus[m]);
      end
    end
  end

endmodule
