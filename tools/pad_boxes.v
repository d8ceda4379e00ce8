// -----------------------------------------------------------------------------
// pad_boxes.v    Port-only pad models for the equivalence reference
// -----------------------------------------------------------------------------

module sg13g2_IOPadInOut16mA (
  input  pad,
  input  c2p,
  input  c2p_en,
  output p2c
);
endmodule

module sg13g2_IOPadAnalog (
  input  pad,
  input  padres
);
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule
