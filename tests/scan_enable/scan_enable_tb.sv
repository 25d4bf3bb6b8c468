`timescale 1ns/1ps

// counts, in each of the five shift domains, the edges at which its own scan enable is high,
// while scan_en rises and falls at random points of the 5 ns phase cycle
module scan_enable_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = '0;
  logic         result_valid;
  logic         result_read;
  logic         result_hit;
  logic [9:0]   result_rule;
  logic [63:0]  result_data;
  logic [35:0]  scan_out;
  logic         scan_phase;
  logic         running = 1'b0;
  int           shifts [5];
  int           errors = 0;

  acl_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .key_valid(1'b0),
    .key_data(128'd0),
    .result_valid(result_valid),
    .result_read(result_read),
    .result_hit(result_hit),
    .result_rule(result_rule),
    .result_data(result_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_phase(scan_phase)
  );

  always #0.5 if (running) clk = ~clk;

  always @(posedge dut.top_clock) if (dut.scan_enable) shifts[0]++;
  always @(posedge dut.u_bank0.clk) if (dut.u_bank0.scan_enable) shifts[1]++;
  always @(posedge dut.u_bank1.clk) if (dut.u_bank1.scan_enable) shifts[2]++;
  always @(posedge dut.u_bank2.clk) if (dut.u_bank2.scan_enable) shifts[3]++;
  always @(posedge dut.u_bank3.clk) if (dut.u_bank3.scan_enable) shifts[4]++;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // clock stopped while test_mode rises; a few functional edges first clear the ring
    running = 1'b1;
    repeat (8) @(posedge clk);
    running = 1'b0;
    #2 test_mode = 1'b1;
    #2 running = 1'b1;

    for (int trial = 0; trial < 40; trial++) begin
      foreach (shifts[domain])
        shifts[domain] = 0;
      // scan_en changes at any 0.1 ns step of the phase cycle, away from the test clock edges
      #(10.0 + 0.1 * $urandom_range(1, 49));
      scan_en = 1'b1;
      #(20.0 + 0.1 * $urandom_range(1, 49) + 5.0 * $urandom_range(0, 6));
      scan_en = 1'b0;
      #30;
      for (int domain = 1; domain < 5; domain++) begin
        if (shifts[domain] != shifts[0]) begin
          errors++;
          $display("trial %0d: domain %0d made %0d shifts, the top %0d", trial, domain, shifts[domain], shifts[0]);
        end
      end
    end

    if (errors == 0)
      $display("scan enable: every domain made the same number of shifts in 40 trials");
    else
      $fatal(1, "scan enable: %0d mismatches", errors);
    $finish;
  end

endmodule
