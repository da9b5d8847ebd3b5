// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  // Pass assertion through the flops as well as release. No ASAP7 scan flop
  // has an asynchronous reset, so the clock must run while the reset is held.
  sync_cell u_sync (
    .clk(clk),
    .reset_n(1'b1),
    .data_in(reset_in_n),
    .data_out(reset_out_n)
  );

endmodule
