// -----------------------------------------------------------------------------
// power_window.sv    Ends a workload run at the end of its power window
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// Activity is recorded from the window's start, so the run stops where the
// bench marks the window's end.
module power_window_monitor;

  initial begin
    wait (kerrville_xpt_tb.power_from_ns >= 0.0);
    $display("POWER_WINDOW from %0.3f", kerrville_xpt_tb.power_from_ns);
    wait (kerrville_xpt_tb.power_to_ns > 0.0);
    $display("POWER_WINDOW to %0.3f", kerrville_xpt_tb.power_to_ns);
    $finish;
  end

endmodule

bind kerrville_xpt_tb power_window_monitor u_power_window ();
