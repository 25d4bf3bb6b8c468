module ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         key_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] key_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         beat_valid,
  output logic [1:0]   beat_kind,
  output logic [7:0]   beat_index,
  output logic [15:0]  beat_write_data,
  output logic         source_table_hit,
  output logic         destination_table_hit,
  output logic [15:0]  source_port,
  output logic [15:0]  destination_port,
  output logic [3:0]   slot_mask,
  output logic [1:0]   slot_kind,
  output logic [1:0]   slot_begin_read,
  output logic [1:0]   slot_tag,
  output logic [7:0]   slot_config,
  output logic [71:0]  slot_payload
);

  localparam logic [1:0] KIND_SEARCH = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_READ = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;
  localparam logic [1:0] SLOT_PASS = 2'd3;
  localparam logic [3:0] TABLE_ROW = 4'd0;
  localparam logic [3:0] TABLE_STAGING = 4'd1;
  localparam logic [3:0] TABLE_ENABLE = 4'd2;
  localparam logic [3:0] TABLE_ACTION = 4'd3;
  localparam logic [3:0] TABLE_SOURCE_BEGIN = 4'd4;
  localparam logic [3:0] TABLE_DESTINATION_BEGIN = 4'd5;
  localparam logic [3:0] TABLE_DISCARD = 4'd6;

  logic [1:0]   key_kind;
  logic [3:0]   key_table;
  logic         key_config;
  logic         illegal;
  logic         accept;
  logic         discard;
  logic         valid_q;
  logic         discarded_q;
  logic [15:0]  count_q;
  logic         beat_clock;
  logic [1:0]   kind_q;
  logic [3:0]   table_q;
  logic [1:0]   bank_q;
  logic [3:0]   stage_q;
  logic [1:0]   lane_q;
  logic [105:0] word_q;
  logic         search;
  logic         read;
  logic         crosses_bank_zero;
  logic [3:0]   bank_select;
  logic [1:0]   operation;

  // discard decision
  assign key_kind = key_data[127:126];
  assign key_table = key_data[123:120];
  assign key_config = key_kind == KIND_WRITE || key_kind == KIND_READ;

  always_comb begin
    illegal = key_kind == KIND_RESERVED;
    if (key_config) begin
      illegal = illegal || key_table > TABLE_DISCARD;
      illegal = illegal || (key_kind == KIND_READ && key_table == TABLE_STAGING);
      illegal = illegal || (key_kind == KIND_WRITE && key_table == TABLE_DISCARD);
      illegal = illegal || (key_table == TABLE_ROW && key_data[115:112] == 4'd15);
    end
  end

  assign accept = key_valid && !valid_q && !illegal;
  assign discard = key_valid && !accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
      discarded_q <= 1'b0;
    end else begin
      valid_q <= accept;
      discarded_q <= discard;
    end
  end

  // discard counter, one edge behind the decision
  always_ff @(posedge clk) begin
    if (reset)
      count_q <= '0;
    else if (discarded_q && count_q != 16'hffff)
      count_q <= count_q + 16'd1;
  end

  // ingress register
  clock_gate u_beat_gate (
    .clk(clk),
    .enable(key_valid),
    .test_enable(scan_enable),
    .gated_clk(beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    kind_q <= key_kind;
    table_q <= key_table;
    bank_q <= key_data[117:116];
    stage_q <= key_data[115:112];
    lane_q <= key_data[109:108];
    word_q <= key_data[105:0];
  end

  // encoder beat
  assign search = kind_q == KIND_SEARCH;
  assign beat_valid = valid_q;
  assign beat_kind = kind_q;
  assign beat_index = word_q[103:96];
  assign beat_write_data = word_q[15:0];
  assign source_table_hit = !search && table_q == TABLE_SOURCE_BEGIN;
  assign destination_table_hit = !search && table_q == TABLE_DESTINATION_BEGIN;
  assign source_port = word_q[87:72];
  assign destination_port = word_q[103:88];

  // slot decode
  assign read = kind_q == KIND_READ;
  assign crosses_bank_zero = table_q > TABLE_ACTION;

  always_comb begin
    bank_select = '0;
    bank_select[bank_q] = 1'b1;
  end

  always_comb begin
    case (table_q)
      TABLE_ROW: operation = 2'd0;
      TABLE_STAGING: operation = 2'd1;
      TABLE_ENABLE: operation = 2'd2;
      TABLE_ACTION: operation = read ? 2'd3 : 2'd2;
      default: operation = 2'd1;
    endcase
  end

  // reads of the begin values and the discard count cross bank 0, begin-value writes cross no bank
  always_comb begin
    if (search)
      slot_mask = 4'b1111;
    else if (crosses_bank_zero)
      slot_mask = {3'b000, read};
    else
      slot_mask = bank_select;
  end

  assign slot_kind = (search || table_q < TABLE_ACTION) ? kind_q : SLOT_PASS;
  assign slot_begin_read[0] = read && table_q == TABLE_SOURCE_BEGIN;
  assign slot_begin_read[1] = read && table_q == TABLE_DESTINATION_BEGIN;
  assign slot_tag = search ? word_q[105:104] : 2'd0;
  assign slot_config = {operation, stage_q, lane_q};
  assign slot_payload[71:64] = search ? word_q[71:64] : word_q[103:96];
  assign slot_payload[63:16] = (search || !crosses_bank_zero) ? word_q[63:16] : '0;

  // the count is taken here, as it stood when the read was sampled
  always_comb begin
    if (search || !crosses_bank_zero)
      slot_payload[15:0] = word_q[15:0];
    else if (table_q == TABLE_DISCARD)
      slot_payload[15:0] = count_q;
    else
      slot_payload[15:0] = '0;
  end

endmodule
