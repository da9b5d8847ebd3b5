// Macro models for scan shift

// The macros feed only D inputs, which scan_en deselects in shift, so their
// outputs are held unknown. A chain bit that depended on them would then fail.
module fakeram7_256x256 (
  output [255:0] rd_out,
  input  [7:0] addr_in,
  input  we_in,
  input  [255:0] wd_in,
  input  clk,
  input  ce_in
);

  assign rd_out = 'x;

endmodule

module fakeram7_2048x39 (
  output [38:0] rd_out,
  input  [10:0] addr_in,
  input  we_in,
  input  [38:0] wd_in,
  input  clk,
  input  ce_in
);

  assign rd_out = 'x;

endmodule

module fakeram_256x128 (
  output [127:0] rd_out,
  input  [7:0] addr_in,
  input  we_in,
  input  [127:0] wd_in,
  input  clk,
  input  ce_in
);

  assign rd_out = 'x;

endmodule
