// -----------------------------------------------------------------------------
// memory_bist.sv    March C- on every SRAM through the collars
// -----------------------------------------------------------------------------

module memory_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,
  output logic [13:0] bist_command,
  input  logic [10:0] bist_fail,
  output logic        running,
  output logic        done,
  output logic [10:0] pass,
  output logic        finished
);

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  typedef enum logic [3:0] {
    IDLE,
    ENTER,
    ELEMENT_0,
    ELEMENT_1,
    ELEMENT_2,
    ELEMENT_3,
    ELEMENT_4,
    ELEMENT_5,
    DRAIN,
    LEAVE
  } state_t;

  // A read lands in the collar's fail flag 4 cycles after it leaves here, and
  // the flags are registered once more on their way back. The collars apply
  // select a cycle after the rest of the command, so select is held with no
  // access for two cycles on entry, and the functional side waits four after
  // select falls.
  localparam logic [3:0] DRAIN_CYCLES = 4'd8;
  localparam logic [3:0] ENTER_CYCLES = 4'd2;
  localparam logic [3:0] LEAVE_CYCLES = 4'd4;

  // Write and read together, which no march step issues, tell the collars
  // that the core is in reset (see bist_collar).
  localparam logic [13:0] COMMAND_RESET = 14'b00_11_0_000000000;

  state_t      state;
  logic [8:0]  address;
  logic        write_phase;
  logic [3:0]  wait_count;
  logic [10:0] fail;
  logic        last_address;
  logic        descending;
  logic        has_read;
  logic        has_write;
  logic        read_value;
  logic        in_march;
  logic        select;
  logic        enable;
  logic        command_write;
  logic        command_read;
  logic        command_data;
  logic [13:0] command_next;
  logic        active;
  logic        bist_clk;

  // ---------------------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------------------

  // Outside a run only the command's address, the fail flags and the
  // finished pulse can still settle, so the gate opens for those and a start.
  assign active = start || state != IDLE || finished
                  || bist_command != command_next || fail != bist_fail;

  clock_gate u_bist_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (active),
    .test_enable (test_enable),
    .gated_clk   (bist_clk)
  );

  // ---------------------------------------------------------------------------
  // Element table
  // ---------------------------------------------------------------------------

  always_comb begin
    descending = 1'b0;
    has_read   = 1'b1;
    has_write  = 1'b1;
    read_value = 1'b0;
    case (state)
      ELEMENT_0: has_read = 1'b0;
      ELEMENT_2: read_value = 1'b1;
      ELEMENT_3: descending = 1'b1;
      ELEMENT_4: begin
        descending = 1'b1;
        read_value = 1'b1;
      end
      ELEMENT_5: has_write = 1'b0;
      default: ;
    endcase
  end

  assign in_march     = state inside {ELEMENT_0, ELEMENT_1, ELEMENT_2, ELEMENT_3, ELEMENT_4, ELEMENT_5};
  assign last_address = descending ? address == 9'd0 : address == 9'd511;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      address     <= '0;
      write_phase <= 1'b0;
      wait_count  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state      <= ENTER;
            wait_count <= '0;
          end
        end

        ENTER: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == ENTER_CYCLES - 4'd1) begin
            state       <= ELEMENT_0;
            address     <= '0;
            write_phase <= 1'b0;
          end
        end

        DRAIN: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == DRAIN_CYCLES) begin
            state      <= LEAVE;
            wait_count <= '0;
          end
        end

        LEAVE: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == LEAVE_CYCLES - 4'd1) begin
            state <= IDLE;
          end
        end

        default: begin
          if (has_read && has_write && !write_phase) begin
            write_phase <= 1'b1;
          end else if (last_address) begin
            write_phase <= 1'b0;
            case (state)
              ELEMENT_0: begin
                state   <= ELEMENT_1;
                address <= 9'd0;
              end
              ELEMENT_1: begin
                state   <= ELEMENT_2;
                address <= 9'd0;
              end
              ELEMENT_2: begin
                state   <= ELEMENT_3;
                address <= 9'd511;
              end
              ELEMENT_3: begin
                state   <= ELEMENT_4;
                address <= 9'd511;
              end
              ELEMENT_4: begin
                state   <= ELEMENT_5;
                address <= 9'd0;
              end
              default: begin
                state      <= DRAIN;
                wait_count <= '0;
              end
            endcase
          end else begin
            write_phase <= 1'b0;
            address     <= descending ? address - 9'd1 : address + 9'd1;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Command
  // ---------------------------------------------------------------------------

  // Select is up with no access on entry and through the drain
  assign select        = state != IDLE && state != LEAVE;
  assign enable        = in_march;
  assign command_write = in_march && has_write && (write_phase || !has_read);
  assign command_read  = in_march && has_read && !(write_phase && has_write);
  assign command_data  = command_write ? state != ELEMENT_0 && !read_value : read_value;
  assign command_next  = {select, enable, command_write, command_read, command_data, address};

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_command <= COMMAND_RESET;
    end else begin
      bist_command <= command_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else begin
      fail <= bist_fail;
    end
  end

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      running  <= 1'b0;
      done     <= 1'b0;
      pass     <= '0;
      finished <= 1'b0;
    end else begin
      finished <= state == LEAVE && wait_count == LEAVE_CYCLES - 4'd1;
      if (start && state == IDLE) begin
        running <= 1'b1;
        done    <= 1'b0;
        pass    <= '0;
      end else if (state == DRAIN && wait_count == DRAIN_CYCLES) begin
        running <= 1'b0;
        done    <= 1'b1;
        pass    <= ~fail;
      end
    end
  end

endmodule
