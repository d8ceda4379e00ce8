// -----------------------------------------------------------------------------
// stop_fault.sv    Planted fault: output link 15 ignores the BIST stop
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// Bound into every transmitter of the RTL. With +stop_fault the hold of
// output link 15 is forced low, so that link keeps sending its routed word
// after the other 15 have stopped; with +stop_fault_all every link keeps
// sending. The bist run must fail on both.
module stop_fault;

  string path = $sformatf("%m");

  function automatic bit contains(string text, string part);
    for (int index = 0; index + part.len() <= text.len(); index++)
      if (text.substr(index, index + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial
    if ($test$plusargs("stop_fault_all")
        || ($test$plusargs("stop_fault") && contains(path, "gen_transmit[15]"))) begin
      $display("STOP_FAULT %s: hold forced low", path);
      force link_tx.hold = 1'b0;
    end

endmodule

bind link_tx stop_fault u_stop_fault ();
