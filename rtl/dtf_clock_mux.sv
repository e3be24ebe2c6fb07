// Test clock mux of the ring domain.
module dtf_clock_mux (
  input  logic functional_clock,
  input  logic test_clock,
  input  logic select,
  output logic clock_out
);

  logic select_n;

  // The kit has no MUX2 cell, so the mux is one AO22 fed by an inverter on the static select,
  // which gives the constraints a single named cell (u_mux/Y) to set the test clock on.
  INVx2_ASAP7_75t_L u_select_inverter (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1(functional_clock),
    .A2(select_n),
    .B1(test_clock),
    .B2(select),
    .Y(clock_out)
  );

endmodule
