// Scan output selection on an output link bit.
module scan_out_mux (
  input  logic data_in,
  input  logic scan_in,
  input  logic test_mode,
  output logic data_out
);

  sg13g2_mux2_1 u_mux (
    .A0 (data_in),
    .A1 (scan_in),
    .S  (test_mode),
    .X  (data_out)
  );

endmodule
