// -----------------------------------------------------------------------------
// idle_srams_monitor.sv    SRAM enable monitor bound into every macro
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module idle_srams_monitor (
  input wire clk,
  input wire enable,
  input wire bist_enable
);

  int sweep_cycles = 0;
  int armed_cycles = 0;
  int late_cycles  = 0;

  // Armed from the end of the clearing sweep; the probe module says where
  // that is in the design under test.
  wire armed = (kerrville_xpt_tb.u_idle_srams_probe.sweep_done === 1'b1);

  always @(posedge clk) begin
    if (!armed && enable === 1'b1)
      sweep_cycles++;
    if (armed) begin
      armed_cycles++;
      if (enable !== 1'b0 || bist_enable !== 1'b0) begin
        late_cycles++;
        if (late_cycles <= 3)
          $display("IDLE_SRAMS enabled %m at %0.1f ns: A_MEN %b A_BIST_MEN %b", $realtime, enable, bist_enable);
      end
    end
  end

  final
    $display("IDLE_SRAMS macro %m sweep %0d armed %0d enabled %0d", sweep_cycles, armed_cycles, late_cycles);

endmodule

bind RM_IHPSG13_1P_512x32_c2_bm_bist idle_srams_monitor u_idle_srams_monitor (
  .clk         (A_CLK),
  .enable      (A_MEN),
  .bist_enable (A_BIST_MEN)
);

bind RM_IHPSG13_1P_512x16_c2_bm_bist idle_srams_monitor u_idle_srams_monitor (
  .clk         (A_CLK),
  .enable      (A_MEN),
  .bist_enable (A_BIST_MEN)
);

bind RM_IHPSG13_1P_256x64_c2_bm_bist idle_srams_monitor u_idle_srams_monitor (
  .clk         (A_CLK),
  .enable      (A_MEN),
  .bist_enable (A_BIST_MEN)
);

bind kerrville_xpt_tb idle_srams_probe u_idle_srams_probe ();
