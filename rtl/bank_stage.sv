module bank_stage #(
  parameter int RULES = 256,
  parameter int STAGE = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic             vector_clock,
  input  logic             slot_valid,
  input  logic             slot_search,
  input  logic             slot_row_write,
  input  logic             slot_row_read,
  input  logic [3:0]       slot_stage,
  input  logic [5:0]       slot_address,
  input  logic             read_enable,
  input  logic [RULES-1:0] vector_in,
  output logic [RULES-1:0] vector_out
);

  logic         selected;
  logic         pass;
  logic         write_enable;
  logic         chip_enable;

  // rule bits at and above RULES are not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign selected = slot_stage == 4'(STAGE);
  assign pass = ~(slot_search | (slot_row_read & selected));

  // row write, one edge after the slot's own read cycle, with the vector beside the macro as data
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_enable <= 1'b0;
    else
      write_enable <= slot_valid & slot_row_write & selected;
  end

  assign chip_enable = read_enable | write_enable;

  stage_ram u_ram (
    .clk(clk),
    .scan_enable(scan_enable),
    .chip_enable(chip_enable),
    .write_enable(write_enable),
    .address(slot_address),
    .write_data(256'(vector_in)),
    .read_data(read_data)
  );

  // match vector
  always_ff @(posedge vector_clock) begin
    vector_out <= vector_in & (read_data[RULES-1:0] | {RULES{pass}});
  end

endmodule
