// Data macro model
`ifndef SYNTHESIS
`include "sim/macro_faults.sv"
`endif

module fakeram7_256x256 (
  output reg [255:0] rd_out,
  input  [7:0] addr_in,
  input  we_in,
  input  [255:0] wd_in,
  input  clk,
  input  ce_in
);

  // Fault controls are left out of a synthesis read
`ifndef SYNTHESIS
  import macro_faults::*;

  bit stuck_here;

  initial stuck_here = 1'b0;
`endif

  reg [255:0] memory [0:255];
  logic [255:0] stored;

  // Replace the word on a write, unlike the kit's model, which ORs it in.
  // An unknown enable, or an unknown command while enabled, spoils every
  // word, and an idle cycle leaves the output unknown.
  always @(posedge clk) begin
`ifndef SYNTHESIS
    if (!stuck_armed) begin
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

        // Take an armed stuck bit on the first write that stores its opposite
`ifndef SYNTHESIS
        if (stuck_armed && !stuck_taken && int'(addr_in) == stuck_address && wd_in[stuck_bit] != stuck_value) begin
          stuck_taken = 1'b1;
          stuck_here = 1'b1;
        end
        if (stuck_here && int'(addr_in) == stuck_address) begin
          stored[stuck_bit] = stuck_value;
        end
`endif
        memory[addr_in] <= stored;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
