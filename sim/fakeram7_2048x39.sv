// Check-byte macro model

module fakeram7_2048x39 (
  output reg [38:0] rd_out,
  input  [10:0] addr_in,
  input  we_in,
  input  [38:0] wd_in,
  input  clk,
  input  ce_in
);

  reg [38:0] memory [0:2047];

  // Replace the word on a write, unlike the kit's model, which ORs it in.
  // An unknown enable, or an unknown command while enabled, spoils every
  // word, and an idle cycle leaves the output unknown.
  always @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && ($isunknown(we_in) || $isunknown(addr_in)))) begin
      for (int word = 0; word < 2048; word++) begin
        memory[word] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
