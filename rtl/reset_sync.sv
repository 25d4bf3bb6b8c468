module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n
);

  logic [1:0] synchronizer_q;

  always_ff @(posedge clk)
    synchronizer_q <= {synchronizer_q[0], rst_n};

  assign reset_n = synchronizer_q[1];

endmodule
