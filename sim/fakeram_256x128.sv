// Tag macro model
`ifndef SYNTHESIS
`include "sim/macro_faults.sv"
`endif

module fakeram_256x128 (
  output reg [127:0] rd_out,
  input  [7:0] addr_in,
  input  we_in,
  input  [127:0] wd_in,
  input  clk,
  input  ce_in
);

  // Fault controls are left out of a synthesis read
`ifndef SYNTHESIS
  import macro_faults::*;
`endif

  // Tag and valid bit of a slot
  localparam int TAG_BITS = 38;
  localparam int VALID_BIT = 38;

  reg [127:0] memory [0:255];

  // Replace the word on a write, unlike the kit's model, which ORs it in.
  // An unknown enable, or an unknown command while enabled, spoils every
  // word, and an idle cycle leaves the output unknown.
  always @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && ($isunknown(we_in) || $isunknown(addr_in)))) begin
      for (int word = 0; word < 256; word++) begin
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

    // Flip stored bits of one tag slot once, in the macro that holds the slot
`ifndef SYNTHESIS
    if (flip_armed && memory[flip_address][64*flip_half + VALID_BIT] === 1'b1 &&
        memory[flip_address][64*flip_half +: TAG_BITS] === flip_tag) begin
      memory[flip_address] <= memory[flip_address] ^ flip_mask;
      flip_armed = 1'b0;
      flip_done++;
    end
`endif
  end

endmodule
