module bank_tail #(
  parameter int RULES = 256
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic             slot_valid,
  input  logic             slot_search,
  input  logic             slot_pass,
  input  logic             slot_reply,
  input  logic [1:0]       slot_lane,
  input  logic [1:0]       slot_win_kind,
  input  logic [RULES-1:0] vector,
  output logic             win_valid,
  output logic [1:0]       win_kind,
  output logic             win_hit,
  output logic [7:0]       win_index,
  output logic [63:0]      win_data
);

  function automatic logic [3:0] lowest(input logic [15:0] bits);
    lowest = 4'd0;
    for (int position = 15; position >= 0; position--) begin
      if (bits[position])
        lowest = 4'(position);
    end
  endfunction

  logic [255:0]      rules;
  logic              encode_clock;
  logic              encoded_valid;
  logic [15:0]       group_hit;
  logic [15:0][3:0]  group_index;
  logic [63:0]       lane_data;
  logic [7:0]        payload_index;
  logic [3:0]        first_group;
  logic              output_clock;

  assign rules = 256'(vector);

  // first half, lowest hit in each group of 16 rules
  clock_gate u_encode_gate (
    .clk(clk),
    .enable(slot_valid),
    .test_enable(scan_enable),
    .gated_clk(encode_clock)
  );

  always_ff @(posedge encode_clock) begin
    for (int group = 0; group < 16; group++) begin
      group_hit[group] <= |rules[16*group +: 16];
      group_index[group] <= lowest(rules[16*group +: 16]);
    end
    lane_data <= slot_search ? 64'd0 : rules[64*slot_lane +: 64];
    payload_index <= slot_pass ? rules[71:64] : 8'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      encoded_valid <= 1'b0;
    else
      encoded_valid <= slot_valid;
  end

  // second half and output register
  // a miss needs no select, because with every group empty both the group and its index are zero
  assign first_group = lowest(group_hit);

  clock_gate u_output_gate (
    .clk(clk),
    .enable(encoded_valid & slot_reply),
    .test_enable(scan_enable),
    .gated_clk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    win_kind <= slot_win_kind;
    win_hit <= slot_search & |group_hit;
    win_index <= slot_search ? {first_group, group_index[first_group]} : payload_index;
    win_data <= lane_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      win_valid <= 1'b0;
    else
      win_valid <= encoded_valid & slot_reply;
  end

endmodule
