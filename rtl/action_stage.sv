module action_stage (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_enable,
  input  logic [3:0]       table_enable,
  input  logic [3:0]       table_write,
  input  logic [3:0][7:0]  table_index,
  input  logic [3:0][63:0] table_data,
  input  logic             merge_valid,
  input  logic             merge_read,
  input  logic             merge_hit,
  input  logic [9:0]       merge_rule,
  input  logic [63:0]      merge_read_data,
  input  logic [3:0]       merge_action_select,
  output logic             result_valid,
  output logic             result_read,
  output logic             result_hit,
  output logic [9:0]       result_rule,
  output logic [63:0]      result_data
);

  logic [3:0][63:0] action;
  logic [63:0]      action_word;

  // action tables
  for (genvar bank = 0; bank < 4; bank++) begin : gen_table
    action_ram u_action_ram (
      .clk(clk),
      .scan_enable(scan_enable),
      .chip_enable(table_enable[bank]),
      .write_enable(table_write[bank]),
      .address(table_index[bank]),
      .write_data(table_data[bank]),
      .read_data(action[bank])
    );
  end

  always_comb begin
    action_word = '0;
    for (int bank = 0; bank < 4; bank++)
      action_word = action_word | (action[bank] & {64{merge_action_select[bank]}});
  end

  // result register
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      result_read <= 1'b0;
      result_hit <= 1'b0;
      result_rule <= '0;
      result_data <= '0;
    end else begin
      result_valid <= merge_valid;
      result_read <= merge_read;
      result_hit <= merge_hit;
      result_rule <= merge_rule;
      result_data <= merge_read_data | action_word;
    end
  end

endmodule
