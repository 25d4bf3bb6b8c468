module merge (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_enable,
  input  logic [3:0]       win_valid,
  input  logic [3:0][1:0]  win_kind,
  input  logic [3:0]       win_hit,
  input  logic [3:0][7:0]  win_index,
  input  logic [3:0][63:0] win_data,
  output logic [3:0]       table_enable,
  output logic [3:0]       table_write,
  output logic [3:0][7:0]  table_index,
  output logic [3:0][63:0] table_data,
  output logic             merge_valid,
  output logic             merge_read,
  output logic             merge_hit,
  output logic [9:0]       merge_rule,
  output logic [63:0]      merge_read_data,
  output logic [3:0]       merge_action_select
);

  localparam logic [1:0] WIN_READ_DATA = 2'd1;
  localparam logic [1:0] WIN_ACTION_WRITE = 2'd2;
  localparam logic [1:0] WIN_ACTION_READ = 2'd3;

  logic [3:0]       hit;
  logic [3:0]       first_hit;
  logic [3:0]       action_write;
  logic [3:0]       action_read;
  logic [3:0]       capture_clock;
  logic [3:0]       valid_q;
  logic [3:0]       first_hit_q;
  logic [3:0]       enable_q;
  logic [3:0]       write_q;
  logic [3:0][1:0]  kind_q;
  logic [3:0][7:0]  index_q;
  logic [3:0][63:0] data_q;
  logic [3:0]       result;
  logic [3:0]       read_result;
  logic [3:0]       read_data;
  logic [1:0]       winner_bank;
  logic [7:0]       winner_index;
  logic [63:0]      read_word;

  // The lowest bank with a hit is found before the capture, so that each action table's
  // chip enable comes straight from its own capture register.
  assign hit = win_valid & win_hit;
  assign first_hit[0] = hit[0];
  assign first_hit[1] = hit[1] & ~hit[0];
  assign first_hit[2] = hit[2] & ~|hit[1:0];
  assign first_hit[3] = hit[3] & ~|hit[2:0];

  for (genvar bank = 0; bank < 4; bank++) begin : gen_capture
    assign action_write[bank] = win_valid[bank] && win_kind[bank] == WIN_ACTION_WRITE;
    assign action_read[bank] = win_valid[bank] && win_kind[bank] == WIN_ACTION_READ;

    clock_gate u_capture_gate (
      .clk(clk),
      .enable(win_valid[bank]),
      .test_enable(scan_enable),
      .gated_clk(capture_clock[bank])
    );

    logic [1:0]  captured_kind_q;
    logic [7:0]  captured_index_q;
    logic [63:0] captured_data_q;

    always_ff @(posedge capture_clock[bank]) begin
      captured_kind_q <= win_kind[bank];
      captured_index_q <= win_index[bank];
      captured_data_q <= win_data[bank];
    end

    assign kind_q[bank] = captured_kind_q;
    assign index_q[bank] = captured_index_q;
    assign data_q[bank] = captured_data_q;
  end

  // winner capture
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
      first_hit_q <= '0;
      enable_q <= '0;
      write_q <= '0;
    end else begin
      valid_q <= win_valid;
      first_hit_q <= first_hit;
      enable_q <= first_hit | action_read | action_write;
      write_q <= action_write;
    end
  end

  assign table_enable = enable_q;
  assign table_write = write_q;
  assign table_index = index_q;
  assign table_data = data_q;

  // merge
  for (genvar bank = 0; bank < 4; bank++) begin : gen_merge
    assign result[bank] = valid_q[bank] && kind_q[bank] != WIN_ACTION_WRITE;
    assign read_result[bank] = valid_q[bank] && kind_q[bank][0];
    assign read_data[bank] = valid_q[bank] && kind_q[bank] == WIN_READ_DATA;
  end

  assign winner_bank[0] = first_hit_q[1] | first_hit_q[3];
  assign winner_bank[1] = first_hit_q[2] | first_hit_q[3];

  always_comb begin
    winner_index = '0;
    read_word = '0;
    for (int bank = 0; bank < 4; bank++) begin
      winner_index = winner_index | (index_q[bank] & {8{first_hit_q[bank]}});
      read_word = read_word | (data_q[bank] & {64{read_data[bank]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
      merge_read <= 1'b0;
      merge_hit <= 1'b0;
      merge_rule <= '0;
      merge_read_data <= '0;
      merge_action_select <= '0;
    end else begin
      merge_valid <= |result;
      merge_read <= |read_result;
      merge_hit <= |first_hit_q;
      merge_rule <= {winner_bank, winner_index};
      merge_read_data <= read_word;
      merge_action_select <= enable_q & ~write_q;
    end
  end

endmodule
