module scan_enable_sample (
  input  logic clk,
  input  logic scan_en,
  output logic sampled
);

  logic scan_enable_sample_q;

  always_ff @(posedge clk)
    scan_enable_sample_q <= scan_en;

  assign sampled = scan_enable_sample_q;

endmodule
