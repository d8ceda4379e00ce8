// -----------------------------------------------------------------------------
// engine_first_one.sv    Two-level lowest set bit finder
// -----------------------------------------------------------------------------

module engine_first_one #(
  parameter int WIDTH = 64,
  parameter int GROUP = 8
) (
  input  logic [WIDTH-1:0]         vector,
  output logic [WIDTH-1:0]         one_hot,
  output logic [$clog2(WIDTH)-1:0] index,
  output logic                     any
);

  localparam int GROUPS       = WIDTH / GROUP;
  localparam int INDEX_BITS   = $clog2(WIDTH);

  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_first;
  logic [WIDTH-1:0]  local_first;

  // Group summary, then the first group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |vector[g*GROUP +: GROUP];
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_first[g] = group_any[g] & ~|(group_any & GROUPS'((1 << g) - 1));
    end
  end

  // First bit inside each group, qualified by the first group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int b = 0; b < GROUP; b++) begin
        local_first[g*GROUP + b] = vector[g*GROUP + b]
                                 & ~|(vector[g*GROUP +: GROUP] & GROUP'((1 << b) - 1));
      end
    end
    for (int i = 0; i < WIDTH; i++) begin
      one_hot[i] = local_first[i] & group_first[i / GROUP];
    end
  end

  // Binary index from the one-hot vector
  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (one_hot[i]) begin
        index = index | INDEX_BITS'(i);
      end
    end
  end

  assign any = |group_any;

endmodule
