`timescale 1ns/1ps

interface acl_slice_port;
  logic clk;
  logic rst_n;
  logic key_valid;
  logic [127:0] key_data;
  logic result_valid;
  logic result_read;
  logic result_hit;
  logic [9:0] result_rule;
  logic [63:0] result_data;
  logic test_mode;
  logic scan_en;
  logic [35:0] scan_in;
  logic [35:0] scan_out;
  logic scan_phase;
  bit clock_on;
  real high_ns;
  real low_ns;
endinterface

module acl_slice_tb;
  import acl_slice_model_pkg::*;

  // only module processes write the slice's inputs, since Verilator does not carry a class's
  // writes to module signals through the design's logic in the same time step
  acl_slice_port port ();

  acl_slice dut (
    .clk(port.clk),
    .rst_n(port.rst_n),
    .key_valid(port.key_valid),
    .key_data(port.key_data),
    .result_valid(port.result_valid),
    .result_read(port.result_read),
    .result_hit(port.result_hit),
    .result_rule(port.result_rule),
    .result_data(port.result_data),
    .test_mode(port.test_mode),
    .scan_en(port.scan_en),
    .scan_in(port.scan_in),
    .scan_out(port.scan_out),
    .scan_phase(port.scan_phase)
  );

  localparam real WATCHDOG_NS = 500000.0;
  localparam int ERROR_LIMIT = 20;

  localparam int FOCUS_BEGIN = 0;
  localparam int FOCUS_STAGING = 1;
  localparam int FOCUS_ROW = 2;
  localparam int FOCUS_ACTION = 3;
  localparam int FOCUS_ENABLE = 4;
  localparam int FOCUS_SEARCH = 5;
  localparam int FOCUS_READ = 6;

  localparam int SHIFT_CYCLES = 300;
  localparam logic [35:0] TOGGLE_BITS = 36'h555555555;

  typedef struct {
    bit valid;
    logic [127:0] data;
    bit rst_n;
    bit scan_en;
    logic [35:0] scan_in;
    int edge_number;
  } drive_t;


  class acl_slice_bench;
    virtual acl_slice_port port;

    function automatic void set_period(real period);
      int total;
      total = $rtoi(period * 1000.0 + 0.5);
      port.high_ns = (total / 2) / 1000.0;
      port.low_ns = (total - total / 2) / 1000.0;
    endfunction

    string test_name;
    int seed;
    real period_ns;
    real test_clock_ns;
    int stream_keys;

    acl_slice_model model;
    acl_rule_set rules;
    logic [255:0] full_enable [BANKS];

    // errors and the end of a run
    int errors;
    string first_error;
    int max_latency;
    int result_count;

    function automatic void report_and_finish();
      // a run without result beats reports a latency of zero
      $display("%0d functional edges, %0d result beats", edge_count, result_count);
      $display("FIGURE latency_cycles %0d", max_latency);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %s", first_error);
      $finish;
    endfunction

    function automatic void fail(string text);
      errors++;
      if (errors == 1)
        first_error = text;
      $display("ERROR at %0.3f ns: %s", $realtime, text);
      if (errors >= ERROR_LIMIT)
        report_and_finish();
    endfunction

    function automatic string describe(logic [127:0] beat);
      int kind;
      string name;
      kind = int'(beat[127:126]);
      if (kind == KIND_SEARCH)
        return $sformatf("search (source %h port %0d, destination %h port %0d, protocol %0d, tag %0d)",
                         beat[31:0], beat[87:72], beat[63:32], beat[103:88], beat[71:64], beat[105:104]);
      if (kind == KIND_RESERVED)
        return "reserved beat";
      name = kind == KIND_WRITE ? "write" : "read";
      return $sformatf("%s of table %0d (bank %0d, stage %0d, lane %0d, index %0d)",
                       name, beat[123:120], beat[117:116],
                       beat[115:112], beat[109:108], beat[103:96]);
    endfunction

    // model at every functional edge
    int edge_count;
    int test_edge_count;
    bit sync_first;
    bit sync_second;
    bit sync_third;
    bit in_reset;
    bit judging;
    result_t expected [$];
    result_t missed [$];

    function automatic void drop_results(int first_edge);
      while (expected.size() != 0 && expected[expected.size() - 1].drive_edge >= first_edge)
        void'(expected.pop_back());
    endfunction

    function automatic void functional_edge();
      result_t result;
      bit top_reset;
      edge_count++;
      top_reset = !sync_third;
      sync_third = sync_second;
      sync_second = sync_first;
      sync_first = port.rst_n;
      if (top_reset && !in_reset) begin
        model.reset_slice(edge_count - 3);
        drop_results(edge_count);
        judging = 1'b1;
      end
      in_reset = top_reset;
      if (!top_reset) begin
        model.retire(edge_count);
        if (port.key_valid)
          if (model.take_beat(edge_count, port.key_data, result))
            expected.push_back(result);
      end
      if (model.bench_error != "") begin
        fail({"bench: ", model.bench_error});
        model.bench_error = "";
      end
    endfunction

    // scoreboard at every falling edge
    int stream_first_edge;
    int stream_last_edge;
    int stream_results;
    int stream_hits;
    int stream_bank_hits [BANKS];
    real stream_first_time;
    real stream_last_time;

    function automatic bit outputs_idle();
      return port.result_valid === 1'b0 && port.result_read === 1'b0 && port.result_hit === 1'b0
          && port.result_rule === '0 && port.result_data === '0;
    endfunction

    function automatic string seen_outputs();
      return $sformatf("valid %b read %b hit %b rule %0d data %h", port.result_valid, port.result_read,
                       port.result_hit, port.result_rule, port.result_data);
    endfunction

    function automatic bit same_content(result_t result);
      return port.result_read === result.read && port.result_hit === result.hit
          && port.result_rule === result.rule && port.result_data === result.data;
    endfunction

    function automatic void note_result(result_t result);
      result_count++;
      if (edge_count - result.beat_edge > max_latency)
        max_latency = edge_count - result.beat_edge;
      if (result.beat_edge >= stream_first_edge && result.beat_edge <= stream_last_edge) begin
        if (stream_results == 0)
          stream_first_time = $realtime;
        stream_last_time = $realtime;
        stream_results++;
        if (result.hit) begin
          stream_hits++;
          stream_bank_hits[result.rule[9:8]]++;
        end
      end
    endfunction

    function automatic void check_due(result_t result);
      if (port.result_valid !== 1'b1) begin
        missed.push_back(result);
        if (missed.size() > 8)
          void'(missed.pop_front());
        fail($sformatf("edge %0d: no result beat for the %s sampled at edge %0d",
                       edge_count, describe(result.beat), result.beat_edge));
      end else begin
        note_result(result);
        if (!same_content(result))
          fail($sformatf("edge %0d: %s sampled at edge %0d expects read %b hit %b rule %0d data %h, seen %s",
                         edge_count, describe(result.beat), result.beat_edge, result.read,
                         result.hit, result.rule, result.data, seen_outputs()));
      end
    endfunction

    // late and early beats, for the report
    function automatic void check_unexpected();
      int latency;
      if (port.result_valid !== 1'b1) begin
        fail($sformatf("edge %0d: result outputs not zero while result_valid is low (%s)",
                       edge_count, seen_outputs()));
        return;
      end
      latency = -1;
      foreach (missed[i])
        if (latency < 0 && same_content(missed[i])) begin
          latency = edge_count - missed[i].beat_edge;
          fail($sformatf("edge %0d: result of the %s sampled at edge %0d arrives %0d cycles after it",
                         edge_count, describe(missed[i].beat), missed[i].beat_edge, latency));
        end
      foreach (expected[i])
        if (latency < 0 && same_content(expected[i])) begin
          latency = edge_count - expected[i].beat_edge;
          fail($sformatf("edge %0d: result of the %s sampled at edge %0d arrives %0d cycles after it",
                         edge_count, describe(expected[i].beat), expected[i].beat_edge, latency));
        end
      if (latency < 0)
        fail($sformatf("edge %0d: result beat with none due (%s)", edge_count, seen_outputs()));
      else if (latency > max_latency)
        max_latency = latency;
    endfunction

    // test modes
    int shift_result_edges;
    bit judge_test_outputs;
    int first_shift_result_edge;
    logic [35:0] scan_out_ones;
    logic [35:0] scan_out_zeros;

    function automatic void check_test_edge();
      bit phase;
      phase = (test_edge_count - 1) % 5 == 0;
      if (port.scan_phase !== phase)
        fail($sformatf("test edge %0d: scan_phase %b, expected %b", test_edge_count, port.scan_phase, phase));
      scan_out_ones |= port.scan_out;
      scan_out_zeros |= ~port.scan_out;
      if (judge_test_outputs && !outputs_idle()) begin
        if (shift_result_edges == 0)
          first_shift_result_edge = test_edge_count;
        shift_result_edges++;
      end
    endfunction

    function automatic void check_functional_edge();
      result_t result;
      if (edge_count > 0 && port.scan_phase !== 1'b0)
        fail($sformatf("edge %0d: scan_phase %b in functional mode", edge_count, port.scan_phase));
      if (!judging)
        return;
      while (expected.size() != 0 && expected[0].drive_edge < edge_count) begin
        result = expected.pop_front();
        fail($sformatf("bench: result of edge %0d left unchecked", result.beat_edge));
      end
      if (expected.size() != 0 && expected[0].drive_edge == edge_count) begin
        result = expected.pop_front();
        check_due(result);
      end else if (!outputs_idle()) begin
        check_unexpected();
      end
    endfunction

    // beats
    bit idle_noise;
    int last_beat_edge;
    logic [127:0] held_data;
    bit drive_rst_n;
    bit drive_test_mode;
    bit drive_scan_en;
    logic [35:0] drive_scan_in;
    drive_t pending [$];

    function automatic logic [63:0] random64();
      return {$urandom, $urandom};
    endfunction

    function automatic logic [127:0] random128();
      return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    function automatic logic [255:0] random256();
      return {random128(), random128()};
    endfunction

    // one cycle of inputs, applied by the module at the next falling edge
    task automatic tick(bit valid, logic [127:0] data, int edge_number = -1);
      drive_t drive;
      drive.valid = valid;
      drive.data = valid ? data : idle_noise ? random128() : held_data;
      drive.rst_n = drive_rst_n;
      drive.scan_en = drive_scan_en;
      drive.scan_in = drive_scan_in;
      drive.edge_number = edge_number;
      held_data = drive.data;
      pending.push_back(drive);
      @(negedge port.clk);
      #(0.001);
    endtask

    task automatic send(logic [127:0] data, int gap = 2);
      tick(1'b1, data);
      repeat (gap - 1)
        tick(1'b0, '0);
    endtask

    task automatic idle(int cycles);
      repeat (cycles)
        tick(1'b0, '0);
    endtask

    function automatic logic [127:0] write_beat(int table_number, int bank, int stage, int lane,
                                                int index, logic [63:0] data);
      return config_beat(KIND_WRITE, table_number, bank, stage, lane, index, data, random128());
    endfunction

    function automatic logic [127:0] read_beat(int table_number, int bank, int stage, int lane, int index);
      return config_beat(KIND_READ, table_number, bank, stage, lane, index, random64(), random128());
    endfunction

    function automatic logic [127:0] random_search();
      return search_beat($urandom, $urandom, 8'($urandom), 16'($urandom), 16'($urandom),
                         2'($urandom), 20'($urandom));
    endfunction

    // port in the interval of a Gray code, for ascending begin values
    function automatic logic [15:0] port_for_code(int port_select, logic [7:0] code);
      int index;
      int low;
      int high;
      index = int'(gray_to_index(code));
      low = index == 0 ? 0 : int'(model.begin_value[port_select][index]);
      high = index == 255 ? 65535 : int'(model.begin_value[port_select][index + 1]) - 1;
      if (high < low)
        high = low;
      return 16'(low + int'($urandom_range(high - low, 0)));
    endfunction

    function automatic logic [127:0] targeted_search(int bank, int rule);
      logic [89:0] key;
      logic [89:0] noise;
      noise = 90'({$urandom, $urandom, $urandom});
      key = (rules.value[bank][rule] & rules.care[bank][rule]) | (noise & ~rules.care[bank][rule]);
      return search_beat(key[31:0], key[63:32], key[71:64], port_for_code(0, key[79:72]),
                         port_for_code(1, key[87:80]), key[89:88], 20'($urandom));
    endfunction

    function automatic void random_enabled_rule(output int bank, output int rule);
      bank = $urandom_range(BANKS - 1, 0);
      rule = $urandom_range(RULES - 1, 0);
      for (int attempt = 0; attempt < 64 && !full_enable[bank][rule]; attempt++) begin
        bank = $urandom_range(BANKS - 1, 0);
        rule = $urandom_range(RULES - 1, 0);
      end
    endfunction

    function automatic logic [127:0] mixed_search(int targeted_percent);
      int bank;
      int rule;
      if ($urandom_range(99, 0) >= targeted_percent)
        return random_search();
      random_enabled_rule(bank, rule);
      return targeted_search(bank, rule);
    endfunction

    // table access
    task automatic load_row(int bank, int stage, int row, logic [255:0] word);
      for (int lane = 0; lane < 4; lane++)
        if (!model.staging_known[bank][lane] || model.staging[bank][64 * lane +: 64] !== word[64 * lane +: 64])
          send(write_beat(TABLE_STAGING, bank, 0, lane, 0, word[64 * lane +: 64]));
      send(write_beat(TABLE_ROW, bank, stage, 0, row, '0));
    endtask

    task automatic program_rows(int bank);
      for (int stage = 0; stage < STAGES; stage++)
        for (int row = 0; row < ROWS; row++)
          load_row(bank, stage, row, rules.row_word(bank, stage, row));
    endtask

    // ascending begin values, and a random one in entry 0, which is never compared
    task automatic program_begin_values(bit scaled);
      logic [15:0] value;
      for (int port_select = 0; port_select < 2; port_select++)
        for (int index = 0; index < ENTRIES; index++) begin
          if (index == 0)
            value = 16'($urandom);
          else if (scaled)
            value = 16'(256 * index);
          else
            value = 16'(256 * index + $urandom_range(255, 0));
          send(write_beat(TABLE_SOURCE_BEGIN + port_select, 0, 0, 0, index, 64'(value)));
        end
    endtask

    task automatic program_actions();
      for (int bank = 0; bank < BANKS; bank++)
        for (int rule = 0; rule < RULES; rule++)
          send(write_beat(TABLE_ACTION, bank, 0, 0, rule, random64()));
    endtask

    task automatic program_enables();
      for (int bank = 0; bank < BANKS; bank++)
        for (int lane = 0; lane < 4; lane++)
          send(write_beat(TABLE_ENABLE, bank, 0, lane, 0, full_enable[bank][64 * lane +: 64]));
    endtask

    task automatic program_all(bit scaled);
      program_begin_values(scaled);
      program_actions();
      for (int bank = 0; bank < BANKS; bank++)
        program_rows(bank);
    endtask

    task automatic read_discard_count();
      send(read_beat(TABLE_DISCARD, 0, 0, 0, 0));
    endtask

    task automatic read_all_enables();
      for (int bank = 0; bank < BANKS; bank++)
        for (int lane = 0; lane < 4; lane++)
          send(read_beat(TABLE_ENABLE, bank, 0, lane, 0));
    endtask

    // single-bit probes in bank 0 (rule j on source code bit j, rule 8 + j on destination code bit j)
    task automatic add_probes();
      for (int position = 0; position < 8; position++) begin
        rules.set_probe(0, position, 72 + position, 1'b1);
        rules.set_probe(0, 8 + position, 80 + position, 1'b1);
      end
      full_enable[0][15:0] = '0;
    endtask

    function automatic int probe_for(int port_select, logic [7:0] first, logic [7:0] second);
      logic [7:0] difference;
      difference = first ^ second;
      for (int position = 0; position < 8; position++)
        if (difference[position])
          return 8 * port_select + position;
      return -1;
    endfunction

    task automatic enable_probe_only(int probe);
      for (int bank = 0; bank < BANKS; bank++)
        for (int lane = 0; lane < 4; lane++)
          if (model.enable[bank][64 * lane +: 64] != '0 || (bank == 0 && lane == 0))
            send(write_beat(TABLE_ENABLE, bank, 0, lane, 0,
                            bank == 0 && lane == 0 && probe >= 0 ? 64'(1) << probe : 64'(0)));
    endtask

    function automatic logic [15:0] port_of(logic [127:0] beat, int port_select);
      return port_select == 0 ? beat[87:72] : beat[103:88];
    endfunction

    function automatic logic [127:0] with_port(logic [127:0] beat, int port_select, logic [15:0] port_number);
      if (port_select == 0)
        beat[87:72] = port_number;
      else
        beat[103:88] = port_number;
      return beat;
    endfunction

    // entry compared at one step of the binary search (step 7 compares the root)
    function automatic int path_entry(int port_select, logic [15:0] port_number, int step);
      logic [7:0] index;
      int entry;
      logic [15:0] limit;
      index = '0;
      for (int position = 7; position > step; position--) begin
        entry = int'(index) | (1 << position);
        limit = entry == 128 ? model.root[port_select] : model.begin_value[port_select][entry];
        if (port_number >= limit)
          index[position] = 1'b1;
      end
      return int'(index) | (1 << step);
    endfunction

    function automatic logic [7:0] code_with(int port_select, logic [15:0] port_number, int entry, logic [15:0] value);
      logic [15:0] saved_entry;
      logic [15:0] saved_root;
      logic [7:0] code;
      bit known;
      saved_entry = model.begin_value[port_select][entry];
      saved_root = model.root[port_select];
      model.begin_value[port_select][entry] = value;
      if (entry == 128)
        model.root[port_select] = value;
      model.encode(port_select, port_number, code, known);
      model.begin_value[port_select][entry] = saved_entry;
      model.root[port_select] = saved_root;
      return code;
    endfunction

    // random traffic with the begin values kept ascending
    function automatic logic [127:0] traffic_beat(int search_percent, bit allow_invalid);
      int pick;
      int bank;
      int index;
      int low;
      int high;
      logic [15:0] value;
      pick = $urandom_range(99, 0);
      bank = $urandom_range(BANKS - 1, 0);
      if (pick < search_percent)
        return mixed_search(50);
      pick = $urandom_range(allow_invalid ? 99 : 89, 0);
      if (pick < 15)
        return write_beat(TABLE_STAGING, bank, 0, $urandom_range(3, 0), 0, random64());
      if (pick < 30)
        return write_beat(TABLE_ROW, bank, $urandom_range(14, 0), 0, $urandom_range(63, 0), '0);
      if (pick < 38)
        return write_beat(TABLE_ENABLE, bank, 0, $urandom_range(3, 0), 0,
                          $urandom_range(1, 0) == 1 ? random64() : 64'(0));
      if (pick < 48)
        return write_beat(TABLE_ACTION, bank, 0, 0, $urandom_range(255, 0), random64());
      if (pick < 58) begin
        index = $urandom_range(255, 1);
        low = index == 1 ? 1 : int'(model.begin_value[bank % 2][index - 1]) + 1;
        high = index == 255 ? 65535 : int'(model.begin_value[bank % 2][index + 1]) - 1;
        value = high >= low ? 16'($urandom_range(high, low)) : model.begin_value[bank % 2][index];
        return write_beat(TABLE_SOURCE_BEGIN + bank % 2, 0, 0, 0, index, 64'(value));
      end
      if (pick < 66)
        return read_beat(TABLE_ROW, bank, $urandom_range(14, 0), $urandom_range(3, 0), $urandom_range(63, 0));
      if (pick < 72)
        return read_beat(TABLE_ENABLE, bank, 0, $urandom_range(3, 0), 0);
      if (pick < 80)
        return read_beat(TABLE_ACTION, bank, 0, 0, $urandom_range(255, 0));
      if (pick < 90)
        return read_beat(TABLE_SOURCE_BEGIN + bank % 2, 0, 0, 0, $urandom_range(255, 0));
      return invalid_beat();
    endfunction

    function automatic logic [127:0] invalid_beat();
      logic [127:0] beat;
      int pick;
      pick = $urandom_range(4, 0);
      beat = random128();
      case (pick)
        0: beat[127:126] = 2'd3;
        1: begin
          beat[127:126] = 2'($urandom_range(2, 1));
          beat[123:120] = 4'($urandom_range(15, 7));
        end
        2: begin
          beat[127:126] = 2'($urandom_range(2, 1));
          beat[123:120] = 4'(TABLE_ROW);
          beat[115:112] = 4'd15;
        end
        3: begin
          beat[127:126] = 2'(KIND_READ);
          beat[123:120] = 4'(TABLE_STAGING);
        end
        default: begin
          beat[127:126] = 2'(KIND_WRITE);
          beat[123:120] = 4'(TABLE_DISCARD);
        end
      endcase
      return beat;
    endfunction

    task automatic search_stream(int count, int targeted_percent);
      for (int index = 0; index < count; index++)
        send(mixed_search(targeted_percent));
    endtask

    task automatic drain();
      for (int cycle = 0; cycle < 2 * LATENCY && expected.size() != 0; cycle++)
        tick(1'b0, '0);
      idle(2);
      if (expected.size() != 0)
        fail($sformatf("%0d result beats still due at the end of the run", expected.size()));
    endtask

    // reset
    task automatic pulse_reset(int length);
      drive_rst_n = 1'b0;
      repeat (length)
        tick(1'b0, '0);
      release_reset();
    endtask

    // the first beat after this is sampled at j + 3
    task automatic release_reset();
      drive_rst_n = 1'b1;
      repeat (3)
        tick(1'b0, '0);
    endtask

    task automatic power_up();
      drive_rst_n = 1'b0;
      drive_test_mode = 1'b0;
      drive_scan_en = 1'b0;
      drive_scan_in = '0;
      start_clock(period_ns);
      repeat (9)
        tick(1'b0, '0);
      release_reset();
    endtask

    // called just after a falling edge, so clk stops low with every tick applied
    task automatic stop_clock();
      if (pending.size() != 0)
        fail("bench: clock stopped with inputs still queued");
      port.clock_on = 1'b0;
      #(port.low_ns + 1.0);
    endtask

    task automatic start_clock(real period);
      set_period(period);
      port.clock_on = 1'b1;
    endtask

    // runs
    task automatic run_workload();
      real to_time;
      real mpps;
      rules.generate_rules(55, 20);
      program_all(1'b0);
      program_enables();
      idle_noise = 1'b0;
      stream_first_edge = edge_count + 2;
      stream_last_edge = 32'h7fffffff;
      search_stream(stream_keys, 60);
      stream_last_edge = last_beat_edge;
      to_time = $realtime;
      drain();
      if (stream_results != stream_keys)
        fail($sformatf("%0d result beats for %0d stream keys", stream_results, stream_keys));
      mpps = stream_results > 1 ? (stream_results - 1) * 1000.0 / (stream_last_time - stream_first_time) : 0.0;
      $display("stream of %0d keys: %0d hits (banks 0 to 3: %0d %0d %0d %0d)", stream_keys, stream_hits,
               stream_bank_hits[0], stream_bank_hits[1], stream_bank_hits[2], stream_bank_hits[3]);
      $display("FIGURE mpps %0.2f", mpps);
      $display("FIGURE stream_from_ns %0.1f", stream_first_time);
      $display("FIGURE stream_to_ns %0.1f", to_time);
    endtask

    // every table written and read back
    typedef struct {
      int bank;
      int stage;
      int row;
    } row_address_t;

    task automatic run_tables();
      row_address_t written [$];
      row_address_t address;
      int bank;

      read_discard_count();
      read_all_enables();

      // stage rows through the staging registers
      for (int b = 0; b < BANKS; b++)
        for (int stage = 0; stage < STAGES; stage++) begin
          address.bank = b;
          address.stage = stage;
          for (int pick = 0; pick < 4; pick++) begin
            case (pick)
              0: address.row = 0;
              1: address.row = 63;
              2: address.row = $urandom_range(31, 1);
              default: address.row = $urandom_range(62, 32);
            endcase
            load_row(b, stage, address.row, random256());
            written.push_back(address);
          end
        end
      for (int b = 0; b < BANKS; b++) begin
        send(write_beat(TABLE_STAGING, b, 0, b, 0, random64()));
        send(write_beat(TABLE_ROW, b, 7, 0, 5, '0));
        address.bank = b;
        address.stage = 7;
        address.row = 5;
        written.push_back(address);
      end
      foreach (written[i])
        for (int lane = 0; lane < 4; lane++)
          send(read_beat(TABLE_ROW, written[i].bank, written[i].stage, lane, written[i].row));

      // rule enables
      for (int b = 0; b < BANKS; b++)
        for (int lane = 0; lane < 4; lane++)
          send(write_beat(TABLE_ENABLE, b, 0, lane, 0, random64()));
      read_all_enables();
      for (int b = 0; b < BANKS; b++)
        for (int lane = 0; lane < 4; lane++)
          send(write_beat(TABLE_ENABLE, b, 0, lane, 0, 64'(0)));
      read_all_enables();

      // actions
      program_actions();
      for (int b = 0; b < BANKS; b++)
        for (int rule = 0; rule < RULES; rule++)
          send(read_beat(TABLE_ACTION, b, 0, 0, rule));

      // begin values in no order
      for (int port_select = 0; port_select < 2; port_select++)
        for (int index = 0; index < ENTRIES; index++)
          send(write_beat(TABLE_SOURCE_BEGIN + port_select, 0, 0, 0, index, random64()));
      for (int port_select = 0; port_select < 2; port_select++)
        for (int index = 0; index < ENTRIES; index++)
          send(read_beat(TABLE_SOURCE_BEGIN + port_select, 0, 0, 0, index));

      // discard count
      send(invalid_beat());
      send(invalid_beat());
      send(random_search(), 1);
      send(random_search());
      read_discard_count();

      // searches in one bank, first with unordered begin values
      bank = $urandom_range(BANKS - 1, 0);
      rules.generate_rules(55, 20);
      program_rows(bank);
      foreach (full_enable[b])
        full_enable[b] = b == bank ? '1 : '0;
      program_enables();
      search_stream(200, 0);
      program_begin_values(1'b0);
      search_stream(200, 50);
      rule_rewrite(bank);
      search_stream(100, 50);
    endtask

    function automatic bit key_matches(int bank, int rule, logic [127:0] beat);
      bit source_known;
      bit destination_known;
      return rules.matches_key(bank, rule, model.search_key(beat, source_known, destination_known));
    endfunction

    // rule searched before and after its enable, then rewritten with the enable clear
    task automatic rule_rewrite(int bank);
      int rule;
      int lane;
      logic [127:0] old_key;
      logic [127:0] new_key;
      logic [255:0] word;
      rule = $urandom_range(RULES - 1, 0);
      lane = rule / 64;
      old_key = targeted_search(bank, rule);
      if (!key_matches(bank, rule, old_key))
        fail("bench: targeted key misses its rule");

      for (int index = 0; index < 4; index++)
        send(write_beat(TABLE_ENABLE, bank, 0, index, 0, 64'(0)));
      send(old_key);
      send(write_beat(TABLE_ENABLE, bank, 0, lane, 0, 64'(1) << (rule % 64)));
      send(old_key);
      send(write_beat(TABLE_ENABLE, bank, 0, lane, 0, 64'(0)));
      send(old_key);

      for (int attempt = 0; attempt < 16; attempt++) begin
        rules.value[bank][rule] = 90'({$urandom, $urandom, $urandom});
        rules.care[bank][rule] = '0;
        for (int count = 0; count < 6; count++)
          rules.care[bank][rule][$urandom_range(89, 0)] = 1'b1;
        if (!key_matches(bank, rule, old_key))
          break;
      end
      for (int stage = 0; stage < STAGES; stage++)
        for (int row = 0; row < ROWS; row++) begin
          word = rules.row_word(bank, stage, row);
          if (word !== model.row[bank][stage][row])
            load_row(bank, stage, row, word);
        end
      new_key = targeted_search(bank, rule);
      if (!key_matches(bank, rule, new_key))
        fail("bench: targeted key misses its rewritten rule");
      send(new_key);
      send(old_key);
      send(write_beat(TABLE_ENABLE, bank, 0, lane, 0, 64'(1) << (rule % 64)));
      send(new_key);
      send(old_key);
      program_enables();
    endtask

    // writes between searches of one key, two cycles apart
    task automatic load_staging(int bank, logic [255:0] word, logic [127:0] key);
      for (int lane = 0; lane < 4; lane++)
        if (model.staging[bank][64 * lane +: 64] !== word[64 * lane +: 64]) begin
          send(key);
          send(write_beat(TABLE_STAGING, bank, 0, lane, 0, word[64 * lane +: 64]));
        end
    endtask

    task automatic interleave_row();
      int bank;
      int rule;
      int stage;
      int row;
      int lane;
      logic [127:0] key;
      logic [89:0] search;
      logic [255:0] old_word;
      logic [255:0] new_word;
      bit source_known;
      bit destination_known;
      random_enabled_rule(bank, rule);
      key = targeted_search(bank, rule);
      search = model.search_key(key, source_known, destination_known);
      stage = $urandom_range(STAGES - 1, 0);
      row = int'(search[6 * stage +: 6]);
      lane = rule / 64;
      old_word = model.row[bank][stage][row];
      new_word = old_word;
      new_word[rule] = ~new_word[rule];
      for (int position = 0; position < 64; position++)
        if ($urandom_range(15, 0) == 0)
          new_word[64 * lane + position] = ~new_word[64 * lane + position];

      load_staging(bank, new_word, key);
      send(key);
      send(write_beat(TABLE_ROW, bank, stage, 0, row, '0));
      send(key);
      send(read_beat(TABLE_ROW, bank, stage, lane, row));
      send(key);
      load_staging(bank, old_word, key);
      send(key);
      send(write_beat(TABLE_ROW, bank, stage, 0, row, '0));
      send(key);
      send(read_beat(TABLE_ROW, bank, stage, lane, row));
      send(key);
    endtask

    task automatic interleave_enable();
      int bank;
      int rule;
      int lane;
      logic [127:0] key;
      logic [63:0] old_lane;
      logic [63:0] new_lane;
      random_enabled_rule(bank, rule);
      key = targeted_search(bank, rule);
      lane = rule / 64;
      old_lane = model.enable[bank][64 * lane +: 64];
      new_lane = old_lane;
      new_lane[rule % 64] = ~new_lane[rule % 64];
      for (int position = 0; position < 64; position++)
        if ($urandom_range(7, 0) == 0)
          new_lane[position] = ~new_lane[position];
      send(key);
      send(write_beat(TABLE_ENABLE, bank, 0, lane, 0, new_lane));
      send(key);
      send(read_beat(TABLE_ENABLE, bank, 0, lane, 0));
      send(key);
      send(write_beat(TABLE_ENABLE, bank, 0, lane, 0, old_lane));
      send(key);
    endtask

    task automatic interleave_action();
      logic [127:0] key;
      bit hit;
      logic [9:0] rule;
      logic [63:0] data;
      bit known;
      int bank;
      int index;
      key = mixed_search(80);
      model.search(key, hit, rule, data, known);
      bank = hit ? int'(rule[9:8]) : $urandom_range(BANKS - 1, 0);
      index = hit ? int'(rule[7:0]) : $urandom_range(RULES - 1, 0);
      send(key);
      send(write_beat(TABLE_ACTION, bank, 0, 0, index, random64()));
      send(key);
      send(read_beat(TABLE_ACTION, bank, 0, 0, index));
      send(key);
      send(write_beat(TABLE_ACTION, bank, 0, 0, index, random64()));
      send(key);
    endtask

    // a begin value moved across the key's port, seen through a probe rule
    task automatic interleave_begin();
      int port_select;
      int step;
      int entry;
      int probe;
      logic [127:0] key;
      logic [15:0] port_number;
      logic [15:0] old_value;
      logic [15:0] new_value;
      logic [63:0] old_lane;
      port_select = $urandom_range(1, 0);
      key = mixed_search(50);
      port_number = port_of(key, port_select);
      if (port_number == 16'hffff) begin
        port_number = 16'hfffe;
        key = with_port(key, port_select, port_number);
      end
      step = $urandom_range(2, 0) == 0 ? 7 : $urandom_range(7, 0);
      entry = path_entry(port_select, port_number, step);
      old_value = model.begin_value[port_select][entry];
      new_value = port_number >= old_value ? port_number + 16'd1 : port_number;
      probe = probe_for(port_select, code_with(port_select, port_number, entry, old_value),
                        code_with(port_select, port_number, entry, new_value));
      old_lane = model.enable[0][63:0];
      if (probe >= 0) begin
        send(key);
        send(write_beat(TABLE_ENABLE, 0, 0, 0, 0, 64'(1) << probe));
      end
      send(key);
      send(write_beat(TABLE_SOURCE_BEGIN + port_select, 0, 0, 0, entry, 64'(new_value)));
      send(key);
      send(read_beat(TABLE_SOURCE_BEGIN + port_select, 0, 0, 0, entry));
      send(key);
      send(write_beat(TABLE_SOURCE_BEGIN + port_select, 0, 0, 0, entry, 64'(old_value)));
      send(key);
      send(write_beat(TABLE_ENABLE, 0, 0, 0, 0, old_lane));
    endtask

    task automatic run_interleave();
      rules.generate_rules(55, 20);
      add_probes();
      program_all(1'b0);
      program_enables();
      for (int scenario = 0; scenario < 120; scenario++)
        case ($urandom_range(3, 0))
          0: interleave_row();
          1: interleave_enable();
          2: interleave_action();
          default: interleave_begin();
        endcase
      for (int index = 0; index < 400; index++)
        send(traffic_beat(40, 1'b0));
    endtask

    // reset

    function automatic logic [127:0] begin_write_beat();
      int port_select;
      int index;
      int low;
      int high;
      port_select = $urandom_range(1, 0);
      index = $urandom_range(255, 1);
      low = index == 1 ? 1 : int'(model.begin_value[port_select][index - 1]) + 1;
      high = index == 255 ? 65535 : int'(model.begin_value[port_select][index + 1]) - 1;
      return write_beat(TABLE_SOURCE_BEGIN + port_select, 0, 0, 0, index,
                        64'(high >= low ? $urandom_range(high, low) : model.begin_value[port_select][index]));
    endfunction

    // write, search or read at a given distance before reset
    task automatic reset_trial(int focus, int distance, int stage, int entry, int queued_writes, int port_choice);
      int bank;
      int lane;
      int index;
      int row;
      int port_select;
      int probe;
      int start;
      int focus_edge;
      int reset_edge;
      int release_edge;
      bit valid;
      logic [15:0] port_number;
      logic [15:0] old_value;
      logic [15:0] new_value;
      logic [127:0] data;
      bank = $urandom_range(BANKS - 1, 0);
      lane = $urandom_range(3, 0);
      index = $urandom_range(RULES - 1, 0);
      row = $urandom_range(ROWS - 1, 0);
      port_select = port_choice < 0 ? $urandom_range(1, 0) : port_choice;
      if (entry < 0)
        entry = $urandom_range(255, 1);
      port_number = model.begin_value[port_select][entry];
      old_value = port_number;
      new_value = port_number == 16'hffff ? port_number : port_number + 16'd1;
      if (focus == FOCUS_ROW)
        for (int staging_lane = 0; staging_lane < 4; staging_lane++)
          send(write_beat(TABLE_STAGING, bank, 0, staging_lane, 0, random64()));

      start = edge_count + 2;
      focus_edge = start + 12 + 2 * queued_writes;
      reset_edge = focus_edge + distance;
      release_edge = reset_edge + 8 + $urandom_range(3, 0);
      $display("reset trial: focus %0d sampled at edge %0d, reset first sampled low at edge %0d, high again at %0d",
               focus, focus_edge, reset_edge, release_edge);
      for (int edge_number = start; edge_number <= release_edge + 4; edge_number++) begin
        drive_rst_n = !(edge_number >= reset_edge && edge_number < release_edge);
        valid = 1'b0;
        data = random128();
        if (edge_number >= reset_edge + 3 && edge_number <= release_edge + 2) begin
          valid = $urandom_range(1, 0) == 1;
          data = $urandom_range(1, 0) == 1 ? traffic_beat(30, 1'b1) : random128();
        end else if (edge_number > release_edge + 2) begin
          valid = 1'b1;
          data = traffic_beat(50, 1'b0);
        end else if (edge_number == focus_edge) begin
          valid = 1'b1;
          case (focus)
            FOCUS_BEGIN:
              data = write_beat(TABLE_SOURCE_BEGIN + port_select, 0, 0, 0, entry, 64'(new_value));
            FOCUS_STAGING:
              data = write_beat(TABLE_STAGING, bank, 0, lane, 0, random64());
            FOCUS_ROW:
              data = write_beat(TABLE_ROW, bank, stage, 0, row, '0);
            FOCUS_ACTION:
              data = write_beat(TABLE_ACTION, bank, 0, 0, index, random64());
            FOCUS_ENABLE:
              data = write_beat(TABLE_ENABLE, bank, 0, lane, 0, random64());
            FOCUS_SEARCH:
              data = mixed_search(50);
            default:
              case ($urandom_range(5, 0))
                0: data = read_beat(TABLE_ROW, bank, $urandom_range(STAGES - 1, 0), lane, row);
                1: data = read_beat(TABLE_ENABLE, bank, 0, lane, 0);
                2: data = read_beat(TABLE_ACTION, bank, 0, 0, index);
                3: data = read_beat(TABLE_SOURCE_BEGIN, 0, 0, 0, entry);
                4: data = read_beat(TABLE_DESTINATION_BEGIN, 0, 0, 0, entry);
                default: data = read_beat(TABLE_DISCARD, 0, 0, 0, 0);
              endcase
          endcase
        end else if ((focus_edge - edge_number) % 2 == 0) begin
          valid = 1'b1;
          if (edge_number < focus_edge && (focus_edge - edge_number) / 2 <= queued_writes)
            data = begin_write_beat();
          else
            data = focus == FOCUS_BEGIN ? mixed_search(50) : traffic_beat(50, 1'b0);
        end
        tick(valid, data, edge_number);
      end
      idle(1);

      read_discard_count();
      case (focus)
        FOCUS_BEGIN: begin
          send(read_beat(TABLE_SOURCE_BEGIN + port_select, 0, 0, 0, entry));
          probe = probe_for(port_select, code_with(port_select, port_number, entry, old_value),
                            code_with(port_select, port_number, entry, new_value));
          enable_probe_only(probe);
          repeat (8)
            send(with_port(random_search(), port_select, port_number));
        end
        FOCUS_STAGING: begin
          send(write_beat(TABLE_ROW, bank, stage, 0, row, '0));
          for (int read_lane = 0; read_lane < 4; read_lane++)
            send(read_beat(TABLE_ROW, bank, stage, read_lane, row));
        end
        FOCUS_ROW:
          for (int read_lane = 0; read_lane < 4; read_lane++)
            send(read_beat(TABLE_ROW, bank, stage, read_lane, row));
        FOCUS_ACTION, FOCUS_READ:
          send(read_beat(TABLE_ACTION, bank, 0, 0, index));
        FOCUS_ENABLE:
          send(read_beat(TABLE_ENABLE, bank, 0, lane, 0));
        default: ;
      endcase
      send(read_beat(TABLE_ENABLE, $urandom_range(BANKS - 1, 0), 0, $urandom_range(3, 0), 0));
      program_enables();
      repeat (4)
        send(mixed_search(50));
    endtask

    task automatic read_back_sample(int rows_per_stage, int actions);
      for (int bank = 0; bank < BANKS; bank++)
        for (int stage = 0; stage < STAGES; stage++)
          for (int pick = 0; pick < rows_per_stage; pick++) begin
            int row;
            row = $urandom_range(ROWS - 1, 0);
            for (int lane = 0; lane < 4; lane++)
              send(read_beat(TABLE_ROW, bank, stage, lane, row));
          end
      repeat (actions)
        send(read_beat(TABLE_ACTION, $urandom_range(BANKS - 1, 0), 0, 0, $urandom_range(RULES - 1, 0)));
    endtask

    task automatic run_reset();
      logic [127:0] key;
      int stage;

      read_discard_count();
      read_all_enables();
      rules.generate_rules(55, 20);
      add_probes();
      program_all(1'b1);
      program_enables();
      search_stream(100, 50);

      // reset alone keeps the tables and the staging registers
      pulse_reset(8);
      read_discard_count();
      read_all_enables();
      read_back_sample(1, 32);
      for (int index = 120; index < 136; index++) begin
        send(read_beat(TABLE_SOURCE_BEGIN, 0, 0, 0, index));
        send(read_beat(TABLE_DESTINATION_BEGIN, 0, 0, 0, index));
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        stage = $urandom_range(STAGES - 1, 0);
        send(write_beat(TABLE_ROW, bank, stage, 0, 0, '0));
        for (int lane = 0; lane < 4; lane++)
          send(read_beat(TABLE_ROW, bank, stage, lane, 0));
      end

      // ports below begin[128] in the first cycle after reset, with the enables still clear
      pulse_reset(9);
      key = with_port(with_port(random_search(), 0, 16'd80), 1, 16'd80);
      send(key);
      for (int port_select = 0; port_select < 2; port_select++) begin
        enable_probe_only(8 * port_select + 7);
        repeat (8)
          send(with_port(random_search(), port_select, 16'd80));
      end
      program_enables();

      // accesses cut by reset at the contract's edges
      for (int port_select = 0; port_select < 2; port_select++) begin
        for (int distance = -2; distance <= 3; distance++)
          reset_trial(FOCUS_BEGIN, distance, 0, -1, 0, port_select);
        reset_trial(FOCUS_BEGIN, -1, 0, 128, 0, port_select);
        reset_trial(FOCUS_BEGIN, -2, 0, 128, 0, port_select);
        reset_trial(FOCUS_BEGIN, 2, 0, -1, 3, port_select);
        reset_trial(FOCUS_BEGIN, -1, 0, -1, 4, port_select);
      end
      reset_trial(FOCUS_STAGING, 9, 0, -1, 0, -1);
      reset_trial(FOCUS_STAGING, 8, 0, -1, 0, -1);
      for (int pick = 0; pick < 4; pick++) begin
        stage = pick == 0 ? 0 : pick == 1 ? STAGES - 1 : $urandom_range(STAGES - 1, 0);
        reset_trial(FOCUS_ROW, 10 + stage, stage, -1, 0, -1);
        reset_trial(FOCUS_ROW, 9 + stage, stage, -1, 0, -1);
      end
      reset_trial(FOCUS_ACTION, 29, 0, -1, 0, -1);
      reset_trial(FOCUS_ACTION, 28, 0, -1, 0, -1);
      reset_trial(FOCUS_ENABLE, 9, 0, -1, 0, -1);
      reset_trial(FOCUS_ENABLE, 8, 0, -1, 0, -1);
      reset_trial(FOCUS_SEARCH, 31, 0, -1, 0, -1);
      reset_trial(FOCUS_SEARCH, 30, 0, -1, 0, -1);
      for (int distance = -2; distance <= 31; distance += $urandom_range(5, 1))
        reset_trial(FOCUS_READ, distance, 0, -1, 0, -1);
      reset_trial(FOCUS_READ, 31, 0, -1, 0, -1);
      reset_trial(FOCUS_READ, 30, 0, -1, 0, -1);
      search_stream(100, 50);
    endtask

    // discards
    task automatic reset_with_beats(int length);
      drive_rst_n = 1'b0;
      tick(1'b1, traffic_beat(40, 1'b1));
      for (int cycle = 1; cycle <= length + 2; cycle++) begin
        if (cycle == length)
          drive_rst_n = 1'b1;
        tick($urandom_range(3, 0) != 0, $urandom_range(1, 0) == 1 ? traffic_beat(40, 1'b1) : random128());
      end
    endtask

    task automatic run_discard();
      int bank;
      int index;
      int lane;
      int stage;
      int row;
      logic [127:0] beat;
      rules.generate_rules(55, 20);
      program_all(1'b0);
      program_enables();
      read_discard_count();

      // beats one edge after an accepted beat
      send(mixed_search(50), 1);
      send(mixed_search(50), 1);
      send(mixed_search(50));
      bank = $urandom_range(BANKS - 1, 0);
      index = $urandom_range(RULES - 1, 0);
      send(write_beat(TABLE_ACTION, bank, 0, 0, index, random64()), 1);
      send(write_beat(TABLE_ACTION, bank, 0, 0, index, random64()));
      send(read_beat(TABLE_ACTION, bank, 0, 0, index));
      lane = $urandom_range(3, 0);
      stage = $urandom_range(STAGES - 1, 0);
      row = $urandom_range(ROWS - 1, 0);
      send(write_beat(TABLE_STAGING, bank, 0, lane, 0, random64()), 1);
      send(write_beat(TABLE_STAGING, bank, 0, lane, 0, random64()));
      send(write_beat(TABLE_ROW, bank, stage, 0, row, '0), 1);
      send(read_beat(TABLE_ROW, bank, stage, lane, row));
      send(read_beat(TABLE_ROW, bank, stage, lane, row), 1);
      send(mixed_search(50));
      send(write_beat(TABLE_SOURCE_BEGIN, 0, 0, 0, 200, random64()), 1);
      send(write_beat(TABLE_SOURCE_BEGIN, 0, 0, 0, 200, random64()));
      send(read_beat(TABLE_SOURCE_BEGIN, 0, 0, 0, 200));
      read_discard_count();

      // a count read sees the discards sampled before it and none after
      send(mixed_search(50), 1);
      send(invalid_beat(), 1);
      send(read_beat(TABLE_DISCARD, 0, 0, 0, 0), 1);
      send(mixed_search(50), 1);
      send(read_beat(TABLE_DISCARD, 0, 0, 0, 0), 1);
      send(invalid_beat());
      read_discard_count();

      // reserved kinds and tables, and beats judged against the last accepted one
      for (int pick = 0; pick < 20; pick++) begin
        send(mixed_search(50));
        send(invalid_beat(), 1);
        send(mixed_search(50), 1);
        send(mixed_search(50), 2);
        send(invalid_beat(), 1);
        send(invalid_beat(), 1);
        send(mixed_search(50), 2);
      end
      read_discard_count();

      // fields that a table does not use, stage 15 among them
      for (int table_number = TABLE_STAGING; table_number <= TABLE_DESTINATION_BEGIN; table_number++) begin
        index = table_number >= TABLE_SOURCE_BEGIN ? 0 : $urandom_range(RULES - 1, 0);
        beat = write_beat(table_number, $urandom_range(BANKS - 1, 0), 0, $urandom_range(3, 0), index, random64());
        beat[115:112] = 4'd15;
        send(beat);
        if (table_number != TABLE_STAGING) begin
          beat[127:126] = 2'(KIND_READ);
          send(beat);
        end
      end
      beat = read_beat(TABLE_DISCARD, 0, 0, 0, 0);
      beat[115:112] = 4'd15;
      send(beat);

      // random beats from one to three cycles apart
      for (int round = 0; round < 8; round++) begin
        repeat (40)
          send(traffic_beat(40, 1'b1), $urandom_range(3, 1));
        read_discard_count();
        repeat (17)
          send(traffic_beat(40, 1'b0));
      end

      // beats during reset are not counted
      reset_with_beats(8);
      read_discard_count();
      send(invalid_beat());
      send(mixed_search(50), 1);
      send(mixed_search(50));
      read_discard_count();
      read_all_enables();
      program_enables();
      search_stream(100, 50);
    endtask

    // scan shift

    task automatic run_shift();
      real shift_from;
      real shift_to;
      bit stitched;
      logic [127:0] shift_beats [$];
      int shift_beat;
      rules.generate_rules(55, 20);
      program_all(1'b0);
      program_enables();
      search_stream(100, 50);

      // SRAM writes presented in the second half of the shift, none of which may reach its table
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int lane = 0; lane < 4; lane++)
          send(write_beat(TABLE_STAGING, bank, 0, lane, 0, random64()));
        shift_beats.push_back(write_beat(TABLE_ROW, bank, $urandom_range(STAGES - 1, 0), 0,
                                         $urandom_range(ROWS - 1, 0), '0));
        shift_beats.push_back(write_beat(TABLE_ACTION, bank, 0, 0, $urandom_range(RULES - 1, 0), random64()));
      end
      idle(LATENCY + 3);

      // scan_en stays low while test_mode changes, so each domain's first edge captures
      stop_clock();
      drive_test_mode = 1'b1;
      drive_scan_en = 1'b0;
      drive_scan_in = '0;
      test_edge_count = 0;
      start_clock(test_clock_ns);
      tick(1'b0, '0);
      drive_scan_en = 1'b1;
      shift_from = $realtime;
      shift_beat = 0;
      for (int cycle = 0; cycle < 5 * SHIFT_CYCLES; cycle++) begin
        if (cycle % 5 == 0)
          drive_scan_in = drive_scan_in ^ TOGGLE_BITS;
        // each beat is held for one shift cycle, and from the first one on the result outputs are
        // not judged, as the contract defines no results in test mode
        if (cycle >= 5 * SHIFT_CYCLES / 2 && cycle % 15 < 5 && shift_beat < shift_beats.size()) begin
          judge_test_outputs = 1'b0;
          tick(1'b1, shift_beats[shift_beat]);
          if (cycle % 15 == 4)
            shift_beat++;
        end else begin
          tick(1'b0, '0);
        end
      end
      shift_to = $realtime;
      drive_scan_en = 1'b0;
      repeat (15)
        tick(1'b0, '0);
      while ((test_edge_count - 1) % 5 != 4)
        tick(1'b0, '0);
      stop_clock();
      stitched = scan_out_ones != '0;
      $display("FIGURE shift_from_ns %0.1f", shift_from);
      $display("FIGURE shift_to_ns %0.1f", shift_to);
      if (!stitched) begin
        if (shift_result_edges != 0)
          fail($sformatf("result outputs active on %0d test edges, first at test edge %0d",
                         shift_result_edges, first_shift_result_edge));
      end else begin
        $display("scan_out is not low, so the chains are stitched: result outputs in test mode are not judged, and the tables are written again");
        judging = 1'b0;
      end

      // reset after shift, which leaves the flops' contents undefined
      drive_test_mode = 1'b0;
      drive_scan_en = 1'b0;
      drive_scan_in = '0;
      drive_rst_n = 1'b0;
      start_clock(period_ns);
      repeat (9)
        tick(1'b0, '0);
      release_reset();
      model.forget_registers();
      if (stitched) begin
        model.forget_all();
        program_all(1'b0);
      end else begin
        foreach (shift_beats[i]) begin
          if (int'(shift_beats[i][123:120]) == TABLE_ROW) begin
            for (int lane = 0; lane < 4; lane++)
              send(read_beat(TABLE_ROW, int'(shift_beats[i][117:116]), int'(shift_beats[i][115:112]), lane,
                             int'(shift_beats[i][101:96])));
          end else begin
            send(read_beat(TABLE_ACTION, int'(shift_beats[i][117:116]), 0, 0, int'(shift_beats[i][103:96])));
          end
        end
        read_back_sample(4, 64);
        for (int port_select = 0; port_select < 2; port_select++)
          for (int index = 0; index < ENTRIES; index++)
            send(read_beat(TABLE_SOURCE_BEGIN + port_select, 0, 0, 0, index));
      end
      for (int port_select = 0; port_select < 2; port_select++)
        send(write_beat(TABLE_SOURCE_BEGIN + port_select, 0, 0, 0, 128, 64'(model.begin_value[port_select][128])));
      program_enables();
      search_stream(300, 50);
    endtask

    function new();
      errors = 0;
      first_error = "";
      max_latency = 0;
      result_count = 0;
      edge_count = 0;
      test_edge_count = 0;
      sync_first = 1'b1;
      sync_second = 1'b1;
      sync_third = 1'b1;
      in_reset = 1'b0;
      judging = 1'b0;
      idle_noise = 1'b1;
      last_beat_edge = 0;
      held_data = '0;
      drive_rst_n = 1'b0;
      drive_test_mode = 1'b0;
      drive_scan_en = 1'b0;
      drive_scan_in = '0;
      stream_first_edge = -1;
      stream_last_edge = -2;
      stream_results = 0;
      stream_hits = 0;
      foreach (stream_bank_hits[bank])
        stream_bank_hits[bank] = 0;
      shift_result_edges = 0;
      judge_test_outputs = 1'b1;
      first_shift_result_edge = 0;
      scan_out_ones = '0;
      scan_out_zeros = '0;
    endfunction

    task automatic run();
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      if (!$value$plusargs("period_ns=%f", period_ns))
        period_ns = 0.941;
      if (!$value$plusargs("test_clk_ns=%f", test_clock_ns))
        test_clock_ns = 1.0;
      if (!$value$plusargs("keys=%d", stream_keys))
        stream_keys = 2000;
      void'($urandom(seed));
      $display("run %s, seed %0d, clk %0.3f ns", test_name, seed, period_ns);

      model = new();
      rules = new();
      foreach (full_enable[bank])
        full_enable[bank] = '1;

      power_up();
      case (test_name)
        "workload": run_workload();
        "tables": run_tables();
        "interleave": run_interleave();
        "reset": run_reset();
        "discard": run_discard();
        "shift": run_shift();
        default: fail({"unknown test ", test_name});
      endcase
      drain();
      report_and_finish();
    endtask

  endclass

  acl_slice_bench bench;
  drive_t drive;
  bit clock_running;

  // clock, with the static inputs applied before it starts
  initial begin
    port.clk = 1'b0;
    clock_running = 1'b0;
    forever begin
      wait (port.clock_on);
      if (!clock_running) begin
        port.test_mode = bench.drive_test_mode;
        port.scan_en = bench.drive_scan_en;
        port.scan_in = bench.drive_scan_in;
        port.rst_n = bench.drive_rst_n;
        port.key_valid = 1'b0;
        #(1.0);
        clock_running = 1'b1;
      end
      port.clk = 1'b1;
      #(port.high_ns);
      port.clk = 1'b0;
      #(port.low_ns);
      clock_running = port.clock_on;
    end
  end

  // inputs change only here, at falling edges
  always @(negedge port.clk)
    if (bench != null) begin
      if (bench.pending.size() != 0) begin
        drive = bench.pending.pop_front();
        port.key_valid = drive.valid;
        port.key_data = drive.data;
        port.rst_n = drive.rst_n;
        port.scan_en = drive.scan_en;
        port.scan_in = drive.scan_in;
        if (drive.valid)
          bench.last_beat_edge = bench.edge_count + 1;
        if (drive.edge_number >= 0 && drive.edge_number != bench.edge_count + 1)
          bench.fail($sformatf("bench: beat for edge %0d applied before edge %0d", drive.edge_number,
                               bench.edge_count + 1));
      end else begin
        port.key_valid = 1'b0;
      end
    end

  always @(posedge port.clk)
    if (bench != null) begin
      if (port.test_mode)
        bench.test_edge_count++;
      else
        bench.functional_edge();
    end

  always @(negedge port.clk)
    if (bench != null) begin
      if (port.test_mode)
        bench.check_test_edge();
      else
        bench.check_functional_edge();
    end

  initial begin
    #(WATCHDOG_NS);
    bench.fail($sformatf("watchdog: run still going at %0.0f ns", WATCHDOG_NS));
    bench.report_and_finish();
  end

  initial begin
    port.clock_on = 1'b0;
    port.rst_n = 1'b0;
    port.key_valid = 1'b0;
    port.key_data = '0;
    port.test_mode = 1'b0;
    port.scan_en = 1'b0;
    port.scan_in = '0;
    bench = new();
    bench.port = port;
    bench.run();
  end

endmodule
