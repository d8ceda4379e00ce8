// -----------------------------------------------------------------------------
// idle_srams_fault.sv    Planted fault: mirror enabled in idle
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// Holds A_MEN of the occupancy mirror high for 20 us once the clearing sweep
// has ended, as a design that reads the mirror while idle would; the idle
// SRAM check must fail with it.
module idle_srams_fault;

  initial begin
    wait (kerrville_xpt_tb.u_idle_srams_probe.sweep_done === 1'b1);
    #10000.0;
    force RM_IHPSG13_1P_256x64_c2_bm_bist.A_MEN = 1'b1;
    #20000.0;
    release RM_IHPSG13_1P_256x64_c2_bm_bist.A_MEN;
  end

endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist idle_srams_fault u_idle_srams_fault ();
