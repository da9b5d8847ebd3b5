// Check-byte macro wrapper

module sram_2048x39 (
  input  logic clk,
  input  logic enable,
  input  logic write_enable,
  input  logic [10:0] address,
  input  logic [38:0] write_data,
  output logic [38:0] read_data
);

  fakeram7_2048x39 u_macro (
    .clk(clk),
    .ce_in(enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
