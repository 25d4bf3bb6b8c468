module encoder_reset_tb;

  localparam logic [1:0] SEARCH = 2'd0;
  localparam logic [1:0] WRITE = 2'd1;
  localparam logic [1:0] READ = 2'd2;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        beat_valid = 1'b0;
  logic [1:0]  beat_kind = 2'd0;
  logic        table_hit = 1'b0;
  logic [7:0]  index = 8'd0;
  logic [15:0] write_data = 16'd0;
  logic [15:0] port = 16'd0;
  logic [7:0]  code;
  logic [15:0] read_data;

  range_encoder dut (
    .clk(clk),
    .reset(reset),
    .scan_enable(1'b0),
    .beat_valid(beat_valid),
    .beat_kind(beat_kind),
    .table_hit(table_hit),
    .index(index),
    .write_data(write_data),
    .port(port),
    .code(code),
    .read_data(read_data)
  );

  always #0.5 clk = ~clk;

  int          reset_edges = 0;
  int          resets = 0;
  int          resets_with_queue_used = 0;
  int          resets_after_read = 0;
  int          last_read_edge = -100;
  int          edge_count = 0;
  int          errors = 0;
  logic [7:0]  held_code;
  logic [15:0] held_read_data;

  // queue pointers of the encoder and of its four engines
  function automatic logic pointers_clear();
    return dut.queue_tail == 2'd0
           && dut.engine[0].u_engine.queue_head == 2'd0
           && dut.engine[1].u_engine.queue_head == 2'd0
           && dut.engine[2].u_engine.queue_head == 2'd0
           && dut.engine[3].u_engine.queue_head == 2'd0;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("error at edge %0d: %s", edge_count, message);
  endtask

  // reset as sampled at this edge, then the state that the edge left
  always @(posedge clk) begin
    edge_count++;
    if (reset)
      reset_edges++;
    else
      reset_edges = 0;
    #0.2;

    if (reset_edges == 1) begin
      resets++;
      if (dut.queue_tail != 2'd0)
        resets_with_queue_used++;
      if (edge_count - last_read_edge <= 8)
        resets_after_read++;
      held_code = code;
      held_read_data = read_data;
    end

    // a search or read that reset removed leaves the result register alone
    if (reset_edges >= 2 && (code !== held_code || read_data !== held_read_data))
      fail($sformatf("result register changed in reset (code %h, read data %h, held %h and %h)",
                     code, read_data, held_code, held_read_data));

    // the queue has drained by the fifth reset edge, and its pointers are cleared from then on
    if (reset_edges >= 5 && !pointers_clear())
      fail($sformatf("queue pointers not clear at reset edge %0d (tail %0d, heads %0d %0d %0d %0d)",
                     reset_edges, dut.queue_tail, dut.engine[0].u_engine.queue_head,
                     dut.engine[1].u_engine.queue_head, dut.engine[2].u_engine.queue_head,
                     dut.engine[3].u_engine.queue_head));
  end

  // one beat for one cycle, then gap - 1 idle cycles with random fields
  task automatic beat(input logic [1:0] kind, input logic hit, input int gap);
    @(negedge clk);
    beat_valid = 1'b1;
    beat_kind = kind;
    table_hit = hit;
    index = $urandom_range(0, 3) == 0 ? 8'd128 : 8'($urandom);
    write_data = 16'($urandom);
    port = 16'($urandom);
    if (kind == READ && hit)
      last_read_edge = edge_count + 1;
    @(negedge clk);
    beat_valid = 1'b0;
    beat_kind = 2'($urandom);
    table_hit = 1'($urandom);
    index = 8'($urandom);
    write_data = 16'($urandom);
    port = 16'($urandom);
    repeat (gap - 2)
      @(negedge clk);
  endtask

  task automatic random_beat();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 40)
      beat(SEARCH, 1'($urandom), $urandom_range(2, 4));
    else if (pick < 75)
      beat(WRITE, $urandom_range(0, 7) != 0, $urandom_range(2, 4));
    else
      beat(READ, $urandom_range(0, 7) != 0, $urandom_range(2, 4));
  endtask

  task automatic pulse_reset(input int length);
    @(negedge clk);
    reset = 1'b1;
    repeat (length)
      @(negedge clk);
    reset = 1'b0;
  endtask

  initial begin
    // power-up, with the flops at random values
    repeat (12)
      @(negedge clk);
    reset = 1'b0;

    // table written once, so that searches and reads touch known entries
    for (int entry = 0; entry < 256; entry++) begin
      @(negedge clk);
      beat_valid = 1'b1;
      beat_kind = WRITE;
      table_hit = 1'b1;
      index = 8'(entry);
      write_data = 16'(entry * 256);
      @(negedge clk);
      beat_valid = 1'b0;
    end
    repeat (8)
      @(negedge clk);

    // traffic, then a reset at a random distance from the last beat, which is a read in half the trials
    for (int trial = 0; trial < 400; trial++) begin
      repeat ($urandom_range(0, 7))
        random_beat();
      if ($urandom_range(0, 1) == 1)
        beat(READ, 1'b1, 2);
      repeat ($urandom_range(0, 8))
        @(negedge clk);
      pulse_reset($urandom_range(8, 12));
    end
    repeat (12)
      @(negedge clk);

    // the checks must have met queues in use and reads in flight
    if (resets_with_queue_used < 100 || resets_after_read < 100)
      fail($sformatf("too few resets met a used queue (%0d) or a read in flight (%0d)",
                     resets_with_queue_used, resets_after_read));
    if (errors > 0)
      $fatal(1, "encoder reset bench: %0d errors", errors);
    $display("encoder reset bench: %0d resets, %0d with the queue pointers moved, %0d within eight edges of a read, no errors",
             resets, resets_with_queue_used, resets_after_read);
    $finish;
  end

endmodule
