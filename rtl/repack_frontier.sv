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
  input  logic        expanding,
  input  logic        pick_enable,
  input  logic [3:0]  root_egress,
  input  logic [15:0] movable_middles,
  input  logic        stage1_valid,
  input  logic [7:0]  stage1_row,
  input  logic        stage2_valid,
  input  logic [7:0]  stage2_row,
  output logic        want_any,
  output logic        pick_valid,
  output logic [7:0]  pick_row,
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
      .rst_n       (rst_n),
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
      .rst_n       (rst_n),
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

  // Pairwise tree: a pair has one if either half has one, and two or more
  // if either half has two or both halves have one.
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      logic [15:0] any_level;
      logic [15:0] many_level;
      for (int x = 0; x < 16; x++) begin
        frontier[g][x] = (need_level[g][x] == level);
        any_level[x]   = frontier[g][x];
        many_level[x]  = 1'b0;
      end
      for (int width = 8; width >= 1; width = width / 2) begin
        for (int i = 0; i < width; i++) begin
          many_level[i] = many_level[2*i] | many_level[2*i+1] | (any_level[2*i] & any_level[2*i+1]);
          any_level[i]  = any_level[2*i] | any_level[2*i+1];
        end
      end
      frontier_any[g]  = any_level[0];
      frontier_many[g] = many_level[0];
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

  // Rows that some need of the level may use, registered: a level's needs do
  // not change while it is expanded, so the engine lets one cycle pass after
  // entering a level and then issues from this register.
  logic [255:0] elsewhere_q;
  logic         elsewhere_clk;

  clock_gate u_elsewhere_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (expanding),
    .test_enable (test_enable),
    .gated_clk   (elsewhere_clk)
  );

  always_ff @(posedge elsewhere_clk or negedge rst_n) begin
    if (!rst_n) begin
      elsewhere_q <= '0;
    end else begin
      for (int g = 0; g < 16; g++) begin
        for (int m = 0; m < 16; m++) begin
          if (level == 2'd0) begin
            elsewhere_q[g*16 + m] <= (root_egress == 4'(g));
          end else begin
            elsewhere_q[g*16 + m] <= frontier_many[g] | (frontier_any[g] & ~frontier[g][m]);
          end
        end
      end
    end
  end

  // The row picked here is read in the next cycle, straight from the
  // register; the row being read now and the two in flight are left out.
  logic [15:0] pick_middle;
  logic [15:0] pick_egress;

  assign pick_middle = (16'd1 << pick_row[7:4]) & {16{pick_valid}};
  assign pick_egress = 16'd1 << pick_row[3:0];

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      for (int m = 0; m < 16; m++) begin
        want[g*16 + m] = elsewhere_q[g*16 + m] & movable_middles[m] & ~expanded[m][g]
                       & ~(pick_middle[m] & pick_egress[g])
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_row   <= '0;
    end else begin
      pick_valid <= pick_enable & want_any;
      pick_row   <= {want_index[3:0], want_index[7:4]};
    end
  end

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
