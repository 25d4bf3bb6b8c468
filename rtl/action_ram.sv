module action_ram (
  input  logic        clk,
  input  logic        scan_enable,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic access;

  // no access in shift, where the flops hold scan data
  assign access = chip_enable & ~scan_enable;

  fakeram_256x64 u_macro (
    .clk(clk),
    .ce_in(access),
    .we_in(write_enable & access),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
