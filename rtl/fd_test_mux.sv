// Test-mode select of a reset, built from kit cells so that the functional input alone reaches the output.
module fd_test_mux (
  input  logic scan_mode,
  input  logic test_value,   // taken while scan_mode is high
  input  logic value,
  output logic selected
);

  logic functional;

  // Synthesis may build a plain mux with a consensus term that joins both inputs, which would let the
  // raw reset past its synchronizer with scan_mode low. Fixed cells keep the inputs apart.
  INVx1_ASAP7_75t_R u_invert (
    .A(scan_mode),
    .Y(functional)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1(scan_mode),
    .A2(test_value),
    .B1(functional),
    .B2(value),
    .Y(selected)
  );

endmodule
