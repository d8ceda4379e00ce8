// -----------------------------------------------------------------------------
// bist_late.sv    Planted fault: each BIST begins 2 us late
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// Bound into the core sequencer of the RTL. With +bist_late the datapath's
// idle flag, which the sequencer waits for before it starts BIST, is held low
// for 2 us from each BIST request, so that BIST begins later than the 1 us
// after the write at which a host may poll BIST_STATUS. The bist run's read
// at that time must then fail.
module bist_late;

  initial
    if ($test$plusargs("bist_late")) begin
      $display("BIST_LATE %m: each BIST start held back by 2 us");
      forever begin
        @(posedge core_sequencer.bist_request);
        force core_sequencer.datapath_idle = 1'b0;
        #2000;
        release core_sequencer.datapath_idle;
      end
    end

endmodule

bind core_sequencer bist_late u_bist_late ();
