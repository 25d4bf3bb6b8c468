`timescale 1ns/1ps

module four_state_tb;

  localparam realtime PERIOD = 0.941;
  localparam int RESET_EDGES = 8;
  localparam int IDLE_BEFORE = 40;
  localparam int IDLE_AFTER = 60;
  localparam int SPACING = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  int   edge_count = 0;
  bit   checking = 1'b0;
  int   unknown_count = 0;
  int   replies = 0;
  int   expected_replies = 0;

  always #(PERIOD / 2) clk = ~clk;

  always @(posedge clk)
    edge_count++;

  // Icarus 13 gives $isunknown of a concatenation as one whatever its bits, so every value is
  // copied into a variable first
  function automatic bit unknown(input logic [127:0] value);
    unknown = $isunknown(value);
  endfunction

  task automatic report_unknown(input string name, input logic [63:0] value);
    unknown_count++;
    if (unknown_count <= 20)
      $display("unknown: %s = %h after edge %0d", name, value, edge_count);
  endtask

`ifdef LEVEL_SLICE
  // the top's registers are reset from a + 3, with a the first edge that samples rst_n low
  localparam int HOLD_EDGES = 3;

  logic         key_valid = 1'b0;
  logic [127:0] key_data = '0;
  wire          result_valid;
  wire          result_read;
  wire          result_hit;
  wire [9:0]    result_rule;
  wire [63:0]   result_data;
  wire [35:0]   scan_out;
  wire          scan_phase;

  acl_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .key_valid(key_valid),
    .key_data(key_data),
    .result_valid(result_valid),
    .result_read(result_read),
    .result_hit(result_hit),
    .result_rule(result_rule),
    .result_data(result_data),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(36'd0),
    .scan_out(scan_out),
    .scan_phase(scan_phase)
  );

  // scan_phase is low in functional mode from the first edge, reset or not
  always @(negedge clk)
    if (edge_count >= 1 && unknown(scan_phase))
      report_unknown("scan_phase", 64'(scan_phase));

  // control outputs always, and every result output with a result beat; the other result
  // outputs are zero while result_valid is low
  always @(negedge clk) begin
    if (checking) begin
      if (unknown({result_valid, result_read, result_hit}))
        report_unknown("result_valid, result_read, result_hit", 64'({result_valid, result_read, result_hit}));
      if (unknown({result_rule, result_data}))
        report_unknown(result_valid === 1'b1 ? "result_rule, result_data of a beat" : "result_rule, result_data between beats",
                       result_data ^ 64'(result_rule));
      if (result_valid === 1'b1) begin
        replies++;
        $display("reply: read %b hit %b rule %h data %h", result_read, result_hit, result_rule, result_data);
      end
    end
  end

  task automatic beat(input logic [127:0] data, input bit reply);
    @(negedge clk);
    key_valid = 1'b1;
    key_data = data;
    @(negedge clk);
    key_valid = 1'b0;
    key_data = '0;
    repeat (SPACING - 1) @(negedge clk);
    if (reply)
      expected_replies++;
  endtask

  function automatic logic [127:0] configuration(input int kind, input int table_number, input int bank,
                                                 input int lane, input int index, input logic [63:0] data);
    configuration = '0;
    configuration[127:126] = 2'(kind);
    configuration[123:120] = 4'(table_number);
    configuration[117:116] = 2'(bank);
    configuration[109:108] = 2'(lane);
    configuration[103:96] = 8'(index);
    configuration[63:0] = data;
  endfunction

  // a search with every rule enable clear, reads of registers that reset clears or that were just
  // written, a write and a read of a begin value and an action, and a reserved beat
  task automatic traffic;
    beat({2'd0, 20'd0, 2'd1, 16'd443, 16'd5000, 8'd6, 32'h0a000001, 32'hc0a80001}, 1'b1);
    beat(configuration(2, 6, 0, 0, 0, 64'd0), 1'b1);
    beat(configuration(1, 2, 1, 2, 0, 64'h0123_4567_89ab_cdef), 1'b0);
    beat(configuration(2, 2, 1, 2, 0, 64'd0), 1'b1);
    beat(configuration(1, 4, 0, 0, 5, 64'h0000_0000_0000_1f90), 1'b0);
    beat(configuration(2, 4, 0, 0, 5, 64'd0), 1'b1);
    beat(configuration(1, 3, 2, 0, 7, 64'hfeed_0000_beef_0007), 1'b0);
    beat(configuration(2, 3, 2, 0, 7, 64'd0), 1'b1);
    beat({2'd3, 126'd0}, 1'b0);
  endtask
`else
  // the bank registers its reset port once more, so its registers are reset from a + 1
  localparam int HOLD_EDGES = 1;

  logic        slot_valid = 1'b0;
  logic [1:0]  slot_kind = '0;
  logic [89:0] slot_data = '0;
  wire         win_valid;
  wire [1:0]   win_kind;
  wire         win_hit;
  wire [7:0]   win_index;
  wire [63:0]  win_data;
  wire [7:0]   scan_out;

  acl_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .slot_valid(slot_valid),
    .slot_kind(slot_kind),
    .slot_data(slot_data),
    .win_valid(win_valid),
    .win_kind(win_kind),
    .win_hit(win_hit),
    .win_index(win_index),
    .win_data(win_data),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // win_kind, win_hit, win_index and win_data load only with a reply, so they are checked only
  // while win_valid is high
  always @(negedge clk) begin
    if (checking) begin
      if (unknown(win_valid))
        report_unknown("win_valid", 64'(win_valid));
      if (win_valid === 1'b1) begin
        replies++;
        $display("reply: kind %h hit %b index %h data %h", win_kind, win_hit, win_index, win_data);
        if (unknown({win_kind, win_hit, win_index}))
          report_unknown("win_kind, win_hit, win_index", 64'({win_kind, win_hit, win_index}));
        if (unknown(win_data))
          report_unknown("win_data", win_data);
      end
    end
  end

  task automatic slot(input int kind, input logic [89:0] data, input bit reply);
    @(negedge clk);
    slot_valid = 1'b1;
    slot_kind = 2'(kind);
    slot_data = data;
    @(negedge clk);
    slot_valid = 1'b0;
    slot_kind = '0;
    slot_data = '0;
    repeat (SPACING - 1) @(negedge clk);
    if (reply)
      expected_replies++;
  endtask

  function automatic logic [89:0] configuration(input int operation, input int stage, input int lane,
                                                input int index, input logic [63:0] data);
    configuration = '0;
    configuration[79:78] = 2'(operation);
    configuration[77:74] = 4'(stage);
    configuration[73:72] = 2'(lane);
    configuration[71:64] = 8'(index);
    configuration[63:0] = data;
  endfunction

  // a search with every rule enable clear, an enable write and read, a staging write copied into
  // a row and read back, and a pass
  task automatic traffic;
    slot(0, 90'h2_1bb1_3881_0600_a000_0001, 1'b1);
    slot(1, configuration(2, 0, 1, 0, 64'h0123_4567_89ab_cdef), 1'b0);
    slot(2, configuration(2, 0, 1, 0, 64'd0), 1'b1);
    slot(1, configuration(1, 0, 0, 0, 64'h5555_aaaa_0f0f_f0f0), 1'b0);
    slot(1, configuration(0, 2, 0, 3, 64'd0), 1'b0);
    slot(2, configuration(0, 2, 0, 3, 64'd0), 1'b1);
    slot(3, configuration(2, 0, 0, 8'h2a, 64'hfeed_0000_beef_0007), 1'b1);
  endtask
`endif

  // power-up with every flop unknown, then reset held for the shortest time allowed; checks start
  // once reset has taken hold, while rst_n is still low
  initial begin : run
    int reset_edge;

    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    reset_edge = edge_count + 1;
    @(posedge clk);
    repeat (HOLD_EDGES) @(posedge clk);
    @(negedge clk);
    checking = 1'b1;
    $display("rst_n first sampled low at edge %0d, checks from edge %0d", reset_edge, edge_count);
    repeat (RESET_EDGES - 1 - HOLD_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    repeat (IDLE_BEFORE) @(negedge clk);
    traffic();
    repeat (IDLE_AFTER) @(negedge clk);

    $display("four state: %0d edges, %0d of %0d replies seen, %0d unknown", edge_count, replies,
             expected_replies, unknown_count);
    if (unknown_count == 0 && replies == expected_replies)
      $display("four state passed");
    else
      $display("four state FAILED");
    $finish;
  end

endmodule
