module broadcast (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        exit_valid,
  input  logic [3:0]  exit_mask,
  input  logic [1:0]  exit_kind,
  input  logic [1:0]  exit_begin_read,
  input  logic [1:0]  exit_tag,
  input  logic [7:0]  exit_config,
  input  logic [71:0] exit_payload,
  input  logic [7:0]  source_code,
  input  logic [7:0]  destination_code,
  input  logic [15:0] source_read_data,
  input  logic [15:0] destination_read_data,
  output logic [3:0]  slot_valid,
  output logic [1:0]  slot_kind,
  output logic [89:0] slot_data
);

  localparam logic [1:0] KIND_SEARCH = 2'd0;

  logic        search;
  logic [3:0]  valid;
  logic [89:0] data;
  logic        broadcast_clock;
  logic [3:0]  broadcast_valid_q;
  logic [1:0]  broadcast_kind_q;
  logic [89:0] broadcast_data_q;
  logic        repeater_clock;
  logic [3:0]  repeater_valid_q;
  logic [1:0]  repeater_kind_q;
  logic [89:0] repeater_data_q;

  // slot forming
  assign search = exit_kind == KIND_SEARCH;
  assign valid = exit_valid ? exit_mask : 4'b0000;

  assign data[89:88] = exit_tag;
  assign data[87:80] = search ? destination_code : 8'd0;
  assign data[79:72] = search ? source_code : exit_config;
  assign data[71:16] = exit_payload[71:16];
  assign data[15:0] = exit_payload[15:0]
                    | (source_read_data & {16{exit_begin_read[0]}})
                    | (destination_read_data & {16{exit_begin_read[1]}});

  // broadcast register
  clock_gate u_broadcast_gate (
    .clk(clk),
    .enable(|valid),
    .test_enable(scan_enable),
    .gated_clk(broadcast_clock)
  );

  always_ff @(posedge clk) begin
    if (reset)
      broadcast_valid_q <= '0;
    else
      broadcast_valid_q <= valid;
  end

  always_ff @(posedge broadcast_clock) begin
    broadcast_kind_q <= exit_kind;
    broadcast_data_q <= data;
  end

  // repeater register
  clock_gate u_repeater_gate (
    .clk(clk),
    .enable(|broadcast_valid_q),
    .test_enable(scan_enable),
    .gated_clk(repeater_clock)
  );

  always_ff @(posedge clk) begin
    if (reset)
      repeater_valid_q <= '0;
    else
      repeater_valid_q <= broadcast_valid_q;
  end

  always_ff @(posedge repeater_clock) begin
    repeater_kind_q <= broadcast_kind_q;
    repeater_data_q <= broadcast_data_q;
  end

  assign slot_valid = repeater_valid_q;
  assign slot_kind = repeater_kind_q;
  assign slot_data = repeater_data_q;

endmodule
