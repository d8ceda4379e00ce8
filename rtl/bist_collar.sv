// -----------------------------------------------------------------------------
// bist_collar.sv    Per-macro BIST command register and compare
// -----------------------------------------------------------------------------

module bist_collar #(
  parameter int WORDS = 512,
  parameter int BITS  = 32
) (
  input  logic                     clk,
  input  logic                     test_enable,
  input  logic [13:0]              bist_command,
  input  logic [BITS-1:0]          read_data,
  output logic                     bist_select,
  output logic                     bist_enable,
  output logic                     bist_write,
  output logic                     bist_read,
  output logic [$clog2(WORDS)-1:0] bist_address,
  output logic [BITS-1:0]          bist_write_data,
  output logic                     bist_fail,
  output logic                     busy
);

  localparam int ADDRESS_BITS = $clog2(WORDS);

  // Command fields
  localparam int SELECT = 13;
  localparam int ENABLE = 12;
  localparam int WRITE  = 11;
  localparam int READ   = 10;
  localparam int DATA   = 9;

  logic [13:0] command;
  logic        select_late;
  logic        in_range;
  logic        check_issued;
  logic        expect_issued;
  logic        check_due;
  logic        expect_due;
  logic        mismatch;
  logic        collar_rst_n;
  logic        active;
  logic        collar_clk;

  // ---------------------------------------------------------------------------
  // Collar clock
  // ---------------------------------------------------------------------------

  // memory_bist drives write and read together only while the core is in
  // reset, and the collar takes that as its own reset. The gate is open then,
  // so a collar started from unknown values settles as it did ungated.
  assign collar_rst_n = !(bist_command[WRITE] & bist_command[READ]);

  // Clocked while any flop below would change
  assign active = (bist_command != command)
                  | command[SELECT] | select_late
                  | check_issued | check_due | bist_fail
                  | (expect_issued != command[DATA])
                  | (expect_due != expect_issued);

  // The wrapper keeps its own clock running while the collar needs one
  assign busy = active | !collar_rst_n;

  clock_gate u_collar_gate (
    .clk         (clk),
    .rst_n       (collar_rst_n),
    .enable      (active),
    .test_enable (test_enable),
    .gated_clk   (collar_clk)
  );

  // ---------------------------------------------------------------------------
  // Command register beside the macro
  // ---------------------------------------------------------------------------

  // The broadcast command crosses the die, so it gets one full cycle to arrive
  // and then drives the macro pins straight from this register.
  always_ff @(posedge collar_clk) begin
    command <= bist_command;
  end

  // Select reaches the macro one cycle after the rest of the command. When a
  // core reset cuts BIST short, the command drops to no access at once and
  // A_BIST_EN falls a cycle later, so the macro is still disabled next to the
  // change. memory_bist spaces its own select changes from every access.
  always_ff @(posedge collar_clk) begin
    select_late <= command[SELECT];
  end

  assign in_range        = 10'(command[8:0]) < 10'(WORDS);
  assign bist_select     = select_late;
  assign bist_enable     = command[ENABLE] && in_range;
  assign bist_write      = command[WRITE];
  assign bist_read       = command[READ];
  assign bist_address    = command[ADDRESS_BITS-1:0];
  assign bist_write_data = {BITS{command[DATA]}};

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------

  always_ff @(posedge collar_clk) begin
    check_issued  <= bist_select & bist_enable & command[READ];
    expect_issued <= command[DATA];
    check_due     <= check_issued;
    expect_due    <= expect_issued;
  end

  assign mismatch = check_due & (read_data != {BITS{expect_due}});

  // Sticky fail, cleared while the macro is deselected
  always_ff @(posedge collar_clk) begin
    bist_fail <= bist_select & (bist_fail | mismatch);
  end

endmodule
