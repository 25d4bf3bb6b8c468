module clock_buffer (
  input  logic clock_in,
  output logic clock_out
);

  BUFx4_ASAP7_75t_R u_buffer (
    .A(clock_in),
    .Y(clock_out)
  );

endmodule
