// Scrub request queue

module scrub_queue
  import llc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic push_valid,
  input  logic [2:0] push_way,
  input  logic [SET_WIDTH-1:0] push_set,
  output logic pop_valid,
  output logic [2:0] pop_way,
  output logic [SET_WIDTH-1:0] pop_set,
  input  logic pop_ready,
  input  logic drop_clear,
  output logic [7:0] drop_count
);

  localparam int ENTRIES = 4;
  localparam int ENTRY_WIDTH = 3 + SET_WIDTH;

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0][ENTRY_WIDTH-1:0] entry;
  logic [ENTRY_WIDTH-1:0] request;
  logic pop;
  logic duplicate;
  logic full;
  logic accept;
  logic drop;
  logic [ENTRIES-1:0] shifted_valid;
  logic [ENTRIES-1:0][ENTRY_WIDTH-1:0] shifted_entry;
  logic [ENTRIES-1:0] next_valid;
  logic [ENTRIES-1:0][ENTRY_WIDTH-1:0] next_entry;
  logic placed;

  assign request = {push_way, push_set};
  assign pop = entry_valid[0] && pop_ready;
  assign full = &entry_valid;

  // Drop a request that is already queued, the head included
  always_comb begin
    duplicate = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (entry_valid[index] && entry[index] == request) begin
        duplicate = 1'b1;
      end
    end
  end

  assign accept = push_valid && !duplicate && (!full || pop);
  assign drop = push_valid && !duplicate && full && !pop;

  // Shift out the head, then place the request in the first free entry
  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (pop) begin
        shifted_valid[index] = index < ENTRIES - 1 ? entry_valid[(index + 1) % ENTRIES] : 1'b0;
        shifted_entry[index] = entry[(index + 1) % ENTRIES];
      end else begin
        shifted_valid[index] = entry_valid[index];
        shifted_entry[index] = entry[index];
      end
    end
    next_valid = shifted_valid;
    next_entry = shifted_entry;
    placed = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (accept && !placed && !shifted_valid[index]) begin
        next_valid[index] = 1'b1;
        next_entry[index] = request;
        placed = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry <= next_entry;
  end

  // Count the requests lost to a full queue. A drop in the cycle of a clear
  // is counted after it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop_count <= '0;
    end else if (drop_clear) begin
      drop_count <= {7'd0, drop};
    end else if (drop && drop_count != 8'hFF) begin
      drop_count <= drop_count + 1'b1;
    end
  end

  assign pop_valid = entry_valid[0];
  assign {pop_way, pop_set} = entry[0];

endmodule
