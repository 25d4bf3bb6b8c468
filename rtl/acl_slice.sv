module acl_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         key_valid,
  input  logic [127:0] key_data,
  output logic         result_valid,
  output logic         result_read,
  output logic         result_hit,
  output logic [9:0]   result_rule,
  output logic [63:0]  result_data,
  input  logic         test_mode,
  input  logic         scan_en,
  // the top's chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out,
  output logic         scan_phase
);

  logic [4:0]       ring_phase;
  logic             shift_top;
  logic             shift_bank0;
  logic             shift_bank1;
  logic             shift_bank2;
  logic             shift_bank3;
  logic             top_clock;
  logic [3:0]       bank_clock;
  logic             scan_enable_sampled;
  (* keep *) logic  scan_enable;
  logic             reset_n;
  logic             reset;
  logic             top_reset_n_q;
  logic             merge_reset_n_q;
  logic             merge_reset;
  logic [3:0]       bank_reset_n_q;
  logic             beat_valid;
  logic [1:0]       beat_kind;
  logic [7:0]       beat_index;
  logic [15:0]      beat_write_data;
  logic             source_table_hit;
  logic             destination_table_hit;
  logic [15:0]      source_port;
  logic [15:0]      destination_port;
  logic [7:0]       source_code;
  logic [7:0]       destination_code;
  logic [15:0]      source_read_data;
  logic [15:0]      destination_read_data;
  logic [3:0]       entry_mask;
  logic [1:0]       entry_kind;
  logic [1:0]       entry_begin_read;
  logic [1:0]       entry_tag;
  logic [7:0]       entry_config;
  logic [71:0]      entry_payload;
  logic             exit_valid;
  logic [3:0]       exit_mask;
  logic [1:0]       exit_kind;
  logic [1:0]       exit_begin_read;
  logic [1:0]       exit_tag;
  logic [7:0]       exit_config;
  logic [71:0]      exit_payload;
  logic [3:0]       slot_valid;
  logic [1:0]       slot_kind;
  logic [89:0]      slot_data;
  logic [3:0]       win_valid;
  logic [3:0][1:0]  win_kind;
  logic [3:0]       win_hit;
  logic [3:0][7:0]  win_index;
  logic [3:0][63:0] win_data;
  logic [3:0]       table_enable;
  logic [3:0]       table_write;
  logic [3:0][7:0]  table_index;
  logic [3:0][63:0] table_data;
  logic             merge_valid;
  logic             merge_read;
  logic             merge_hit;
  logic [9:0]       merge_rule;
  logic [63:0]      merge_read_data;
  logic [3:0]       merge_action_select;

  // test clocks
  shift_ring u_shift_ring (
    .clk(clk),
    .test_mode(test_mode),
    .phase(ring_phase)
  );

  clock_buffer u_clock_buffer_top (
    .clock_in(ring_phase[0]),
    .clock_out(shift_top)
  );

  clock_buffer u_clock_buffer_bank0 (
    .clock_in(ring_phase[1]),
    .clock_out(shift_bank0)
  );

  clock_buffer u_clock_buffer_bank1 (
    .clock_in(ring_phase[2]),
    .clock_out(shift_bank1)
  );

  clock_buffer u_clock_buffer_bank2 (
    .clock_in(ring_phase[3]),
    .clock_out(shift_bank2)
  );

  clock_buffer u_clock_buffer_bank3 (
    .clock_in(ring_phase[4]),
    .clock_out(shift_bank3)
  );

  assign scan_phase = shift_top;

  // domain clocks
  clock_mux u_clock_mux_top (
    .functional_clock(clk),
    .test_clock(shift_top),
    .test_mode(test_mode),
    .clock_out(top_clock)
  );

  clock_mux u_clock_mux_bank0 (
    .functional_clock(clk),
    .test_clock(shift_bank0),
    .test_mode(test_mode),
    .clock_out(bank_clock[0])
  );

  clock_mux u_clock_mux_bank1 (
    .functional_clock(clk),
    .test_clock(shift_bank1),
    .test_mode(test_mode),
    .clock_out(bank_clock[1])
  );

  clock_mux u_clock_mux_bank2 (
    .functional_clock(clk),
    .test_clock(shift_bank2),
    .test_mode(test_mode),
    .clock_out(bank_clock[2])
  );

  clock_mux u_clock_mux_bank3 (
    .functional_clock(clk),
    .test_clock(shift_bank3),
    .test_mode(test_mode),
    .clock_out(bank_clock[3])
  );

  // scan enable
  scan_enable_sample u_scan_enable_sample (
    .clk(top_clock),
    .scan_en(scan_en),
    .sampled(scan_enable_sampled)
  );

  assign scan_enable = scan_enable_sampled & test_mode;

  assign scan_out[35:32] = 4'b0000;

  // reset
  reset_sync u_reset_sync (
    .clk(top_clock),
    .rst_n(rst_n),
    .reset_n(reset_n)
  );

  // registered again near each group it resets, so that every reset net has a full cycle
  // keep stops synthesis from merging the copies, which the placer puts apart
  (* keep *) always_ff @(posedge top_clock)
    top_reset_n_q <= reset_n;

  (* keep *) always_ff @(posedge top_clock)
    merge_reset_n_q <= reset_n;

  for (genvar bank = 0; bank < 4; bank++) begin : bank_reset
    (* keep *) always_ff @(posedge top_clock)
      bank_reset_n_q[bank] <= reset_n;
  end

  assign reset = ~top_reset_n_q;
  assign merge_reset = ~merge_reset_n_q;

  // ingress and range encoders
  ingress u_ingress (
    .clk(top_clock),
    .reset(reset),
    .scan_enable(scan_enable),
    .key_valid(key_valid),
    .key_data(key_data),
    .beat_valid(beat_valid),
    .beat_kind(beat_kind),
    .beat_index(beat_index),
    .beat_write_data(beat_write_data),
    .source_table_hit(source_table_hit),
    .destination_table_hit(destination_table_hit),
    .source_port(source_port),
    .destination_port(destination_port),
    .slot_mask(entry_mask),
    .slot_kind(entry_kind),
    .slot_begin_read(entry_begin_read),
    .slot_tag(entry_tag),
    .slot_config(entry_config),
    .slot_payload(entry_payload)
  );

  range_encoder u_enc_sport (
    .clk(top_clock),
    .reset(reset),
    .scan_enable(scan_enable),
    .beat_valid(beat_valid),
    .beat_kind(beat_kind),
    .table_hit(source_table_hit),
    .index(beat_index),
    .write_data(beat_write_data),
    .port(source_port),
    .code(source_code),
    .read_data(source_read_data)
  );

  range_encoder u_enc_dport (
    .clk(top_clock),
    .reset(reset),
    .scan_enable(scan_enable),
    .beat_valid(beat_valid),
    .beat_kind(beat_kind),
    .table_hit(destination_table_hit),
    .index(beat_index),
    .write_data(beat_write_data),
    .port(destination_port),
    .code(destination_code),
    .read_data(destination_read_data)
  );

  slot_delay u_slot_delay (
    .clk(top_clock),
    .reset(reset),
    .scan_enable(scan_enable),
    .entry_valid(beat_valid),
    .entry_mask(entry_mask),
    .entry_kind(entry_kind),
    .entry_begin_read(entry_begin_read),
    .entry_tag(entry_tag),
    .entry_config(entry_config),
    .entry_payload(entry_payload),
    .exit_valid(exit_valid),
    .exit_mask(exit_mask),
    .exit_kind(exit_kind),
    .exit_begin_read(exit_begin_read),
    .exit_tag(exit_tag),
    .exit_config(exit_config),
    .exit_payload(exit_payload)
  );

  // broadcast to the banks
  broadcast u_broadcast (
    .clk(top_clock),
    .reset(reset),
    .scan_enable(scan_enable),
    .exit_valid(exit_valid),
    .exit_mask(exit_mask),
    .exit_kind(exit_kind),
    .exit_begin_read(exit_begin_read),
    .exit_tag(exit_tag),
    .exit_config(exit_config),
    .exit_payload(exit_payload),
    .source_code(source_code),
    .destination_code(destination_code),
    .source_read_data(source_read_data),
    .destination_read_data(destination_read_data),
    .slot_valid(slot_valid),
    .slot_kind(slot_kind),
    .slot_data(slot_data)
  );

  // rule banks
  acl_bank u_bank0 (
    .clk(bank_clock[0]),
    .rst_n(bank_reset_n_q[0]),
    .slot_valid(slot_valid[0]),
    .slot_kind(slot_kind),
    .slot_data(slot_data),
    .win_valid(win_valid[0]),
    .win_kind(win_kind[0]),
    .win_hit(win_hit[0]),
    .win_index(win_index[0]),
    .win_data(win_data[0]),
    .test_mode(test_mode),
    .scan_en(scan_enable_sampled),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0])
  );

  acl_bank u_bank1 (
    .clk(bank_clock[1]),
    .rst_n(bank_reset_n_q[1]),
    .slot_valid(slot_valid[1]),
    .slot_kind(slot_kind),
    .slot_data(slot_data),
    .win_valid(win_valid[1]),
    .win_kind(win_kind[1]),
    .win_hit(win_hit[1]),
    .win_index(win_index[1]),
    .win_data(win_data[1]),
    .test_mode(test_mode),
    .scan_en(scan_enable_sampled),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8])
  );

  acl_bank u_bank2 (
    .clk(bank_clock[2]),
    .rst_n(bank_reset_n_q[2]),
    .slot_valid(slot_valid[2]),
    .slot_kind(slot_kind),
    .slot_data(slot_data),
    .win_valid(win_valid[2]),
    .win_kind(win_kind[2]),
    .win_hit(win_hit[2]),
    .win_index(win_index[2]),
    .win_data(win_data[2]),
    .test_mode(test_mode),
    .scan_en(scan_enable_sampled),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16])
  );

  acl_bank u_bank3 (
    .clk(bank_clock[3]),
    .rst_n(bank_reset_n_q[3]),
    .slot_valid(slot_valid[3]),
    .slot_kind(slot_kind),
    .slot_data(slot_data),
    .win_valid(win_valid[3]),
    .win_kind(win_kind[3]),
    .win_hit(win_hit[3]),
    .win_index(win_index[3]),
    .win_data(win_data[3]),
    .test_mode(test_mode),
    .scan_en(scan_enable_sampled),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24])
  );

  // merge, action tables and result
  merge u_merge (
    .clk(top_clock),
    .reset(merge_reset),
    .scan_enable(scan_enable),
    .win_valid(win_valid),
    .win_kind(win_kind),
    .win_hit(win_hit),
    .win_index(win_index),
    .win_data(win_data),
    .table_enable(table_enable),
    .table_write(table_write),
    .table_index(table_index),
    .table_data(table_data),
    .merge_valid(merge_valid),
    .merge_read(merge_read),
    .merge_hit(merge_hit),
    .merge_rule(merge_rule),
    .merge_read_data(merge_read_data),
    .merge_action_select(merge_action_select)
  );

  action_stage u_action_stage (
    .clk(top_clock),
    .reset(merge_reset),
    .scan_enable(scan_enable),
    .table_enable(table_enable),
    .table_write(table_write),
    .table_index(table_index),
    .table_data(table_data),
    .merge_valid(merge_valid),
    .merge_read(merge_read),
    .merge_hit(merge_hit),
    .merge_rule(merge_rule),
    .merge_read_data(merge_read_data),
    .merge_action_select(merge_action_select),
    .result_valid(result_valid),
    .result_read(result_read),
    .result_hit(result_hit),
    .result_rule(result_rule),
    .result_data(result_data)
  );

endmodule
