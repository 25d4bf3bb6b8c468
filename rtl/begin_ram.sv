module begin_ram (
  input  logic        clk,
  input  logic        scan_enable,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // the enable flops carry scan data in shift, so the macro is held idle there
  fakeram7_256x32 u_macro (
    .clk(clk),
    .ce_in(chip_enable & ~scan_enable),
    .we_in(write_enable & ~scan_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
