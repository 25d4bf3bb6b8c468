module stage_ram (
  input  logic         clk,
  input  logic         scan_enable,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // idle in shift, where the flops that drive the enables hold scan data
  fakeram7_64x256 u_macro (
    .clk(clk),
    .ce_in(chip_enable & ~scan_enable),
    .we_in(write_enable & ~scan_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
