module stage_enables_tb;

  localparam int STAGES = 15;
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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  always #0.5 clk = ~clk;

  // enable pins of the stage macros
  logic [STAGES-1:0] chip_enable;
  logic [STAGES-1:0] write_enable;

  for (genvar stage = 0; stage < STAGES; stage++) begin : pins
    assign chip_enable[stage] = dut.stride[stage].u_stage.u_ram.u_macro.ce_in;
    assign write_enable[stage] = dut.stride[stage].u_stage.u_ram.u_macro.we_in;
  end

  typedef struct packed {
    int         sampled;
    logic [1:0] kind;
    logic [1:0] operation;
    logic [3:0] stage;
  } slot_t;

  slot_t flight [$];
  int    edge_count = 0;
  int    errors = 0;
  int    reads = 0;
  int    writes = 0;
  int    held_edges = 0;
  int    resets = 0;
  logic  reset_q = 1'b0;
  logic  scan_q = 1'b0;
  bit    checking = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("error at edge %0d: %s", edge_count, message);
  endtask

  // accesses at edge e of a slot that the input register took at edge t:
  // stage s reads at t + s + 1 for a search or a row read of s, and writes at t + s + 2 for a row write of s
  function automatic void expected_access(input int now, output logic [STAGES-1:0] read,
                                          output logic [STAGES-1:0] write);
    read = '0;
    write = '0;
    foreach (flight[i]) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        if (now == flight[i].sampled + stage + 1
            && (flight[i].kind == SEARCH
                || (flight[i].kind == READ && flight[i].operation == 2'd0 && flight[i].stage == 4'(stage))))
          read[stage] = 1'b1;
        if (now == flight[i].sampled + stage + 2
            && flight[i].kind == WRITE && flight[i].operation == 2'd0 && flight[i].stage == 4'(stage))
          write[stage] = 1'b1;
      end
    end
  endfunction

  // the pins seen here are the ones that this edge samples
  always @(posedge clk) begin
    logic [STAGES-1:0] read;
    logic [STAGES-1:0] write;
    edge_count++;

    // every macro idle while the sampled scan enable is high
    if (scan_q && test_mode) begin
      held_edges++;
      if (chip_enable != '0 || write_enable != '0)
        fail($sformatf("macro enabled in shift (chip enables %b, write enables %b)", chip_enable, write_enable));
    end

    if (checking) begin
      expected_access(edge_count, read, write);
      if (chip_enable !== (read | write) || write_enable !== write)
        fail($sformatf("chip enables %b and write enables %b, expected %b and %b", chip_enable, write_enable,
                       read | write, write));
      reads += $countones(read);
      writes += $countones(write);
    end

    // a reset edge removes every slot, and the access that it samples still takes place
    if (!reset_q) begin
      flight.delete();
    end else begin
      while (flight.size() > 0 && edge_count - flight[0].sampled > STAGES + 2)
        void'(flight.pop_front());
      if (slot_valid)
        flight.push_back('{edge_count, slot_kind, slot_data[79:78], slot_data[77:74]});
    end

    reset_q = rst_n;
    scan_q = scan_en;
  end

  // one slot for one cycle, then random fields for gap - 1 cycles
  task automatic issue(input logic [1:0] kind, input logic [89:0] data, input int gap);
    @(negedge clk);
    slot_valid = 1'b1;
    slot_kind = kind;
    slot_data = data;
    repeat (gap - 1) begin
      @(negedge clk);
      slot_valid = 1'b0;
      slot_kind = 2'($urandom);
      slot_data = {26'($urandom), $urandom, $urandom};
    end
  endtask

  function automatic logic [89:0] configuration(input logic [1:0] operation, input int stage);
    return {10'd0, operation, 4'(stage), 2'($urandom), 8'($urandom), $urandom, $urandom};
  endfunction

  task automatic random_slot();
    int pick;
    int gap;
    pick = $urandom_range(0, 99);
    gap = $urandom_range(0, 3) == 0 ? $urandom_range(3, 5) : 2;
    if (pick < 40)
      issue(SEARCH, {26'($urandom), $urandom, $urandom}, gap);
    else if (pick < 55)
      issue(WRITE, configuration(2'd0, $urandom_range(0, STAGES - 1)), gap);
    else if (pick < 65)
      issue(WRITE, configuration(2'($urandom_range(1, 2)), $urandom_range(0, 15)), gap);
    else if (pick < 80)
      issue(READ, configuration(2'd0, $urandom_range(0, STAGES - 1)), gap);
    else if (pick < 88)
      issue(READ, configuration(2'd2, $urandom_range(0, 15)), gap);
    else
      issue(PASS, {10'($urandom), 2'($urandom), 14'($urandom), $urandom, $urandom}, gap);
  endtask

  initial begin
    // reset, with slots offered that it must remove; the flops come up random
    repeat (2)
      @(negedge clk);
    checking = 1'b1;
    repeat (2)
      random_slot();
    @(negedge clk);
    rst_n = 1'b1;

    // traffic, with resets that cut slots at every level
    for (int round = 0; round < 60; round++) begin
      repeat ($urandom_range(5, 40))
        random_slot();
      @(negedge clk);
      rst_n = 1'b0;
      resets++;
      repeat ($urandom_range(1, 4))
        random_slot();
      @(negedge clk);
      rst_n = 1'b1;
    end

    // shift with slots offered, then a reset, since the flops run freely in shift
    for (int round = 0; round < 4; round++) begin
      repeat (20)
        random_slot();
      @(negedge clk);
      test_mode = 1'b1;
      checking = 1'b0;
      @(negedge clk);
      scan_en = 1'b1;
      repeat (30)
        random_slot();
      @(negedge clk);
      scan_en = 1'b0;
      @(negedge clk);
      test_mode = 1'b0;
      rst_n = 1'b0;
      repeat (2)
        @(negedge clk);
      checking = 1'b1;
      @(negedge clk);
      rst_n = 1'b1;
    end

    repeat (200)
      random_slot();
    repeat (STAGES + 4)
      @(negedge clk);

    if (reads < 1000 || writes < 100 || held_edges < 100 || resets < 60)
      fail($sformatf("too few cases: %0d reads, %0d writes, %0d held edges, %0d resets", reads, writes,
                     held_edges, resets));
    if (errors > 0)
      $fatal(1, "stage enable bench: %0d errors", errors);
    $display("stage enable bench: %0d macro reads and %0d writes over %0d resets, %0d edges held in shift, no errors",
             reads, writes, resets, held_edges);
    $finish;
  end

endmodule
