// -----------------------------------------------------------------------------
// pad_models.v    Signal pad models for the equivalence check
// -----------------------------------------------------------------------------

module sg13g2_IOPadIn (
  input  pad,
  output p2c
);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (
  output pad,
  input  c2p
);
  assign pad = c2p;
endmodule
