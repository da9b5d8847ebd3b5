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

  bit stuck_here;

  initial stuck_here = 1'b0;
`endif

  // Tag and valid bit of a slot
  localparam int TAG_BITS = 38;
  localparam int VALID_BIT = 38;

  reg [127:0] memory [0:255];
  logic [127:0] stored;

  // Replace the word on a write, unlike the kit's model, which ORs it in.
  // An unknown enable, or an unknown command while enabled, spoils every
  // word, and an idle cycle leaves the output unknown.
  always @(posedge clk) begin
`ifndef SYNTHESIS
    if (!tag_stuck_armed) begin
      stuck_here = 1'b0;
    end
`endif
    if ($isunknown(ce_in) || (ce_in && ($isunknown(we_in) || $isunknown(addr_in)))) begin
      for (int word = 0; word < 256; word++) begin
        memory[word] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in) begin
      if (we_in) begin
        stored = wd_in;

        // Hold a stuck bit against every write of its word
`ifndef SYNTHESIS
        if (stuck_here && int'(addr_in) == tag_stuck_address) begin
          stored[tag_stuck_bit] = tag_stuck_value;
        end
`endif
        memory[addr_in] <= stored;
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

    // Take an armed stuck bit in the macro that holds the slot, and force the stored bit at once
    if (tag_stuck_armed && !tag_stuck_taken &&
        memory[tag_stuck_address][64*tag_stuck_half + VALID_BIT] === 1'b1 &&
        memory[tag_stuck_address][64*tag_stuck_half +: TAG_BITS] === tag_stuck_tag) begin
      tag_stuck_taken = 1'b1;
      stuck_here = 1'b1;
      memory[tag_stuck_address][tag_stuck_bit] <= tag_stuck_value;
    end
`endif
  end

endmodule
