module acl_slice_smoke;

  localparam int LATENCY = 33;
  localparam logic [1:0] SEARCH = 2'd0;
  localparam logic [1:0] WRITE = 2'd1;
  localparam logic [1:0] READ = 2'd2;
  localparam logic [1:0] RESERVED = 2'd3;

  typedef struct {
    int          edge_number;
    logic        read;
    logic        hit;
    logic [9:0]  rule;
    logic [63:0] data;
  } expectation_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         key_valid = 1'b0;
  logic [127:0] key_data = '0;
  logic         result_valid;
  logic         result_read;
  logic         result_hit;
  logic [9:0]   result_rule;
  logic [63:0]  result_data;
  logic [35:0]  scan_out;
  logic         scan_phase;

  int           edge_count = 0;
  int           errors = 0;
  int           results = 0;
  expectation_t expected[$];

  // keys: source, destination, protocol, source port, destination port, tag
  logic [31:0]  key_source [6] = '{32'h0a000001, 32'h0a000002, 32'h0a000003, 32'h0a000004, 32'h0a000005,
                                  32'h0a000006};
  logic [31:0]  key_destination [6] = '{32'hc0a80001, 32'hc0a80002, 32'hc0a80003, 32'hc0a80004, 32'hc0a80005,
                                       32'hc0a80006};
  logic [7:0]   key_protocol [6] = '{8'd6, 8'd17, 8'd6, 8'd1, 8'd6, 8'd17};
  logic [15:0]  key_source_port [6] = '{16'h1234, 16'h0035, 16'hffff, 16'h0000, 16'h1234, 16'hc350};
  logic [15:0]  key_destination_port [6] = '{16'h0050, 16'h8000, 16'h01bb, 16'h0000, 16'h0050, 16'h0d3d};
  logic [1:0]   key_tag [6] = '{2'd1, 2'd2, 2'd0, 2'd3, 2'd1, 2'd2};

  // One rule per bank, and each bank is the lowest with a hit for one key. Key 4 matches no rule.
  int           bank_rule [4] = '{3, 77, 130, 255};
  logic [5:0]   bank_keys [4] = '{6'b000001, 6'b000111, 6'b100101, 6'b101100};

  acl_slice u_dut (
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

  always #5 clk = ~clk;

  // result check
  always @(posedge clk) begin
    if (result_valid) begin
      results++;
      if (expected.size() == 0) begin
        $display("error: unexpected result at edge %0d", edge_count);
        errors++;
      end else begin
        expectation_t want;
        want = expected.pop_front();
        if (edge_count != want.edge_number + LATENCY + 1) begin
          $display("error: result for the beat at edge %0d seen at edge %0d", want.edge_number, edge_count);
          errors++;
        end
        if ({result_read, result_hit, result_rule, result_data} != {want.read, want.hit, want.rule, want.data}) begin
          $display("error: edge %0d read %0d hit %0d rule %0d data %h, expected read %0d hit %0d rule %0d data %h",
                   edge_count, result_read, result_hit, result_rule, result_data,
                   want.read, want.hit, want.rule, want.data);
          errors++;
        end
      end
    end else if ({result_read, result_hit, result_rule, result_data} != '0) begin
      $display("error: result outputs not zero without result_valid at edge %0d", edge_count);
      errors++;
    end
    if (scan_out != '0 || scan_phase != 1'b0) begin
      $display("error: scan outputs active in functional mode at edge %0d", edge_count);
      errors++;
    end
    edge_count <= edge_count + 1;
  end

  function automatic logic [7:0] gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  // the begin values are 256 i, so the interval of a port is its upper byte
  function automatic logic [89:0] search_key(input int key);
    return {key_tag[key], gray(key_destination_port[key][15:8]), gray(key_source_port[key][15:8]),
            key_protocol[key], key_destination[key], key_source[key]};
  endfunction

  function automatic logic [5:0] key_chunk(input int key, input int stage);
    logic [89:0] full_key;
    full_key = search_key(key);
    return full_key[6*stage +: 6];
  endfunction

  function automatic logic [127:0] search_beat(input int key);
    logic [127:0] beat;
    beat = '0;
    beat[127:126] = SEARCH;
    beat[105:104] = key_tag[key];
    beat[103:88] = key_destination_port[key];
    beat[87:72] = key_source_port[key];
    beat[71:64] = key_protocol[key];
    beat[63:32] = key_destination[key];
    beat[31:0] = key_source[key];
    return beat;
  endfunction

  function automatic logic [127:0] config_beat(input logic [1:0] kind, input int table_number, input int bank,
                                               input int stage, input int lane, input int index,
                                               input logic [63:0] data);
    logic [127:0] beat;
    beat = '0;
    beat[127:126] = kind;
    beat[123:120] = 4'(table_number);
    beat[117:116] = 2'(bank);
    beat[115:112] = 4'(stage);
    beat[109:108] = 2'(lane);
    beat[103:96] = 8'(index);
    beat[63:0] = data;
    return beat;
  endfunction

  function automatic logic [63:0] action_of(input int bank);
    return {32'hac7100 + 32'(bank), 32'(bank_rule[bank])};
  endfunction

  // Each beat is driven from a falling edge, so it is sampled at the next rising edge,
  // and the bus is idle for gap - 1 cycles after it.
  task automatic send(input logic [127:0] beat, input int gap);
    key_valid = 1'b1;
    key_data = beat;
    @(negedge clk);
    key_valid = 1'b0;
    key_data = '0;
    repeat (gap - 1) @(negedge clk);
  endtask

  task automatic expect_result(input logic read, input logic hit, input logic [9:0] rule, input logic [63:0] data);
    expectation_t want;
    want.edge_number = edge_count;
    want.read = read;
    want.hit = hit;
    want.rule = rule;
    want.data = data;
    expected.push_back(want);
  endtask

  task automatic send_read(input int table_number, input int bank, input int stage, input int lane,
                           input int index, input logic [63:0] data, input int gap);
    expect_result(1'b1, 1'b0, 10'd0, data);
    send(config_beat(READ, table_number, bank, stage, lane, index, '0), gap);
  endtask

  task automatic send_search(input int key, input logic hit, input logic [9:0] rule, input logic [63:0] data,
                             input int gap);
    expect_result(1'b0, hit, rule, data);
    send(search_beat(key), gap);
  endtask

  task automatic write_row(input int bank, input int stage, input int row, input logic [255:0] word);
    for (int lane = 0; lane < 4; lane++)
      send(config_beat(WRITE, 1, bank, 0, lane, 0, word[64*lane +: 64]), 2);
    send(config_beat(WRITE, 0, bank, stage, 0, row, '0), 2);
  endtask

  function automatic logic [255:0] row_word(input int bank, input int stage, input int row);
    logic [255:0] word;
    word = '0;
    for (int key = 0; key < 6; key++)
      if (bank_keys[bank][key] && key_chunk(key, stage) == 6'(row))
        word[bank_rule[bank]] = 1'b1;
    return word;
  endfunction

  function automatic int winner(input int key);
    for (int bank = 0; bank < 4; bank++)
      if (bank_keys[bank][key])
        return bank;
    return -1;
  endfunction

  initial begin
    logic [63:0] lane_word;
    int          bank;

    // reset
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    send_read(6, 0, 0, 0, 0, 64'd0, 2);

    // begin values 256 i in both encoders
    for (int index = 0; index < 256; index++) begin
      send(config_beat(WRITE, 4, 0, 0, 0, index, 64'(index * 256)), 2);
      send(config_beat(WRITE, 5, 0, 0, 0, index, 64'(index * 256)), 2);
    end
    send_read(4, 0, 0, 0, 8'h12, 64'h1200, 2);
    send_read(5, 0, 0, 0, 8'h80, 64'h8000, 2);

    // Stage 0 is written in full so that the miss key finds a zero there,
    // whatever the other rows power up with.
    for (bank = 0; bank < 4; bank++) begin
      for (int row = 0; row < 64; row++)
        write_row(bank, 0, row, row_word(bank, 0, row));
      for (int stage = 1; stage < 15; stage++)
        for (int key = 0; key < 6; key++)
          if (bank_keys[bank][key])
            write_row(bank, stage, key_chunk(key, stage), row_word(bank, stage, key_chunk(key, stage)));
      lane_word = 64'd1 << (bank_rule[bank] % 64);
      send(config_beat(WRITE, 2, bank, 0, bank_rule[bank] / 64, 0, lane_word), 2);
      send(config_beat(WRITE, 3, bank, 0, 0, bank_rule[bank], action_of(bank)), 2);
    end

    // read back
    send_read(2, 1, 0, 1, 0, 64'd1 << 13, 2);
    send_read(0, 2, 0, 2, key_chunk(2, 0), 64'd1 << 2, 2);
    send_read(3, 3, 0, 0, 255, action_of(3), 2);

    // searches
    for (int key = 0; key < 6; key++) begin
      bank = winner(key);
      if (bank < 0)
        send_search(key, 1'b0, 10'd0, 64'd0, 2);
      else
        send_search(key, 1'b1, 10'(bank * 256 + bank_rule[bank]), action_of(bank), 2);
    end

    // Discards at edges e + 1, e + 2 and e + 4. The read at e + 3 is judged against the search
    // at e alone, and it returns the two discards before it.
    send_search(0, 1'b1, 10'(bank_rule[0]), action_of(0), 1);
    send(config_beat(RESERVED, 0, 0, 0, 0, 0, '0), 1);
    send(config_beat(WRITE, 9, 0, 0, 0, 0, '0), 1);
    send_read(6, 0, 0, 0, 0, 64'd2, 1);
    send(config_beat(READ, 6, 0, 0, 0, 0, '0), 2);
    send_read(6, 0, 0, 0, 0, 64'd3, 2);

    repeat (LATENCY + 4) @(negedge clk);
    if (expected.size() != 0) begin
      $display("error: %0d results missing", expected.size());
      errors++;
    end
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS: %0d results, latency %0d", results, LATENCY);
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "FAIL: time-out");
  end

endmodule
