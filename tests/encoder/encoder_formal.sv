module encoder_formal #(
  parameter bit COPIES = 1'b0
) (
  input logic        clk,
  input logic        reset,
  input logic        beat_valid,
  input logic [1:0]  beat_kind,
  input logic        table_hit,
  input logic [7:0]  index,
  input logic [15:0] write_data,
  input logic [15:0] port,
  input logic [7:0]  watched
);

  logic [7:0]  code;
  logic [15:0] read_data;

  range_encoder dut (
    .clk(clk),
    .reset(reset),
    .scan_enable(1'b0),
    .beat_valid(beat_valid),
    .beat_kind(beat_kind),
    .table_hit(table_hit),
    .index(index),
    .write_data(write_data),
    .port(port),
    .code(code),
    .read_data(read_data)
  );

  // environment
  logic       first = 1'b1;
  logic       last_valid = 1'b0;
  logic       last_reset = 1'b1;
  logic [3:0] reset_edges = 4'd0;
  logic       operated = 1'b0;
  logic [7:0] last_watched;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    last_valid <= beat_valid;
    last_reset <= reset;
    last_watched <= watched;
    operated <= operated | ~reset;
    if (!reset)
      reset_edges <= 4'd0;
    else if (reset_edges != 4'd15)
      reset_edges <= reset_edges + 4'd1;
  end

  // beats two cycles apart, none from the ingress register just after a reset edge, and
  // reset held for eight edges or more
  always_comb begin
    if (first)
      assume (reset);
    assume (!(beat_valid && last_valid));
    assume (!(beat_valid && last_reset));
    assume (!(!reset && reset_edges != 4'd0 && reset_edges < 4'd8));
    if (!first)
      assume (watched == last_watched);
  end

  // each copy's word at the watched entry, and that word once the copy has applied its queued writes
  logic [3:0][15:0] copy;
  logic [3:0][15:0] final_value;
  logic [3:0]       pending;
  logic [3:0][1:0]  backlog;
  logic [3:0]       overflow;

  for (genvar e = 0; e < 4; e++) begin : engine
    logic        ram_write;
    logic [1:0]  head;
    logic [1:0]  position [4];
    logic [15:0] value [4];

    assign ram_write = dut.engine[e].u_engine.u_ram.chip_enable & dut.engine[e].u_engine.u_ram.write_enable;
    assign head = dut.engine[e].u_engine.queue_head;
    assign pending[e] = head != dut.queue_tail;

    always_ff @(posedge clk) begin
      if (ram_write && dut.engine[e].u_engine.u_ram.address == watched)
        copy[e] <= dut.engine[e].u_engine.u_ram.write_data[15:0];
    end

    assign position[0] = head;
    assign value[0] = copy[e];

    for (genvar step = 1; step < 4; step++) begin : walk
      logic queued;
      assign queued = position[step - 1] != dut.queue_tail;
      assign position[step] = queued ? position[step - 1] + 2'd1 : position[step - 1];
      assign value[step] = (queued && dut.queue_index[position[step - 1]] == watched) ?
                           dut.queue_value[position[step - 1]] : value[step - 1];
    end

    // the engine's own checks run from the first reset edge, so the induction can lean on them
    always_ff @(posedge clk) begin
      if (!first)
        assert (dut.engine[e].u_engine.checking);
    end

    assign final_value[e] = value[3];
    assign backlog[e] = dut.queue_tail - head;
    assign overflow[e] = dut.queue_enter & ~dut.engine[e].u_engine.writing & (backlog[e] == 2'd3);
  end

  // the encoder's own check runs from the first reset edge
  always_ff @(posedge clk) begin
    if (!first)
      assert (dut.checking);
  end

  // start from copies that agree once their queued writes are applied, before any reset
  always_comb begin
    if (first) begin
      assume (final_value[0] == final_value[1]);
      assume (final_value[0] == final_value[2]);
      assume (final_value[0] == final_value[3]);
      assume (dut.reset_history == 4'd0);
      assume (overflow == 4'd0);
    end
  end

  // the queue takes a write at the first reset edge only, never overflows, and is empty when the
  // pointers are cleared and when reset ends
  always_ff @(posedge clk) begin
    if (!first) begin
      if (COPIES) begin
        assume (!(reset && last_reset && dut.queue_enter));
        assume (!(dut.queue_clear && pending != 4'd0));
        assume (!(last_reset && !reset && pending != 4'd0));
        assume (overflow == 4'd0);
      end else begin
        assert (!(reset && last_reset && dut.queue_enter));
        assert (!(dut.queue_clear && pending != 4'd0));
        assert (!(last_reset && !reset && pending != 4'd0));
        assert (overflow == 4'd0);
      end
    end
  end

  // copies agree once their queued writes are applied, and agree outright when reset ends
  always_ff @(posedge clk) begin
    if (COPIES && !first) begin
      assert (final_value[0] == final_value[1]);
      assert (final_value[0] == final_value[2]);
      assert (final_value[0] == final_value[3]);
      if (last_reset && !reset) begin
        assert (copy[0] == copy[1]);
        assert (copy[0] == copy[2]);
        assert (copy[0] == copy[3]);
      end
    end
  end

  // reachable cases
  always_ff @(posedge clk) begin
    if (!first && !reset) begin
      cover (backlog[0] == 2'd3);
      cover (dut.read_request != 4'd0 && pending != 4'd0);
      cover (dut.start != 4'd0 && pending != 4'd0);
      cover (dut.read_delay[6] && dut.last_step == 4'd0);
    end
    if (operated && reset && last_reset)
      cover (dut.engine[1].u_engine.writing && backlog[1] == 2'd2);
  end

endmodule
