`timescale 1ns/1ps

module scan_shift_tb;

`ifdef LEVEL_SLICE
  localparam int PORTS = 36;
`else
  localparam int PORTS = 8;
`endif
  localparam int EXTRA = 40;

  logic             clk = 1'b0;
  logic             test_mode = 1'b0;
  logic             scan_en = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;
  wire              reference;

`ifdef LEVEL_SLICE
  wire        result_valid;
  wire        result_read;
  wire        result_hit;
  wire [9:0]  result_rule;
  wire [63:0] result_data;
  wire        scan_phase;

  acl_slice dut (
    .clk(clk),
    .rst_n(1'b1),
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

  assign reference = scan_phase;
  localparam realtime HIGH = 0.5;
  localparam realtime LOW = 0.5;
`else
  wire        win_valid;
  wire [1:0]  win_kind;
  wire        win_hit;
  wire [7:0]  win_index;
  wire [63:0] win_data;

  acl_bank dut (
    .clk(clk),
    .rst_n(1'b1),
    .slot_valid(1'b0),
    .slot_kind(2'd0),
    .slot_data(90'd0),
    .win_valid(win_valid),
    .win_kind(win_kind),
    .win_hit(win_hit),
    .win_index(win_index),
    .win_data(win_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // the bank's clk carries its own shift phase, 1 ns high in 5 ns
  assign reference = clk & test_mode;
  localparam realtime HIGH = 1.0;
  localparam realtime LOW = 4.0;
`endif

  int errors = 0;
  int port_checks = 0;
  int flop_checks = 0;

`include "chains.svh"

  // per-chain sequence, a hash of chain and index
  function automatic bit pattern(input int chain, input int index);
    logic [31:0] mix;
    mix = (chain + 1) * 32'h9e3779b9 ^ index * 32'h85ebca6b;
    mix = mix ^ (mix >> 16);
    mix = mix * 32'h7feb352d;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h846ca68b;
    mix = mix ^ (mix >> 16);
    pattern = mix[0];
  endfunction

  task automatic mismatch(input string text);
    errors++;
    if (errors <= 20)
      $display("mismatch: %s", text);
  endtask

  // flop p holds the bit shifted in p + 1 edges ago, inverted once more by its own QN
  task automatic check_flop(input int chain, input int position, input bit parity, input logic value,
                            input int shifts);
    logic expected;
    expected = pattern(chain, shifts - 1 - position) ^ parity ^ 1'b1;
    flop_checks++;
    if (value !== expected)
      mismatch($sformatf("chain on scan_in[%0d] position %0d holds %b, expected %b",
                         chain_port(chain), position, value, expected));
  endtask

  // clocks
  // a few functional edges clear the shift ring and the scan enable samples, then the clock stops
  // while test_mode rises, with scan_en low
  initial begin
    repeat (4) begin
      #0.4705 clk = 1'b1;
      #0.4705 clk = 1'b0;
    end
    #2 test_mode = 1'b1;
    #2;
    forever begin
      clk = 1'b1;
      #HIGH clk = 1'b0;
      #LOW;
    end
  end

  // shift
  // the first edge after test_mode rises captures and the next samples scan_en high, so every
  // domain shifts from the third, with inputs changed 0.25 ns after the reference edge and outputs
  // read 0.25 ns before the next
  initial begin : shift
    int shifts;
    int index;
    bit expected;

    wait (test_mode);
    @(posedge reference);
    #0.25 scan_en = 1'b1;

    shifts = 0;
    for (int period = 1; shifts < LONGEST + EXTRA; period++) begin
      @(posedge reference);
      #0.25;
      for (int chain = 0; chain < CHAINS; chain++) begin
        index = period - 1 - chain_lag(chain);
        scan_in[chain_port(chain)] = index >= 0 ? pattern(chain, index) : 1'b0;
      end

      #4.5;
      shifts = period - 1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shifts < chain_length(chain))
          continue;
        expected = pattern(chain, shifts - chain_length(chain)) ^ port_parity(chain);
        port_checks++;
        if (scan_out[chain_port(chain)] !== expected)
          mismatch($sformatf("scan_out[%0d] after %0d shifts is %b, expected %b",
                             chain_port(chain), shifts, scan_out[chain_port(chain)], expected));
      end

      // one load tells two swapped flops apart only where their bits differ, so every flop is
      // read at several loads
      if (shifts >= LONGEST && (shifts - LONGEST) % 8 == 0)
        check_flops(shifts);
    end

    $display("scan shift: %0d chains, %0d shifts, %0d port bits and %0d flops checked, %0d mismatches",
             CHAINS, shifts, port_checks, flop_checks, errors);
    if (errors == 0 && port_checks > 0)
      $display("scan shift passed");
    else
      $display("scan shift FAILED");
    $finish;
  end

  initial begin
    #((LONGEST + EXTRA + 20) * 5.0 + 100.0);
    $display("scan shift FAILED: timed out, the reference clock stopped");
    $finish;
  end

endmodule
