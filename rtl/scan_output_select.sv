// -----------------------------------------------------------------------------
// scan_output_select.sv    Scan-out select for one output link pad
// -----------------------------------------------------------------------------

module scan_output_select (
  input  logic functional_data,
  input  logic shift_enable,
  output logic pad_data
);

  logic chain_end;

  // Placeholder for the chain's last flop, which the flow connects to the
  // select's A1 pin after stitching, in place of this tie
  sg13g2_tielo u_chain_end (
    .L_LO (chain_end)
  );

  sg13g2_mux2_1 u_select (
    .X  (pad_data),
    .A0 (functional_data),
    .A1 (chain_end),
    .S  (shift_enable)
  );

endmodule
