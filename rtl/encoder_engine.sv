module encoder_engine (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_enable,
  input  logic             start,
  input  logic             root_greater_equal,
  input  logic [15:0]      port,
  input  logic             read_request,
  input  logic [7:0]       read_index,
  input  logic [3:0][7:0]  queue_index,
  input  logic [3:0][15:0] queue_value,
  input  logic [1:0]       queue_tail,
  input  logic             queue_enter,
  input  logic             queue_clear,
  output logic             last_step,
  output logic [7:0]       code,
  output logic [15:0]      read_value
);

  logic [15:0] search_port;
  logic [7:0]  node;
  logic [7:0]  marker;
  logic [1:0]  queue_head;
  logic        pending;
  logic        search_read;
  logic        writing;
  logic [7:0]  upper_address;
  logic [7:0]  lower_address;
  logic        greater_equal;
  logic [7:0]  address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] ram_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // access of the next edge
  assign search_read = start | ((|node) & ~node[0]);
  assign pending = queue_head != queue_tail;
  assign writing = pending & ~search_read & ~read_request;
  assign last_step = node[0];

  // next node candidates
  assign marker = node & (~node + 8'd1);

  always_comb begin
    if (start) begin
      upper_address = {root_greater_equal, 7'h40};
      lower_address = upper_address;
    end else if (search_read) begin
      upper_address = node | (marker >> 1);
      lower_address = (node ^ marker) | (marker >> 1);
    end else if (read_request) begin
      upper_address = read_index;
      lower_address = read_index;
    end else begin
      upper_address = queue_index[queue_head];
      lower_address = upper_address;
    end
  end

  // the loop from the macro output to its own address pins must hold only this compare and select
  assign greater_equal = search_port >= ram_data[15:0];
  assign address = greater_equal ? upper_address : lower_address;

  begin_ram u_ram (
    .clk(clk),
    .scan_enable(scan_enable),
    .chip_enable(search_read | read_request | writing),
    .write_enable(writing),
    .address(address),
    .write_data({16'h0000, queue_value[queue_head]}),
    .read_data(ram_data)
  );

  // search state
  always_ff @(posedge clk) begin
    if (reset)
      node <= '0;
    else if (search_read)
      node <= address;
    else
      node <= '0;
  end

  always_ff @(posedge clk) begin
    if (start)
      search_port <= port;
  end

  assign code = {node[7:1], greater_equal} ^ {1'b0, node[7:1]};
  assign read_value = ram_data[15:0];

  // own position in the write queue, kept through reset so that the queue drains
  always_ff @(posedge clk) begin
    if (queue_clear)
      queue_head <= '0;
    else if (writing)
      queue_head <= queue_head + 2'd1;
  end

  // the checks start at the first reset, since the flops hold arbitrary values before it
  logic checking;
  initial checking = 1'b0;
  always @(posedge clk)
    if (reset)
      checking <= 1'b1;

  // queue overflow, and a read or search on a copy that misses an earlier write
  always @(posedge clk) begin
    if (checking && !reset) begin
      assert (!(queue_enter && !writing && queue_tail + 2'd1 == queue_head));
      assert (!(read_request && (pending || search_read)));
      assert (!(start && pending));
    end
  end

endmodule
