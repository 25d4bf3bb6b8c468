module slot_delay (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        entry_valid,
  input  logic [3:0]  entry_mask,
  input  logic [1:0]  entry_kind,
  input  logic [1:0]  entry_begin_read,
  input  logic [1:0]  entry_tag,
  input  logic [7:0]  entry_config,
  input  logic [71:0] entry_payload,
  output logic        exit_valid,
  output logic [3:0]  exit_mask,
  output logic [1:0]  exit_kind,
  output logic [1:0]  exit_begin_read,
  output logic [1:0]  exit_tag,
  output logic [7:0]  exit_config,
  output logic [71:0] exit_payload
);

  localparam int DELAY = 9;
  localparam int ENTRIES = 5;
  localparam int WIDTH = 90;

  logic [DELAY-1:0]              valid_line_q;
  logic [ENTRIES-1:0]            write_pointer_q;
  logic [ENTRIES-1:0]            read_pointer_q;
  logic [ENTRIES-1:0]            entry_clock;
  logic [ENTRIES-1:0][WIDTH-1:0] selected;
  logic [WIDTH-1:0]              entry_record;
  logic [WIDTH-1:0]              exit_record;

  // slot timing
  always_ff @(posedge clk) begin
    if (reset)
      valid_line_q <= '0;
    else
      valid_line_q <= {valid_line_q[DELAY-2:0], entry_valid};
  end

  assign exit_valid = valid_line_q[DELAY-1];

  // Accepted beats are at least two cycles apart, so at most five slots are in the line at once.
  // Each slot is written once into one of five entries rather than shifted through nine registers.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= ENTRIES'(1);
      read_pointer_q <= ENTRIES'(1);
    end else begin
      if (entry_valid)
        write_pointer_q <= {write_pointer_q[ENTRIES-2:0], write_pointer_q[ENTRIES-1]};
      if (exit_valid)
        read_pointer_q <= {read_pointer_q[ENTRIES-2:0], read_pointer_q[ENTRIES-1]};
    end
  end

  // entries
  assign entry_record = {entry_mask, entry_kind, entry_begin_read, entry_tag, entry_config, entry_payload};

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
    clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_valid & write_pointer_q[entry]),
      .test_enable(scan_enable),
      .gated_clk(entry_clock[entry])
    );

    logic [WIDTH-1:0] record_q;

    always_ff @(posedge entry_clock[entry])
      record_q <= entry_record;

    assign selected[entry] = record_q & {WIDTH{read_pointer_q[entry]}};
  end

  // exit select
  always_comb begin
    exit_record = '0;
    for (int entry = 0; entry < ENTRIES; entry++)
      exit_record = exit_record | selected[entry];
  end

  assign {exit_mask, exit_kind, exit_begin_read, exit_tag, exit_config, exit_payload} = exit_record;

endmodule
