// Clock mux for scan: test_mode selects scan_clock
module ntw_clock_mux (
  input  logic functional_clock,
  input  logic scan_clock,
  input  logic test_mode,
  output logic clock
);

  // Built from kit cells so that synthesis keeps the structure. test_mode is
  // static in every mode, so the mux needs no glitch protection.
  logic functional_mode;

  INVx1_ASAP7_75t_R invert (
    .A(test_mode),
    .Y(functional_mode)
  );

  AO22x2_ASAP7_75t_R select (
    .A1(scan_clock),
    .A2(test_mode),
    .B1(functional_clock),
    .B2(functional_mode),
    .Y (clock)
  );

endmodule
