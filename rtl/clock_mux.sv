module clock_mux (
  input  logic functional_clock,
  input  logic test_clock,
  input  logic test_mode,
  output logic clock_out
);

  logic functional_select;

  // test_mode changes only while the clock is stopped, so a plain and-or select cannot glitch
  INVx2_ASAP7_75t_R u_select_inverter (
    .A(test_mode),
    .Y(functional_select)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1(functional_clock),
    .A2(functional_select),
    .B1(test_clock),
    .B2(test_mode),
    .Y(clock_out)
  );

endmodule
