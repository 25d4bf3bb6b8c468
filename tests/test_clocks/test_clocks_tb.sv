module test_clocks_tb;

  localparam real FUNCTIONAL_NS = 0.941;
  localparam real TEST_NS = 1.0;
  localparam int DOMAINS = 5;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        result_valid;
  logic        result_read;
  logic        result_hit;
  logic [9:0]  result_rule;
  logic [63:0] result_data;
  logic [35:0] scan_out;
  logic        scan_phase;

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
    .scan_en(1'b0),
    .scan_in(36'd0),
    .scan_out(scan_out),
    .scan_phase(scan_phase)
  );

  // domain 0 is the top, domain k + 1 is bank k
  logic [DOMAINS-1:0] domain_clock;
  logic [DOMAINS-1:0] phase;

  assign domain_clock = {dut.bank_clock, dut.top_clock};
  assign phase = {dut.shift_bank3, dut.shift_bank2, dut.shift_bank1, dut.shift_bank0, dut.shift_top};

  realtime edge_time = -1.0;
  bit      testing = 1'b0;
  int      test_edges = 0;
  int      functional_edges = 0;
  int      rises [DOMAINS];
  int      last_rise [DOMAINS];
  int      errors = 0;
  int      entries = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("error at %0.3f ns: %s", $realtime, message);
  endtask

  // test edge at which domain d rises first: 1 for the top, k + 2 for bank k
  function automatic int first_edge(input int domain);
    return domain == 0 ? 1 : domain + 1;
  endfunction

  function automatic string domain_name(input int domain);
    return domain == 0 ? "top" : $sformatf("bank %0d", domain - 1);
  endfunction

  // a domain clock rises only at a rising edge of clk: at every one in functional mode, and
  // at every fifth from its first edge in the test modes, and then stays high for one test period
  for (genvar domain = 0; domain < DOMAINS; domain++) begin : watch
    always @(posedge domain_clock[domain]) begin
      if ($realtime != edge_time || clk !== 1'b1)
        fail($sformatf("%s clock rises away from a clk edge", domain_name(domain)));
      else if (testing && (test_edges < first_edge(domain) || (test_edges - first_edge(domain)) % 5 != 0))
        fail($sformatf("%s clock rises at test edge %0d", domain_name(domain), test_edges));
      rises[domain]++;
      last_rise[domain] = test_edges;
    end

    always @(negedge domain_clock[domain]) begin
      if (testing && clk === 1'b1 && test_edges != last_rise[domain] + 1)
        fail($sformatf("%s clock falls at test edge %0d after rising at %0d", domain_name(domain), test_edges,
                       last_rise[domain]));
    end
  end

  task automatic clock_edges(input int count, input real period);
    repeat (count) begin
      if (testing)
        test_edges++;
      else
        functional_edges++;
      edge_time = $realtime;
      clk = 1'b1;
      #(period / 2.0);
      clk = 1'b0;
      #(period / 2.0);
      if (!testing && phase != '0)
        fail($sformatf("phases %b in functional mode", phase));
      if (!testing && scan_phase !== 1'b0)
        fail("scan_phase high in functional mode");
    end
  endtask

  task automatic expect_rises(input int functional_count, input int test_count);
    int expected;
    for (int domain = 0; domain < DOMAINS; domain++) begin
      expected = functional_count;
      if (test_count >= first_edge(domain))
        expected += (test_count - first_edge(domain)) / 5 + 1;
      if (rises[domain] != expected)
        fail($sformatf("%s clock rose %0d times, expected %0d", domain_name(domain), rises[domain], expected));
      rises[domain] = 0;
    end
  endtask

  initial begin
    int functional_count;
    int test_count;

    // power-up reset; the ring clears at the first functional edge
    // the encoders' assertions are off until the reset has reached them, since their flops come up random
    $assertoff(0, dut);
    #2.0;
    clock_edges(10, FUNCTIONAL_NS);
    rst_n = 1'b1;
    $asserton(0, dut);
    expect_rises(10, 0);

    // clk stopped low around each change of test_mode, with a random number of edges in each mode
    for (int round = 0; round < 12; round++) begin
      functional_count = $urandom_range(1, 12);
      clock_edges(functional_count, FUNCTIONAL_NS);
      expect_rises(functional_count, 0);

      #($urandom_range(1, 4) * 1.0);
      test_mode = 1'b1;
      testing = 1'b1;
      test_edges = 0;
      entries++;
      #($urandom_range(1, 4) * 1.0);
      test_count = $urandom_range(1, 40);
      clock_edges(test_count, TEST_NS);
      #($urandom_range(1, 4) * 1.0);
      test_mode = 1'b0;
      #0.1;
      expect_rises(0, test_count);
      testing = 1'b0;
      #($urandom_range(1, 4) * 1.0);
    end

    if (errors > 0)
      $fatal(1, "test clock bench: %0d errors", errors);
    $display("test clock bench: %0d entries to the test modes, every domain clock on its phase, no errors",
             entries);
    $finish;
  end

endmodule
