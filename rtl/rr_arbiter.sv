// Round-robin arbiter

module rr_arbiter #(
  parameter int WIDTH = 2
) (
  input  logic clk,
  input  logic reset_n,
  input  logic [WIDTH-1:0] request,
  input  logic advance,
  output logic [WIDTH-1:0] grant
);

  // Requesters above the last grant go first
  logic [WIDTH-1:0] priority_mask;
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;
  logic masked_seen;
  logic plain_seen;

  assign masked_request = request & priority_mask;

  // Pick the lowest request in each set
  always_comb begin
    masked_seen = 1'b0;
    plain_seen = 1'b0;
    for (int index = 0; index < WIDTH; index++) begin
      masked_grant[index] = masked_request[index] & !masked_seen;
      plain_grant[index] = request[index] & !plain_seen;
      masked_seen = masked_seen | masked_request[index];
      plain_seen = plain_seen | request[index];
    end
  end

  assign grant = masked_seen ? masked_grant : plain_grant;

  // Move priority past the winner
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      priority_mask <= '1;
    end else if (advance) begin
      for (int index = 0; index < WIDTH; index++) begin
        priority_mask[index] <= |(grant & ((WIDTH'(1) << index) - WIDTH'(1)));
      end
    end
  end

endmodule
