module oc_scan_mux (
  input  logic func,
  input  logic test_mode,
  output logic out
);

  logic tie;

  // scan stitching reconnects A1 from this tie cell to the last flop of a chain
  (* keep *)
  sg13g2_tielo u_tie (
    .L_LO (tie)
  );

  (* keep *)
  sg13g2_mux2_2 u_mux (
    .A0 (func),
    .A1 (tie),
    .S  (test_mode),
    .X  (out)
  );

endmodule
