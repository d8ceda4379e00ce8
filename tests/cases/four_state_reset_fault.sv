// -----------------------------------------------------------------------------
// four_state_reset_fault.sv    Planted fault: irq register without reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// Holds the irq pad input unknown, as an irq register that rst_n does not
// reach would leave it; the four-state reset check must fail with it.
module four_state_reset_fault;

  initial
    force kerrville_xpt.irq_c2p = 1'bx;

endmodule

bind kerrville_xpt four_state_reset_fault u_four_state_reset_fault ();
