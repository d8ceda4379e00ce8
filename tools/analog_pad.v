// -----------------------------------------------------------------------------
// analog_pad.v    Black box of the kit's analog pad for synthesis
// -----------------------------------------------------------------------------

module sg13g2_IOPadAnalog (
  inout pad,
  inout padres
);
endmodule
