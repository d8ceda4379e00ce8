// -----------------------------------------------------------------------------
// repack_frontier.sv    Level-by-level repack needs and rows read
// -----------------------------------------------------------------------------

module repack_frontier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        clear,
  // expansion
  input  logic [1:0]  level,
  input  logic [3:0]  root_egress,
  input  logic [15:0] movable_middles,
  input  logic        stage1_valid,
  input  logic [7:0]  stage1_row,
  input  logic        stage2_valid,
  input  logic [7:0]  stage2_row,
  output logic        want_any,
  output logic [7:0]  want_row,
  // arrival of an expanded row
  input  logic        arrival,
  input  logic        add_needs,
  input  logic [15:0] arrival_egresses,
  // chain queries on the same level
  input  logic [3:0]  query_middle,
  output logic [15:0] query_egresses,
  input  logic [3:0]  query_egress,
  output logic [3:0]  query_first_middle
);

  // need_level[g][x]: level at which a route with egress g on middle x first
  // had to move (0 = not seen); expanded[m][g]: mirror row {m, g} already read
  logic [15:0][15:0][1:0] need_level;
  logic [15:0][15:0]      expanded;
  logic [3:0]             arrival_middle;
  logic [15:0]            arrival_seen;
  logic [15:0]            new_needs;
  logic [1:0]             next_level;

  assign arrival_middle = stage2_row[7:4];
  assign next_level     = level + 2'd1;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      arrival_seen[g] = |need_level[g][arrival_middle];
    end
  end

  assign new_needs = arrival_egresses & ~arrival_seen & {16{arrival & add_needs}};

  // ---------------------------------------------------------------------------
  // Needs, one clock gate per egress
  // ---------------------------------------------------------------------------

  for (genvar g = 0; g < 16; g++) begin : g_need
    logic                  need_enable;
    logic                  need_clk;
    logic [15:0][1:0]      need_bits;

    assign need_enable = clear | new_needs[g];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (need_enable),
      .test_enable (test_enable),
      .gated_clk   (need_clk)
    );

    always_ff @(posedge need_clk or negedge rst_n) begin
      if (!rst_n) begin
        need_bits <= '0;
      end else begin
        for (int x = 0; x < 16; x++) begin
          if (clear) begin
            need_bits[x] <= 2'd0;
          end else if (arrival_middle == 4'(x)) begin
            need_bits[x] <= next_level;
          end
        end
      end
    end

    assign need_level[g] = need_bits;
  end

  // ---------------------------------------------------------------------------
  // Rows read, one clock gate per middle
  // ---------------------------------------------------------------------------

  for (genvar m = 0; m < 16; m++) begin : g_expanded
    logic        row_enable;
    logic        row_clk;
    logic [15:0] row_bits;

    assign row_enable = clear | (arrival & (arrival_middle == 4'(m)));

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
        row_bits <= {16{~clear}} & (row_bits | (16'd1 << stage2_row[3:0]));
      end
    end

    assign expanded[m] = row_bits;
  end

  // ---------------------------------------------------------------------------
  // Needs of the current level
  // ---------------------------------------------------------------------------

  // For every egress: is there a need of this level at all, and on two
  // middles or more. A need on another middle than m then exists exactly when
  // there are two, or when the only one is not on m.
  logic [15:0][15:0] frontier;
  logic [15:0]       frontier_any;
  logic [15:0]       frontier_many;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      logic seen;
      for (int x = 0; x < 16; x++) begin
        frontier[g][x] = (need_level[g][x] == level);
      end
      seen             = 1'b0;
      frontier_many[g] = 1'b0;
      for (int x = 0; x < 16; x++) begin
        frontier_many[g] = frontier_many[g] | (seen & frontier[g][x]);
        seen             = seen | frontier[g][x];
      end
      frontier_any[g] = seen;
    end
  end

  // ---------------------------------------------------------------------------
  // Next row to read: egress first, then middle
  // ---------------------------------------------------------------------------

  logic [255:0] want;
  logic [7:0]   want_index;
  logic [15:0]  stage1_middle;
  logic [15:0]  stage1_egress;
  logic [15:0]  stage2_middle;
  logic [15:0]  stage2_egress;

  assign stage1_middle = (16'd1 << stage1_row[7:4]) & {16{stage1_valid}};
  assign stage1_egress = 16'd1 << stage1_row[3:0];
  assign stage2_middle = (16'd1 << stage2_row[7:4]) & {16{stage2_valid}};
  assign stage2_egress = 16'd1 << stage2_row[3:0];

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      for (int m = 0; m < 16; m++) begin
        logic elsewhere;
        if (level == 2'd0) begin
          elsewhere = (root_egress == 4'(g));
        end else begin
          elsewhere = frontier_many[g] | (frontier_any[g] & ~frontier[g][m]);
        end
        want[g*16 + m] = elsewhere & movable_middles[m] & ~expanded[m][g]
                       & ~(stage1_middle[m] & stage1_egress[g])
                       & ~(stage2_middle[m] & stage2_egress[g]);
      end
    end
  end

  engine_first_one #(
    .WIDTH (256),
    .GROUP (16)
  ) u_want_first (
    .vector  (want),
    /* verilator lint_off PINCONNECTEMPTY */
    .one_hot (),
    /* verilator lint_on PINCONNECTEMPTY */
    .index   (want_index),
    .any     (want_any)
  );

  assign want_row = {want_index[3:0], want_index[7:4]};

  // ---------------------------------------------------------------------------
  // Chain queries on the current level
  // ---------------------------------------------------------------------------

  logic [15:0] query_members;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      if (level == 2'd0) begin
        query_egresses[g] = (root_egress == 4'(g));
      end else begin
        query_egresses[g] = frontier_many[g] | (frontier_any[g] & ~frontier[g][query_middle]);
      end
    end
    query_members = frontier[query_egress] & ~(16'd1 << query_middle);
  end

  engine_first_one #(
    .WIDTH (16),
    .GROUP (4)
  ) u_member_first (
    .vector  (query_members),
    /* verilator lint_off PINCONNECTEMPTY */
    .one_hot (),
    /* verilator lint_on PINCONNECTEMPTY */
    .index   (query_first_middle),
    /* verilator lint_off PINCONNECTEMPTY */
    .any     ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

endmodule
