`timescale 1ns/1ps

package acl_slice_model_pkg;

  localparam int BANKS = 4;
  localparam int STAGES = 15;
  localparam int ROWS = 64;
  localparam int RULES = 256;
  localparam int ENTRIES = 256;
  localparam int LATENCY = 33;
  localparam int COUNT_MAX = 65535;

  localparam int KIND_SEARCH = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_READ = 2;
  localparam int KIND_RESERVED = 3;

  localparam int TABLE_ROW = 0;
  localparam int TABLE_STAGING = 1;
  localparam int TABLE_ENABLE = 2;
  localparam int TABLE_ACTION = 3;
  localparam int TABLE_SOURCE_BEGIN = 4;
  localparam int TABLE_DESTINATION_BEGIN = 5;
  localparam int TABLE_DISCARD = 6;

  // write delays from the beat's edge
  localparam int DELAY_BEGIN = 2;
  localparam int DELAY_REGISTER = 13;
  localparam int DELAY_ROW = 14;
  localparam int DELAY_ACTION = 32;

  typedef struct {
    int beat_edge;
    int drive_edge;
    bit read;
    bit hit;
    logic [9:0] rule;
    logic [63:0] data;
    logic [127:0] beat;
  } result_t;

  typedef struct {
    int table_number;
    int bank;
    int stage;
    int index;
    int lane;
    logic [255:0] old_data;
    logic [3:0] old_known;
    int commit_edge;
    bit top;
  } undo_t;

  function automatic logic [7:0] gray(logic [7:0] index);
    return index ^ (index >> 1);
  endfunction

  function automatic logic [7:0] gray_to_index(logic [7:0] code);
    logic [7:0] index;
    index[7] = code[7];
    for (int i = 6; i >= 0; i--)
      index[i] = index[i + 1] ^ code[i];
    return index;
  endfunction

  function automatic logic [127:0] search_beat(logic [31:0] source, logic [31:0] destination,
                                               logic [7:0] protocol, logic [15:0] source_port,
                                               logic [15:0] destination_port, logic [1:0] tag,
                                               logic [19:0] filler);
    logic [127:0] beat;
    beat = '0;
    beat[31:0] = source;
    beat[63:32] = destination;
    beat[71:64] = protocol;
    beat[87:72] = source_port;
    beat[103:88] = destination_port;
    beat[105:104] = tag;
    beat[125:106] = filler;
    return beat;
  endfunction

  // bits that a configuration beat uses, for its kind and table
  function automatic logic [127:0] used_bits(int kind, int table_number);
    logic [127:0] mask;
    mask = '0;
    mask[127:126] = '1;
    mask[123:120] = '1;
    case (table_number)
      TABLE_ROW: begin
        mask[117:116] = '1;
        mask[115:112] = '1;
        mask[101:96] = '1;
        if (kind == KIND_READ)
          mask[109:108] = '1;
      end
      TABLE_STAGING, TABLE_ENABLE: begin
        mask[117:116] = '1;
        mask[109:108] = '1;
        if (kind == KIND_WRITE)
          mask[63:0] = '1;
      end
      TABLE_ACTION: begin
        mask[117:116] = '1;
        mask[103:96] = '1;
        if (kind == KIND_WRITE)
          mask[63:0] = '1;
      end
      TABLE_SOURCE_BEGIN, TABLE_DESTINATION_BEGIN: begin
        mask[103:96] = '1;
        if (kind == KIND_WRITE)
          mask[15:0] = '1;
      end
      TABLE_DISCARD: ;
      default: begin
        mask[117:116] = '1;
        mask[115:112] = '1;
        mask[109:108] = '1;
        mask[103:96] = '1;
        mask[63:0] = '1;
      end
    endcase
    return mask;
  endfunction

  // unused bits are taken from noise
  function automatic logic [127:0] config_beat(int kind, int table_number, int bank, int stage,
                                               int lane, int index, logic [63:0] data,
                                               logic [127:0] noise);
    logic [127:0] beat;
    logic [127:0] mask;
    beat = '0;
    beat[127:126] = 2'(kind);
    beat[123:120] = 4'(table_number);
    beat[117:116] = 2'(bank);
    beat[115:112] = 4'(stage);
    beat[109:108] = 2'(lane);
    beat[103:96] = 8'(index);
    beat[63:0] = data;
    mask = used_bits(kind, table_number);
    return (beat & mask) | (noise & ~mask);
  endfunction

  class acl_rule_set;
    logic [89:0] value [BANKS][RULES];
    logic [89:0] care [BANKS][RULES];

    // each lane varies finely in every fourth stage and coarsely elsewhere
    function void generate_rules(int fine_percent, int coarse_percent);
      for (int bank = 0; bank < BANKS; bank++)
        for (int rule = 0; rule < RULES; rule++) begin
          care[bank][rule] = '0;
          value[bank][rule] = 90'({$urandom, $urandom, $urandom});
          for (int stage = 0; stage < STAGES; stage++) begin
            if (stage % 4 == rule / 64) begin
              for (int position = 0; position < 6; position++)
                if ($urandom_range(99, 0) < fine_percent)
                  care[bank][rule][6 * stage + position] = 1'b1;
            end else begin
              if ($urandom_range(99, 0) < coarse_percent)
                care[bank][rule][6 * stage + 5] = 1'b1;
              if ($urandom_range(99, 0) < coarse_percent / 3)
                care[bank][rule][6 * stage + 4] = 1'b1;
            end
          end
        end
    endfunction

    // a rule that matches on one key bit alone
    function void set_probe(int bank, int rule, int position, bit bit_value);
      care[bank][rule] = '0;
      value[bank][rule] = '0;
      care[bank][rule][position] = 1'b1;
      value[bank][rule][position] = bit_value;
    endfunction

    function bit matches_key(int bank, int rule, logic [89:0] key);
      return ((key ^ value[bank][rule]) & care[bank][rule]) == '0;
    endfunction

    function logic [255:0] row_word(int bank, int stage, int row);
      logic [255:0] word;
      logic [5:0] chunk;
      logic [5:0] mask;
      chunk = 6'(row);
      for (int rule = 0; rule < RULES; rule++) begin
        mask = care[bank][rule][6 * stage +: 6];
        word[rule] = ((chunk ^ value[bank][rule][6 * stage +: 6]) & mask) == '0;
      end
      return word;
    endfunction
  endclass

  class acl_slice_model;
    logic [255:0] row [BANKS][STAGES][ROWS];
    logic [3:0] row_known [BANKS][STAGES][ROWS];
    logic [255:0] staging [BANKS];
    logic [3:0] staging_known [BANKS];
    logic [255:0] enable [BANKS];
    logic [63:0] action [BANKS][RULES];
    bit action_known [BANKS][RULES];
    logic [15:0] begin_value [2][ENTRIES];
    bit begin_known [2][ENTRIES];
    logic [15:0] root [2];
    bit root_known [2];
    int discard_count;
    int last_accepted;
    undo_t pending [$];
    string bench_error;

    function new();
      forget_all();
      for (int bank = 0; bank < BANKS; bank++)
        enable[bank] = '0;
      discard_count = 0;
      last_accepted = -100;
      bench_error = "";
    endfunction

    // power-up contents, and the tables after a scan shift through stitched chains
    function void forget_all();
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int stage = 0; stage < STAGES; stage++)
          for (int index = 0; index < ROWS; index++) begin
            row[bank][stage][index] = '0;
            row_known[bank][stage][index] = '0;
          end
        for (int index = 0; index < RULES; index++) begin
          action[bank][index] = '0;
          action_known[bank][index] = 1'b0;
        end
      end
      for (int port = 0; port < 2; port++)
        for (int index = 0; index < ENTRIES; index++) begin
          begin_value[port][index] = '0;
          begin_known[port][index] = 1'b0;
        end
      forget_registers();
    endfunction

    // registers that a scan shift overwrites and reset does not restore
    function void forget_registers();
      for (int bank = 0; bank < BANKS; bank++) begin
        staging[bank] = '0;
        staging_known[bank] = '0;
      end
      for (int port = 0; port < 2; port++) begin
        root[port] = '0;
        root_known[port] = 1'b0;
      end
    endfunction

    function void note_bench_error(string text);
      if (bench_error == "")
        bench_error = text;
    endfunction

    function void log_write(int table_number, int bank, int stage, int index, int lane,
                            logic [255:0] old_data, logic [3:0] old_known, int commit_edge, bit top);
      undo_t entry;
      entry.table_number = table_number;
      entry.bank = bank;
      entry.stage = stage;
      entry.index = index;
      entry.lane = lane;
      entry.old_data = old_data;
      entry.old_known = old_known;
      entry.commit_edge = commit_edge;
      entry.top = top;
      pending.push_back(entry);
    endfunction

    function void restore(undo_t entry);
      case (entry.table_number)
        TABLE_ROW: begin
          row[entry.bank][entry.stage][entry.index] = entry.old_data;
          row_known[entry.bank][entry.stage][entry.index] = entry.old_known;
        end
        TABLE_STAGING: begin
          staging[entry.bank][64 * entry.lane +: 64] = entry.old_data[63:0];
          staging_known[entry.bank][entry.lane] = entry.old_known[0];
        end
        TABLE_ENABLE:
          enable[entry.bank][64 * entry.lane +: 64] = entry.old_data[63:0];
        TABLE_ACTION: begin
          action[entry.bank][entry.index] = entry.old_data[63:0];
          action_known[entry.bank][entry.index] = entry.old_known[0];
        end
        default: begin
          begin_value[entry.bank][entry.index] = entry.old_data[15:0];
          begin_known[entry.bank][entry.index] = entry.old_known[0];
          if (entry.index == 128) begin
            root[entry.bank] = entry.old_data[31:16];
            root_known[entry.bank] = entry.old_known[1];
          end
        end
      endcase
    endfunction

    // writes whose table access has taken place
    function void retire(int edge_number);
      undo_t kept [$];
      foreach (pending[i])
        if (pending[i].commit_edge > edge_number)
          kept.push_back(pending[i]);
      pending = kept;
    endfunction

    // reset first sampled at edge a undoes the accesses after a + 3 (top) and a + 4 (banks)
    function void reset_slice(int a);
      for (int i = pending.size() - 1; i >= 0; i--)
        if (pending[i].top ? pending[i].commit_edge > a + 3 : pending[i].commit_edge > a + 4)
          restore(pending[i]);
      pending.delete();
      for (int bank = 0; bank < BANKS; bank++)
        enable[bank] = '0;
      discard_count = 0;
    endfunction

    function void count_discard(int edge_number);
      if (discard_count < COUNT_MAX)
        discard_count++;
    endfunction

    function void encode(int port_select, logic [15:0] port, output logic [7:0] code, output bit known);
      logic [7:0] index;
      int entry;
      logic [15:0] limit;
      index = '0;
      known = 1'b1;
      for (int step = 7; step >= 0; step--) begin
        entry = int'(index) | (1 << step);
        if (entry == 128) begin
          limit = root[port_select];
          known &= root_known[port_select];
        end else begin
          limit = begin_value[port_select][entry];
          known &= begin_known[port_select][entry];
        end
        if (port >= limit)
          index[step] = 1'b1;
      end
      code = gray(index);
    endfunction

    function logic [89:0] search_key(logic [127:0] beat, output bit source_known, output bit destination_known);
      logic [7:0] source_code;
      logic [7:0] destination_code;
      encode(0, beat[87:72], source_code, source_known);
      encode(1, beat[103:88], destination_code, destination_known);
      return {beat[105:104], destination_code, source_code, beat[71:0]};
    endfunction

    function void search(logic [127:0] beat, output bit hit, output logic [9:0] rule,
                         output logic [63:0] data, output bit known);
      logic [89:0] key;
      logic [255:0] match;
      logic [5:0] chunk;
      logic [3:0] lanes;
      bit source_known;
      bit destination_known;
      bit chunk_known;
      key = search_key(beat, source_known, destination_known);
      hit = 1'b0;
      rule = '0;
      data = '0;
      known = 1'b1;
      for (int bank = 0; bank < BANKS && !hit; bank++) begin
        match = enable[bank];
        for (int stage = 0; stage < STAGES && match != '0; stage++) begin
          chunk = key[6 * stage +: 6];
          chunk_known = 1'b1;
          if (stage == 12)
            chunk_known = source_known;
          else if (stage == 13)
            chunk_known = source_known && destination_known;
          else if (stage == 14)
            chunk_known = destination_known;
          for (int lane = 0; lane < 4; lane++)
            lanes[lane] = match[64 * lane +: 64] != '0;
          if (!chunk_known || (lanes & ~row_known[bank][stage][chunk]) != '0)
            known = 1'b0;
          match &= row[bank][stage][chunk];
        end
        if (match != '0) begin
          for (int index = RULES - 1; index >= 0; index--)
            if (match[index])
              rule = 10'(256 * bank + index);
          hit = 1'b1;
          data = action[bank][rule[7:0]];
          known &= action_known[bank][rule[7:0]];
        end
      end
    endfunction

    function bit discarded(int edge_number, logic [127:0] beat);
      int kind;
      int table_number;
      bit configuration;
      kind = int'(beat[127:126]);
      table_number = int'(beat[123:120]);
      configuration = kind == KIND_WRITE || kind == KIND_READ;
      return edge_number == last_accepted + 1
          || kind == KIND_RESERVED
          || (configuration && table_number >= 7)
          || (kind == KIND_READ && table_number == TABLE_STAGING)
          || (kind == KIND_WRITE && table_number == TABLE_DISCARD)
          || (configuration && table_number == TABLE_ROW && beat[115:112] == 4'd15);
    endfunction

    // beat sampled outside reset, returning 1 when it gives a result beat
    function bit take_beat(int edge_number, logic [127:0] beat, output result_t result);
      int kind;
      int table_number;
      int bank;
      int stage;
      int lane;
      int index;
      int port_select;
      logic [63:0] data;
      bit known;
      kind = int'(beat[127:126]);
      table_number = int'(beat[123:120]);
      bank = int'(beat[117:116]);
      stage = int'(beat[115:112]);
      lane = int'(beat[109:108]);
      index = int'(beat[103:96]);
      data = beat[63:0];
      result.beat_edge = edge_number;
      result.drive_edge = edge_number + LATENCY;
      result.read = 1'b0;
      result.hit = 1'b0;
      result.rule = '0;
      result.data = '0;
      result.beat = beat;

      if (discarded(edge_number, beat)) begin
        count_discard(edge_number);
        return 1'b0;
      end
      last_accepted = edge_number;

      if (kind == KIND_SEARCH) begin
        search(beat, result.hit, result.rule, result.data, known);
        if (!known)
          note_bench_error($sformatf("search at edge %0d depends on an unwritten entry", edge_number));
        return 1'b1;
      end

      if (kind == KIND_WRITE) begin
        case (table_number)
          TABLE_ROW: begin
            index = index % ROWS;
            log_write(TABLE_ROW, bank, stage, index, 0, row[bank][stage][index],
                      row_known[bank][stage][index], edge_number + DELAY_ROW + stage, 1'b0);
            row[bank][stage][index] = staging[bank];
            row_known[bank][stage][index] = staging_known[bank];
          end
          TABLE_STAGING: begin
            log_write(TABLE_STAGING, bank, 0, 0, lane, 256'(staging[bank][64 * lane +: 64]),
                      4'(staging_known[bank][lane]), edge_number + DELAY_REGISTER, 1'b0);
            staging[bank][64 * lane +: 64] = data;
            staging_known[bank][lane] = 1'b1;
          end
          TABLE_ENABLE: begin
            log_write(TABLE_ENABLE, bank, 0, 0, lane, 256'(enable[bank][64 * lane +: 64]), 4'b1,
                      edge_number + DELAY_REGISTER, 1'b0);
            enable[bank][64 * lane +: 64] = data;
          end
          TABLE_ACTION: begin
            log_write(TABLE_ACTION, bank, 0, index, 0, 256'(action[bank][index]),
                      4'(action_known[bank][index]), edge_number + DELAY_ACTION, 1'b1);
            action[bank][index] = data;
            action_known[bank][index] = 1'b1;
          end
          default: begin
            port_select = table_number - TABLE_SOURCE_BEGIN;
            log_write(table_number, port_select, 0, index, 0,
                      256'({root[port_select], begin_value[port_select][index]}),
                      {2'b0, root_known[port_select], begin_known[port_select][index]},
                      edge_number + DELAY_BEGIN, 1'b1);
            begin_value[port_select][index] = data[15:0];
            begin_known[port_select][index] = 1'b1;
            if (index == 128) begin
              root[port_select] = data[15:0];
              root_known[port_select] = 1'b1;
            end
          end
        endcase
        return 1'b0;
      end

      result.read = 1'b1;
      known = 1'b1;
      case (table_number)
        TABLE_ROW: begin
          result.data = row[bank][stage][index % ROWS][64 * lane +: 64];
          known = row_known[bank][stage][index % ROWS][lane];
        end
        TABLE_ENABLE:
          result.data = enable[bank][64 * lane +: 64];
        TABLE_ACTION: begin
          result.data = action[bank][index];
          known = action_known[bank][index];
        end
        TABLE_SOURCE_BEGIN, TABLE_DESTINATION_BEGIN: begin
          port_select = table_number - TABLE_SOURCE_BEGIN;
          result.data = 64'(begin_value[port_select][index]);
          known = begin_known[port_select][index];
        end
        default:
          result.data = 64'(discard_count);
      endcase
      if (!known)
        note_bench_error($sformatf("read at edge %0d of an unwritten entry", edge_number));
      return 1'b1;
    endfunction
  endclass

endpackage
