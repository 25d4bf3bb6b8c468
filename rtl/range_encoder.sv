module range_encoder (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        beat_valid,
  input  logic [1:0]  beat_kind,
  input  logic        table_hit,
  input  logic [7:0]  index,
  input  logic [15:0] write_data,
  input  logic [15:0] port,
  output logic [7:0]  code,
  output logic [15:0] read_data
);

  logic             stage_search;
  logic             stage_write;
  logic             stage_read;
  logic [7:0]       stage_index;
  logic [15:0]      stage_value;
  logic [1:0]       engine_pointer;
  logic [15:0]      root;
  logic             root_greater_equal;
  logic [3:0][7:0]  queue_index;
  logic [3:0][15:0] queue_value;
  logic [1:0]       queue_tail;
  logic             queue_enter;
  logic [3:0]       reset_history;
  logic             queue_clear;
  logic [3:0]       start;
  logic [3:0]       read_request;
  logic [3:0]       last_step;
  logic [3:0][7:0]  engine_code;
  logic [3:0][15:0] engine_read_value;
  logic [7:0]       finished_code;
  logic [6:0]       read_delay;
  logic [2:0][15:0] read_buffer;
  logic [1:0]       buffer_in;
  logic [1:0]       buffer_out;
  logic [15:0]      result;

  // encoder port register
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_search <= 1'b0;
      stage_write <= 1'b0;
      stage_read <= 1'b0;
    end else begin
      stage_search <= beat_valid & (beat_kind == 2'd0);
      stage_write <= beat_valid & (beat_kind == 2'd1) & table_hit;
      stage_read <= beat_valid & (beat_kind == 2'd2) & table_hit;
    end
  end

  always_ff @(posedge clk) begin
    stage_index <= index;
    stage_value <= (beat_kind == 2'd0) ? port : write_data;
  end

  // round-robin engine choice
  always_ff @(posedge clk) begin
    if (reset)
      engine_pointer <= '0;
    else if (stage_search)
      engine_pointer <= engine_pointer + 2'd1;
  end

  // write queue and root register
  // a write in the port register at the first reset edge still enters, since its slot is removed
  // only at that edge, and the port register is cleared then, so no later write enters in reset
  assign queue_enter = stage_write;

  always_ff @(posedge clk) begin
    if (queue_enter) begin
      queue_index[queue_tail] <= stage_index;
      queue_value[queue_tail] <= stage_value;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_enter && stage_index == 8'd128)
      root <= stage_value;
  end

  assign root_greater_equal = stage_value >= root;

  // the pointers keep their values through reset until the engines have drained the queue, so
  // they are cleared from the fifth reset edge on, which also removes power-up values
  always_ff @(posedge clk) begin
    if (reset)
      reset_history <= {reset_history[2:0], 1'b1};
    else
      reset_history <= '0;
  end

  assign queue_clear = reset & reset_history[3];

  always_ff @(posedge clk) begin
    if (queue_clear)
      queue_tail <= '0;
    else if (queue_enter)
      queue_tail <= queue_tail + 2'd1;
  end

  // engines
  // a read goes to the engine that takes the next search, which is idle from edge n + 1 to n + 3
  // and has applied every earlier write by edge n + 1
  for (genvar e = 0; e < 4; e++) begin : engine
    assign start[e] = stage_search & (engine_pointer == 2'(e));
    assign read_request[e] = stage_read & (engine_pointer == 2'(e));

    encoder_engine u_engine (
      .clk(clk),
      .reset(reset),
      .scan_enable(scan_enable),
      .start(start[e]),
      .root_greater_equal(root_greater_equal),
      .port(stage_value),
      .read_request(read_request[e]),
      .read_index(stage_index),
      .queue_index(queue_index),
      .queue_value(queue_value),
      .queue_tail(queue_tail),
      .queue_enter(queue_enter),
      .queue_clear(queue_clear),
      .last_step(last_step[e]),
      .code(engine_code[e]),
      .read_value(engine_read_value[e])
    );
  end

  always_comb begin
    finished_code = '0;
    for (int e = 0; e < 4; e++)
      finished_code = finished_code | (engine_code[e] & {8{last_step[e]}});
  end

  // a read is served at edge n + 2 and its word waits here until edge n + 9
  always_ff @(posedge clk) begin
    if (reset)
      read_delay <= '0;
    else
      read_delay <= {read_delay[5:0], stage_read};
  end

  always_ff @(posedge clk) begin
    if (read_delay[0])
      read_buffer[buffer_in] <= engine_read_value[engine_pointer];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_in <= '0;
      buffer_out <= '0;
    end else begin
      if (read_delay[0])
        buffer_in <= (buffer_in == 2'd2) ? 2'd0 : buffer_in + 2'd1;
      if (read_delay[6])
        buffer_out <= (buffer_out == 2'd2) ? 2'd0 : buffer_out + 2'd1;
    end
  end

  // result register, code in the low byte
  always_ff @(posedge clk) begin
    if (|last_step)
      result[7:0] <= finished_code;
    else if (read_delay[6])
      result <= read_buffer[buffer_out];
  end

  assign code = result[7:0];
  assign read_data = result;

  // the check starts at the first reset, since the flops hold arbitrary values before it
  logic checking;
  initial checking = 1'b0;
  always @(posedge clk)
    if (reset)
      checking <= 1'b1;

  // accepted beats two cycles apart
  always @(posedge clk) begin
    if (checking && !reset)
      assert (!(beat_valid && (stage_search || stage_write || stage_read)));
  end

endmodule
