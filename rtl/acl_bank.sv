module acl_bank #(
  parameter int RULES = 256
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot_valid,
  input  logic [1:0]  slot_kind,
  input  logic [89:0] slot_data,
  output logic        win_valid,
  output logic [1:0]  win_kind,
  output logic        win_hit,
  output logic [7:0]  win_index,
  output logic [63:0] win_data,
  input  logic        test_mode,
  input  logic        scan_en,
  // chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int STAGES = 15;
  localparam int CHUNK = 6;
  localparam int LEVELS = STAGES + 2;

  // scan enable
  // the sample flop stays out of the chains, because it drives the scan enable of every other flop
  logic             scan_enable_sample;
  (* keep *) logic  scan_enable;

  always_ff @(posedge clk) begin
    scan_enable_sample <= scan_en;
  end

  assign scan_enable = scan_enable_sample & test_mode;
  assign scan_out = 8'd0;

  // reset
  // the port is registered once more at the head, so that the reset net has a full cycle down the column
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // slot decode
  logic [1:0] slot_operation;
  logic       slot_search;
  logic       slot_write;
  logic       slot_read;
  logic       slot_pass;

  assign slot_operation = slot_data[79:78];
  assign slot_search = slot_kind == 2'd0;
  assign slot_write = slot_kind == 2'd1;
  assign slot_read = slot_kind == 2'd2;
  assign slot_pass = slot_kind == 2'd3;

  // slot line
  // level k holds a slot from edge t + k for two cycles, because slots come two cycles apart and
  // every level is gated by the valid bit of the level before it
  logic       level_clock      [0:LEVELS-1];
  logic       line_valid       [0:LEVELS-1];
  logic       line_search      [0:LEVELS-1];
  logic       line_pass        [0:LEVELS-1];
  logic       line_reply       [0:LEVELS-1];
  logic [1:0] line_lane        [0:LEVELS-1];
  logic [1:0] line_result_kind [0:LEVELS-1];
  logic       line_row_write   [0:STAGES-1];
  logic       line_row_read    [0:STAGES-1];
  logic [3:0] line_stage       [0:STAGES-1];
  logic       ram_read         [0:STAGES-1];
  logic [5:0] address          [0:STAGES-1];

  // input register
  logic        head_valid;
  logic        head_read;
  logic [89:0] head_data;
  logic [5:0]  head_address;
  logic        head_search;
  logic        head_pass;
  logic        head_reply;
  logic [1:0]  head_lane;
  logic [1:0]  head_result_kind;
  logic        head_row_write;
  logic        head_row_read;
  logic [3:0]  head_stage;
  logic        head_enable_read;
  logic        head_staging_write;
  logic        head_enable_write;

  clock_gate u_head_gate (
    .clk(clk),
    .enable(slot_valid),
    .test_enable(scan_enable),
    .gated_clk(level_clock[0])
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      head_read <= 1'b0;
    end else begin
      head_valid <= slot_valid;
      head_read <= slot_valid & (slot_search | (slot_read & ~slot_operation[1] & (slot_data[77:74] == 4'd0)));
    end
  end

  always_ff @(posedge level_clock[0]) begin
    head_data <= slot_data;
    head_address <= slot_search ? slot_data[5:0] : slot_data[69:64];
    head_search <= slot_search;
    head_pass <= slot_pass;
    head_reply <= ~slot_write;
    head_lane <= slot_pass ? 2'd0 : slot_data[73:72];
    head_result_kind <= slot_pass ? slot_operation : {1'b0, slot_read};
    head_row_write <= slot_write & (slot_operation == 2'd0);
    head_row_read <= slot_read & ~slot_operation[1];
    head_stage <= slot_data[77:74];
    head_enable_read <= slot_read & slot_operation[1];
    head_staging_write <= slot_write & (slot_operation == 2'd1);
    head_enable_write <= slot_write & (slot_operation == 2'd2);
  end

  assign line_valid[0] = head_valid;
  assign line_search[0] = head_search;
  assign line_pass[0] = head_pass;
  assign line_reply[0] = head_reply;
  assign line_lane[0] = head_lane;
  assign line_result_kind[0] = head_result_kind;
  assign line_row_write[0] = head_row_write;
  assign line_row_read[0] = head_row_read;
  assign line_stage[0] = head_stage;
  assign ram_read[0] = head_read;
  assign address[0] = head_address;

  // staging and rule-enable registers
  logic [RULES-1:0] staging;
  logic [RULES-1:0] rule_enable;

  for (genvar lane = 0; lane < 4; lane++) begin : lane_write
    if (64 * lane < RULES) begin : used
      localparam int WIDTH = (RULES - 64 * lane < 64) ? (RULES - 64 * lane) : 64;

      logic             selected;
      logic             staging_clock;
      logic             enable_clock;
      logic [WIDTH-1:0] staging_lane;
      logic [WIDTH-1:0] enable_lane;

      assign selected = head_valid & (head_lane == 2'(lane));

      clock_gate u_staging_gate (
        .clk(clk),
        .enable(selected & head_staging_write),
        .test_enable(scan_enable),
        .gated_clk(staging_clock)
      );

      always_ff @(posedge staging_clock) begin
        staging_lane <= head_data[WIDTH-1:0];
      end

      clock_gate u_enable_gate (
        .clk(clk),
        .enable((selected & head_enable_write) | ~reset_n),
        .test_enable(scan_enable),
        .gated_clk(enable_clock)
      );

      always_ff @(posedge enable_clock) begin
        if (!reset_n)
          enable_lane <= '0;
        else
          enable_lane <= head_data[WIDTH-1:0];
      end

      assign staging[64*lane +: WIDTH] = staging_lane;
      assign rule_enable[64*lane +: WIDTH] = enable_lane;
    end
  end

  // stage-0 input vector
  logic [RULES-1:0] entry_vector;
  logic [RULES-1:0] vector [0:STAGES];

  always_ff @(posedge level_clock[1]) begin
    entry_vector <= (rule_enable & {RULES{head_search | head_enable_read}})
                  | (staging & {RULES{head_row_write}})
                  | {RULES{head_row_read}}
                  | (RULES'(head_data[71:0]) & {RULES{head_pass}});
  end

  assign vector[0] = entry_vector;

  // line registers
  for (genvar level = 1; level < LEVELS; level++) begin : line
    logic       valid;
    logic       search;
    logic       pass;
    logic       reply;
    logic [1:0] lane;
    logic [1:0] result_kind;

    clock_gate u_gate (
      .clk(clk),
      .enable(line_valid[level-1]),
      .test_enable(scan_enable),
      .gated_clk(level_clock[level])
    );

    always_ff @(posedge clk) begin
      if (!reset_n)
        valid <= 1'b0;
      else
        valid <= line_valid[level-1];
    end

    always_ff @(posedge level_clock[level]) begin
      search <= line_search[level-1];
      pass <= line_pass[level-1];
      reply <= line_reply[level-1];
      lane <= line_lane[level-1];
      result_kind <= line_result_kind[level-1];
    end

    assign line_valid[level] = valid;
    assign line_search[level] = search;
    assign line_pass[level] = pass;
    assign line_reply[level] = reply;
    assign line_lane[level] = lane;
    assign line_result_kind[level] = result_kind;

    if (level < STAGES) begin : key
      logic                            read_next;
      logic                            row_write;
      logic                            row_read;
      logic [3:0]                      stage;
      logic [CHUNK*(STAGES-level)-1:0] chunks;

      always_ff @(posedge clk) begin
        if (!reset_n)
          read_next <= 1'b0;
        else
          read_next <= line_valid[level-1]
                       & (line_search[level-1] | (line_row_read[level-1] & (line_stage[level-1] == 4'(level))));
      end

      always_ff @(posedge level_clock[level]) begin
        row_write <= line_row_write[level-1];
        row_read <= line_row_read[level-1];
        stage <= line_stage[level-1];
      end

      // key skew, or the row of a configuration slot in every chunk
      if (level == 1) begin : from_head
        always_ff @(posedge level_clock[level]) begin
          chunks <= head_search ? head_data[89:CHUNK] : {(STAGES-1){head_data[69:64]}};
        end
      end else begin : from_line
        always_ff @(posedge level_clock[level]) begin
          chunks <= line[level-1].key.chunks[CHUNK*(STAGES-level+1)-1:CHUNK];
        end
      end

      assign line_row_write[level] = row_write;
      assign line_row_read[level] = row_read;
      assign line_stage[level] = stage;
      assign ram_read[level] = read_next;
      assign address[level] = chunks[CHUNK-1:0];
    end
  end

  // stride stages
  for (genvar stage = 0; stage < STAGES; stage++) begin : stride
    bank_stage #(
      .RULES(RULES),
      .STAGE(stage)
    ) u_stage (
      .clk(clk),
      .rst_n(reset_n),
      .scan_enable(scan_enable),
      .vector_clock(level_clock[stage+2]),
      .slot_valid(line_valid[stage]),
      .slot_search(line_search[stage]),
      .slot_row_write(line_row_write[stage]),
      .slot_row_read(line_row_read[stage]),
      .slot_stage(line_stage[stage]),
      .slot_address(address[stage]),
      .read_enable(ram_read[stage]),
      .vector_in(vector[stage]),
      .vector_out(vector[stage+1])
    );
  end

  // priority encoder and output register
  bank_tail #(
    .RULES(RULES)
  ) u_tail (
    .clk(clk),
    .rst_n(reset_n),
    .scan_enable(scan_enable),
    .slot_valid(line_valid[LEVELS-1]),
    .slot_search(line_search[LEVELS-1]),
    .slot_pass(line_pass[LEVELS-1]),
    .slot_reply(line_reply[LEVELS-1]),
    .slot_lane(line_lane[LEVELS-1]),
    .slot_win_kind(line_result_kind[LEVELS-1]),
    .vector(vector[STAGES]),
    .win_valid(win_valid),
    .win_kind(win_kind),
    .win_hit(win_hit),
    .win_index(win_index),
    .win_data(win_data)
  );

endmodule
