module bank_tb #(
  parameter int RULES = 256
);

  localparam int STAGES = 15;
  localparam int LATENCY = 18;
  localparam logic [1:0] SEARCH = 2'd0;
  localparam logic [1:0] WRITE = 2'd1;
  localparam logic [1:0] READ = 2'd2;
  localparam logic [1:0] PASS = 2'd3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        slot_valid = 1'b0;
  logic [1:0]  slot_kind = 2'd0;
  logic [89:0] slot_data = '0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        win_valid;
  logic [1:0]  win_kind;
  logic        win_hit;
  logic [7:0]  win_index;
  logic [63:0] win_data;
  logic [7:0]  scan_out;

  acl_bank #(
    .RULES(RULES)
  ) dut (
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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  initial begin
    forever #1 clk = ~clk;
  end

  // reference state
  logic [255:0] rule_mask;
  logic [255:0] rows [STAGES][64];
  logic [255:0] staging;
  logic [255:0] enables;

  typedef struct packed {
    int           sampled;
    logic [1:0]   kind;
    logic [89:0]  data;
    logic [255:0] vector;
  } slot_t;

  typedef struct packed {
    int          due;
    logic [1:0]  kind;
    logic        hit;
    logic [7:0]  index;
    logic [63:0] data;
  } result_t;

  slot_t   flight [$];
  result_t expected [$];
  int      edge_count = 0;
  int      errors = 0;
  int      checked = 0;
  int      hits = 0;
  int      misses = 0;
  int      row_reads = 0;
  int      enable_reads = 0;
  int      passes = 0;
  int      resets_in_traffic = 0;
  int      dropped = 0;
  bit      shifting = 1'b0;

  function automatic result_t finish(slot_t slot, int due);
    result_t result;
    logic [255:0] vector;
    vector = slot.vector & rule_mask;
    result.due = due;
    result.kind = slot.kind == PASS ? slot.data[79:78] : {1'b0, slot.kind == READ};
    result.hit = 1'b0;
    result.index = 8'd0;
    result.data = 64'd0;
    case (slot.kind)
      SEARCH: begin
        for (int rule = RULES - 1; rule >= 0; rule--) begin
          if (vector[rule]) begin
            result.hit = 1'b1;
            result.index = 8'(rule);
          end
        end
        if (result.hit)
          hits++;
        else
          misses++;
      end
      READ: begin
        result.data = vector[64*slot.data[73:72] +: 64];
        if (slot.data[79])
          enable_reads++;
        else
          row_reads++;
      end
      PASS: begin
        result.index = slot.data[71:64];
        result.data = slot.data[63:0];
        passes++;
      end
      default: ;
    endcase
    return result;
  endfunction

  // table accesses of one slot at one edge
  task automatic advance(inout slot_t slot, input int now);
    int age;
    logic [1:0] operation;
    logic [1:0] lane;
    int stage;
    int row;
    age = now - slot.sampled;
    operation = slot.data[79:78];
    lane = slot.data[73:72];
    stage = int'(slot.data[77:74]);
    row = int'(slot.data[69:64]);
    if (age == 1) begin
      case (slot.kind)
        SEARCH: slot.vector = enables;
        WRITE: begin
          slot.vector = staging;
          if (operation == 2'd1)
            staging[64*lane +: 64] = slot.data[63:0];
          if (operation == 2'd2)
            enables[64*lane +: 64] = slot.data[63:0] & rule_mask[64*lane +: 64];
        end
        READ: slot.vector = operation[1] ? enables : '1;
        default: slot.vector = 256'(slot.data[71:0]);
      endcase
    end
    if (age >= 1 && age <= STAGES) begin
      if (slot.kind == SEARCH)
        slot.vector &= rows[age-1][slot.data[6*(age-1) +: 6]];
      if (slot.kind == READ && !operation[1] && stage == age - 1)
        slot.vector &= rows[age-1][row];
    end
    if (age >= 2 && age <= STAGES + 1) begin
      if (slot.kind == WRITE && operation == 2'd0 && stage == age - 2)
        rows[age-2][row] = slot.vector & rule_mask;
    end
  endtask

  // inputs change at the falling edge and outputs are checked there, clear of the rising edge
  // the bank registers its reset port once, and accesses driven by registers loaded before a reset edge still happen
  logic reset_q = 1'b0;

  always @(posedge clk) begin
    edge_count++;
    if (!reset_q) begin
      if (!shifting)
        foreach (flight[i])
          advance(flight[i], edge_count);
      dropped += flight.size();
      flight.delete();
      enables = '0;
    end else if (!shifting) begin
      foreach (flight[i])
        advance(flight[i], edge_count);
      if (flight.size() > 0 && edge_count - flight[0].sampled == LATENCY) begin
        if (flight[0].kind != WRITE)
          expected.push_back(finish(flight[0], edge_count));
        void'(flight.pop_front());
      end
      if (slot_valid)
        flight.push_back('{edge_count, slot_kind, slot_data, '0});
    end
    reset_q = rst_n;
  end

  always @(negedge clk) begin
    if (!shifting && expected.size() > 0 && expected[0].due == edge_count) begin
      if (!win_valid || win_kind !== expected[0].kind || win_hit !== expected[0].hit || win_index !== expected[0].index || win_data !== expected[0].data) begin
        errors++;
        $display("error after edge %0d: got valid %0d kind %0d hit %0d index %0d data %h, expected kind %0d hit %0d index %0d data %h", edge_count, win_valid, win_kind, win_hit, win_index, win_data, expected[0].kind, expected[0].hit, expected[0].index, expected[0].data);
      end
      void'(expected.pop_front());
      checked++;
    end else if (!shifting && win_valid !== 1'b0) begin
      errors++;
      $display("error after edge %0d: unexpected win_valid", edge_count);
    end
    if (scan_out !== 8'd0) begin
      errors++;
      $display("error after edge %0d: scan_out not low", edge_count);
    end
  end

  // stimulus
  int care [STAGES][RULES];
  int value [STAGES][RULES];
  int shift_stage [8];
  int shift_row [8];

  function automatic logic [89:0] configuration(logic [1:0] operation, int stage, int lane, int index, logic [63:0] data);
    return {10'd0, operation, 4'(stage), 2'(lane), 8'(index), data};
  endfunction

  // keys and fields while the slot is not valid are random, so the bank must ignore them
  task automatic issue(logic [1:0] kind, logic [89:0] data, int idle);
    @(negedge clk);
    slot_valid = 1'b1;
    slot_kind = kind;
    slot_data = data;
    @(negedge clk);
    slot_valid = 1'b0;
    slot_kind = 2'($urandom);
    slot_data = {26'($urandom), $urandom, $urandom};
    repeat (idle) @(negedge clk);
  endtask

  function automatic logic [89:0] random_key();
    return {26'($urandom), $urandom, $urandom};
  endfunction

  function automatic logic [89:0] key_of_rule(int rule);
    logic [89:0] key;
    key = random_key();
    for (int stage = 0; stage < STAGES; stage++) begin
      if (care[stage][rule] != 0)
        key[6*stage +: 6] = 6'(value[stage][rule]);
    end
    return key;
  endfunction

  task automatic write_row(int stage, int row, logic [255:0] word, int idle);
    for (int lane = 0; lane < 4; lane++)
      issue(WRITE, configuration(2'd1, stage, lane, 0, word[64*lane +: 64]), idle);
    issue(WRITE, configuration(2'd0, stage, 0, row, 64'($urandom)), idle);
  endtask

  function automatic logic [255:0] pattern_row(int stage, int row);
    logic [255:0] word;
    word = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    for (int rule = 0; rule < RULES; rule++)
      word[rule] = care[stage][rule] == 0 || value[stage][rule] == row;
    return word;
  endfunction

  // reset alone, then a search and reads from the first edge at which the bank is out of reset
  task automatic reset_then_read();
    @(negedge clk);
    rst_n = 1'b0;
    repeat ($urandom_range(1, 8)) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    slot_valid = 1'b1;
    slot_kind = SEARCH;
    slot_data = key_of_rule($urandom_range(RULES - 1));
    @(negedge clk);
    slot_valid = 1'b0;
    issue(READ, configuration(2'd2, 0, $urandom_range(3), 0, 64'd0), 0);
    issue(READ, configuration(2'd0, $urandom_range(STAGES - 1), $urandom_range(3), $urandom_range(255), 64'd0), 0);
  endtask

  // reset sampled low at the k-th edge after the slot issued last
  task automatic reset_after(int k);
    repeat (k - 1) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic read_row(int stage, int row);
    for (int lane = 0; lane < 4; lane++)
      issue(READ, configuration(2'd0, stage, lane, row, 64'd0), 0);
  endtask

  task automatic random_slot();
    int choice;
    int rule;
    choice = $urandom_range(99);
    rule = $urandom_range(RULES - 1);
    if (choice < 45) begin
      issue(SEARCH, key_of_rule(rule), $urandom_range(2));
    end else if (choice < 60) begin
      issue(SEARCH, random_key(), $urandom_range(2));
    end else if (choice < 70) begin
      issue(READ, configuration(2'd0, $urandom_range(STAGES - 1), $urandom_range(3), $urandom_range(255), 64'($urandom)), $urandom_range(2));
    end else if (choice < 75) begin
      issue(READ, configuration(2'd2, 0, $urandom_range(3), 0, 64'($urandom)), $urandom_range(2));
    end else if (choice < 85) begin
      issue(PASS, {10'($urandom), 2'($urandom), 14'($urandom), {$urandom, $urandom}}, $urandom_range(2));
    end else if (choice < 88) begin
      issue(WRITE, configuration(2'd2, 0, $urandom_range(3), 0, {$urandom, $urandom} | {$urandom, $urandom}), $urandom_range(2));
    end else if (choice < 93) begin
      // rule rewrite, then a search that needs the new row at once
      rule = $urandom_range(RULES - 1);
      choice = $urandom_range(STAGES - 1);
      value[choice][rule] = $urandom_range(63);
      care[choice][rule] = 1;
      write_row(choice, value[choice][rule], pattern_row(choice, value[choice][rule]), 0);
      issue(SEARCH, key_of_rule(rule), 0);
    end else begin
      issue(SEARCH, key_of_rule(rule), 0);
      issue(READ, configuration(2'd0, $urandom_range(STAGES - 1), $urandom_range(3), $urandom_range(255), 64'($urandom)), 0);
      issue(PASS, {10'($urandom), 2'($urandom), 14'($urandom), {$urandom, $urandom}}, 0);
    end
  endtask

  initial begin
    rule_mask = {256{1'b1}} >> (256 - RULES);
    enables = '0;
    staging = '0;
    for (int stage = 0; stage < STAGES; stage++) begin
      for (int rule = 0; rule < RULES; rule++) begin
        care[stage][rule] = $urandom_range(99) < 40 ? 1 : 0;
        value[stage][rule] = $urandom_range(63);
      end
    end

    // reset, with slots offered that the bank must drop
    repeat (3) @(negedge clk);
    issue(SEARCH, random_key(), 0);
    issue(PASS, random_key(), 4);
    rst_n = 1'b1;

    // every row of every stage
    for (int stage = 0; stage < STAGES; stage++) begin
      for (int row = 0; row < 64; row++)
        write_row(stage, row, pattern_row(stage, row), $urandom_range(1));
    end

    // searches before any rule is enabled
    for (int count = 0; count < 20; count++)
      issue(SEARCH, key_of_rule($urandom_range(RULES - 1)), 0);

    for (int lane = 0; lane < 4; lane++)
      issue(WRITE, configuration(2'd2, 0, lane, 0, {$urandom, $urandom} | {$urandom, $urandom}), 0);

    for (int count = 0; count < 3000; count++)
      random_slot();

    // reset at the edge of a row write, one edge before it and one after it
    for (int offset = -1; offset <= 1; offset++) begin
      for (int stage = 0; stage < STAGES; stage += 7) begin
        int row;
        row = $urandom_range(63);
        for (int lane = 0; lane < 4; lane++)
          issue(WRITE, configuration(2'd1, 0, lane, 0, {$urandom, $urandom}), 0);
        issue(WRITE, configuration(2'd0, stage, 0, row, 64'd0), 0);
        reset_after(stage + 2 + offset);
        read_row(stage, row);
        write_row(stage, row, pattern_row(stage, row), 0);
      end
    end

    // reset at the edge of a staging write and one edge after it
    for (int offset = 0; offset <= 1; offset++) begin
      int row;
      row = $urandom_range(63);
      issue(WRITE, configuration(2'd1, 0, $urandom_range(3), 0, {$urandom, $urandom}), 0);
      reset_after(1 + offset);
      issue(WRITE, configuration(2'd0, 5, 0, row, 64'd0), 0);
      read_row(5, row);
      write_row(5, row, pattern_row(5, row), 0);
    end

    // reset in mid-traffic, then a slot at the first edge out of reset
    for (int round = 0; round < 12; round++) begin
      fork
        begin
          for (int count = 0; count < 40; count++)
            random_slot();
        end
        begin
          repeat ($urandom_range(40, 120)) @(negedge clk);
          rst_n = 1'b0;
          resets_in_traffic++;
          repeat ($urandom_range(1, 10)) @(negedge clk);
          rst_n = 1'b1;
        end
      join
      reset_then_read();
      for (int lane = 0; lane < 4; lane++)
        issue(WRITE, configuration(2'd2, 0, lane, 0, {$urandom, $urandom} | {$urandom, $urandom}), 0);
      for (int count = 0; count < 200; count++)
        random_slot();
    end

    // rows written while the scan enable is high must keep their contents, and as the flops run
    // freely meanwhile, the bank is reset before the reference follows it again
    repeat (LATENCY + 4) @(negedge clk);
    shifting = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (2) @(negedge clk);
    for (int count = 0; count < 8; count++) begin
      shift_stage[count] = $urandom_range(STAGES - 1);
      shift_row[count] = $urandom_range(63);
      for (int lane = 0; lane < 4; lane++)
        issue(WRITE, configuration(2'd1, 0, lane, 0, {$urandom, $urandom}), 0);
      issue(WRITE, configuration(2'd0, shift_stage[count], 0, shift_row[count], 64'd0), 0);
    end
    repeat (LATENCY + 4) @(negedge clk);
    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    shifting = 1'b0;
    for (int count = 0; count < 8; count++)
      read_row(shift_stage[count], shift_row[count]);

    repeat (LATENCY + 4) @(negedge clk);

    if (expected.size() != 0) begin
      errors++;
      $display("error: %0d results never came", expected.size());
    end
    if (hits == 0 || misses == 0 || row_reads == 0 || enable_reads == 0 || passes == 0 || dropped == 0) begin
      errors++;
      $display("error: a case was never reached");
    end
    $display("bank bench: %0d results checked (%0d hits, %0d misses, %0d row reads, %0d enable reads, %0d passes), %0d resets in traffic, %0d slots dropped by reset, %0d errors", checked, hits, misses, row_reads, enable_reads, passes, resets_in_traffic, dropped, errors);
    if (errors != 0)
      $fatal(1, "bank bench failed");
    $finish;
  end

endmodule
