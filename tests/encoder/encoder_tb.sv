module encoder_tb;

  localparam logic [1:0] SEARCH = 2'd0;
  localparam logic [1:0] WRITE = 2'd1;
  localparam logic [1:0] READ = 2'd2;
  localparam int LATENCY = 9;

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

  always #5 clk = ~clk;

  // reference table and the writes on their way to the queue
  logic [15:0] begin_value [256];
  logic        begin_known [256];
  int          write_edge [$];
  logic [7:0]  write_entry [$];
  logic [15:0] write_word [$];

  // expected results by the edge that loads them
  logic        expect_valid [64];
  logic        expect_read [64];
  logic [15:0] expect_value [64];
  int          expect_beat [64];

  int now = 0;
  int reset_first = 0;
  int reset_last = -1;
  int searches = 0;
  int reads = 0;
  int writes = 0;
  int resets = 0;
  int errors = 0;

  function automatic logic [7:0] encode(input logic [15:0] value);
    logic [7:0] interval;
    logic [7:0] probe;
    interval = 8'd0;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      probe = interval | (8'd1 << bit_index);
      if (value >= begin_value[probe])
        interval = probe;
    end
    return interval ^ (interval >> 1);
  endfunction

  function automatic logic [31:0] copy_word(input int engine, input int entry);
    case (engine)
      0: return dut.engine[0].u_engine.u_ram.u_macro.memory[entry];
      1: return dut.engine[1].u_engine.u_ram.u_macro.memory[entry];
      2: return dut.engine[2].u_engine.u_ram.u_macro.memory[entry];
      default: return dut.engine[3].u_engine.u_ram.u_macro.memory[entry];
    endcase
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("error at edge %0d: %s", now, message);
  endtask

  // one clock edge: writes reach the table as they enter the queue, then the result register is checked
  task automatic tick();
    @(posedge clk);
    now++;
    #2;
    while (write_edge.size() > 0 && write_edge[0] + 2 <= now) begin
      if (!(now > reset_first && now <= reset_last && write_edge[0] + 2 == now)) begin
        begin_value[write_entry[0]] = write_word[0];
        begin_known[write_entry[0]] = 1'b1;
      end
      void'(write_edge.pop_front());
      void'(write_entry.pop_front());
      void'(write_word.pop_front());
    end
    if (expect_valid[now % 64]) begin
      expect_valid[now % 64] = 1'b0;
      if (expect_read[now % 64] && read_data !== expect_value[now % 64])
        fail($sformatf("read of beat %0d gave %h, expected %h", expect_beat[now % 64], read_data,
                       expect_value[now % 64]));
      if (!expect_read[now % 64] && code !== expect_value[now % 64][7:0])
        fail($sformatf("search of beat %0d gave code %h, expected %h", expect_beat[now % 64], code,
                       expect_value[now % 64][7:0]));
    end
  endtask

  // a beat in the ingress register from edge now to edge now + 1, then gap - 1 idle cycles
  task automatic beat(input logic [1:0] kind, input logic hit, input logic [7:0] entry,
                      input logic [15:0] value, input int gap);
    int due;
    due = (now + LATENCY) % 64;
    beat_valid = 1'b1;
    beat_kind = kind;
    table_hit = hit;
    index = entry;
    write_data = value;
    port = value;
    if (kind == SEARCH) begin
      expect_valid[due] = 1'b1;
      expect_read[due] = 1'b0;
      expect_value[due] = {8'h00, encode(value)};
      expect_beat[due] = now;
      searches++;
    end else if (kind == WRITE && hit) begin
      write_edge.push_back(now);
      write_entry.push_back(entry);
      write_word.push_back(value);
      writes++;
    end else if (kind == READ && hit) begin
      expect_valid[due] = 1'b1;
      expect_read[due] = 1'b1;
      expect_value[due] = begin_value[entry];
      expect_beat[due] = now;
      reads++;
    end
    if (gap == 0)
      return;
    tick();
    beat_valid = 1'b0;
    beat_kind = 2'($urandom_range(0, 3));
    table_hit = 1'($urandom);
    index = 8'($urandom);
    write_data = 16'($urandom);
    port = 16'($urandom);
    repeat (gap - 1)
      tick();
  endtask

  // reset high at edges now + 1 to now + length, then one more edge before the next beat
  // unless early is set, which is one edge earlier than the ingress register allows
  task automatic pulse_reset(input int length, input logic early);
    reset_first = now + 1;
    reset_last = now + length;
    for (int slot = 0; slot < 64; slot++)
      if (expect_valid[slot] && expect_beat[slot] + LATENCY >= reset_first)
        expect_valid[slot] = 1'b0;
    reset = 1'b1;
    tick();
    beat_valid = 1'b0;
    repeat (length - 1)
      tick();
    reset = 1'b0;
    if (!early)
      tick();
    resets++;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles)
      tick();
  endtask

  task automatic compare_copies();
    logic [31:0] word;
    for (int entry = 0; entry < 256; entry++)
      for (int engine = 0; engine < 4; engine++) begin
        word = copy_word(engine, entry);
        if (begin_known[entry] && word !== {16'h0000, begin_value[entry]})
          fail($sformatf("copy %0d entry %0d holds %h, expected %h", engine, entry, word,
                         begin_value[entry]));
      end
  endtask

  function automatic logic [15:0] probe_port();
    logic [7:0] entry;
    entry = 8'($urandom);
    case ($urandom_range(0, 3))
      0: return begin_value[entry];
      1: return begin_value[entry] - 16'd1;
      2: return begin_value[entry] + 16'd1;
      default: return 16'($urandom);
    endcase
  endfunction

  task automatic random_beat(input int gap);
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 50)
      beat(SEARCH, 1'($urandom), 8'($urandom), probe_port(), gap);
    else if (pick < 72)
      beat(WRITE, $urandom_range(0, 9) != 0, 8'($urandom), 16'($urandom), gap);
    else if (pick < 90)
      beat(READ, $urandom_range(0, 9) != 0, 8'($urandom), 16'($urandom), gap);
    else
      beat(2'($urandom_range(1, 2)), 1'b0, 8'($urandom), 16'($urandom), gap);
  endtask

  task automatic load_table(input logic ascending);
    logic [15:0] value;
    for (int entry = 0; entry < 256; entry++) begin
      value = ascending ? 16'(entry * 256 + $urandom_range(0, 255)) : 16'($urandom);
      beat(WRITE, 1'b1, 8'(entry), value, 2);
    end
  endtask

  initial begin
    for (int entry = 0; entry < 256; entry++) begin
      begin_value[entry] = 16'd0;
      begin_known[entry] = 1'b0;
    end
    for (int slot = 0; slot < 64; slot++)
      expect_valid[slot] = 1'b0;

    // power-up, with the queue holding whatever the flops came up with
    reset_first = 1;
    reset_last = 10;
    idle(10);
    reset = 1'b0;
    resets++;

    // table load at full rate, then searches of every interval edge on all four engines
    load_table(1'b1);
    for (int entry = 0; entry < 256; entry++) begin
      beat(SEARCH, 1'b0, 8'd0, begin_value[entry], 2);
      beat(SEARCH, 1'b0, 8'd0, begin_value[entry] - 16'd1, 2);
    end
    idle(12);
    compare_copies();

    // every entry read back
    for (int entry = 0; entry < 256; entry++)
      beat(READ, 1'b1, 8'(entry), 16'd0, 2);
    idle(12);

    // writes among full-rate searches: one write after each search, then bursts of writes
    for (int round = 0; round < 200; round++) begin
      beat(SEARCH, 1'b0, 8'd0, probe_port(), 2);
      beat(WRITE, 1'b1, 8'($urandom), 16'($urandom), 2);
    end
    for (int round = 0; round < 100; round++) begin
      repeat ($urandom_range(1, 4))
        beat(WRITE, 1'b1, 8'($urandom), 16'($urandom), 2);
      repeat ($urandom_range(1, 6))
        beat(SEARCH, 1'b0, 8'd0, probe_port(), 2);
      if ($urandom_range(0, 1) == 1)
        beat(READ, 1'b1, 8'($urandom), 16'd0, 2);
    end
    idle(12);
    compare_copies();

    // random traffic at two-cycle spacing and above
    load_table(1'b0);
    for (int count = 0; count < 6000; count++)
      random_beat($urandom_range(0, 5) == 0 ? $urandom_range(3, 6) : 2);
    idle(12);
    compare_copies();

    // reset with writes in the queue and in the port register, searches at full rate around them
    load_table(1'b1);
    for (int round = 0; round < 150; round++) begin
      repeat ($urandom_range(0, 6))
        random_beat(2);
      repeat ($urandom_range(1, 4))
        beat(WRITE, 1'b1, 8'($urandom), 16'($urandom), 2);
      if ($urandom_range(0, 1) == 1)
        beat(SEARCH, 1'b0, 8'd0, probe_port(), 2);
      if ($urandom_range(0, 1) == 1)
        beat(WRITE, 1'b1, 8'($urandom), 16'($urandom), $urandom_range(0, 1));
      pulse_reset($urandom_range(8, 11), 1'($urandom));
      repeat (8)
        beat(SEARCH, 1'b0, 8'd0, probe_port(), 2);
      idle(12);
      compare_copies();
    end

    // root register kept through reset, searched below entry 128 in the first cycle after it
    for (int entry = 0; entry < 256; entry++)
      beat(WRITE, 1'b1, 8'(entry), 16'(entry * 256), 2);
    idle(4);
    pulse_reset(8, 1'b0);
    beat(SEARCH, 1'b0, 8'd0, 16'd80, 2);
    beat(READ, 1'b1, 8'd128, 16'd0, 2);
    idle(12);

    if (errors > 0)
      $fatal(1, "encoder bench: %0d errors", errors);
    $display("encoder bench: %0d searches, %0d reads and %0d writes checked over %0d resets, no errors",
             searches, reads, writes, resets);
    $finish;
  end

endmodule
