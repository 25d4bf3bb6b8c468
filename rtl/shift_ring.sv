module shift_ring (
  input  logic       clk,
  input  logic       test_mode,
  output logic [4:0] phase
);

  logic [4:0] shift_ring_q;

  // one-hot ring that starts itself and stays clear in functional mode
  always_ff @(posedge clk) begin
    shift_ring_q[0] <= test_mode & ~|shift_ring_q[3:0];
    shift_ring_q[4:1] <= {4{test_mode}} & shift_ring_q[3:0];
  end

  assign phase = shift_ring_q;

endmodule
