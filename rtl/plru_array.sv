// Tree pseudo-LRU array

module plru_array
  import llc_pkg::*;
(
  input  logic clk,
  input  logic [SET_WIDTH-1:0] read_set,
  input  logic [SET_WIDTH-1:0] request_set,
  input  logic read_request,
  input  logic [SET_WIDTH-1:0] set,
  input  logic [WAYS-1:0] eligible,
  output logic [2:0] victim,
  output logic [WAYS-1:0] victim_select,
  output logic victim_found,
  input  logic touch,
  input  logic [2:0] touch_way,
  input  logic clear,
  input  logic [SET_WIDTH-1:0] clear_set
);

  // Node 0 is the root, nodes 1 and 2 pick a pair within their half, nodes 3
  // to 6 pick a way of their pair. A node at 1 points to its upper half.
  logic [SETS-1:0][6:0] tree;
  logic [SETS-1:0] row;
  logic [6:0] stored;
  logic [6:0] node;
  logic write_pending;
  logic [SET_WIDTH-1:0] write_set;
  logic [6:0] write_node;
  logic [3:0] pair_eligible;
  logic [3:0] pair_upper;
  logic [1:0] half_eligible;
  logic [1:0] half_upper;
  logic upper;
  logic [1:0] pair;
  logic [6:0] touched;

  // Decode the next set in stage 0
  // The set arrives too late in stage 0 to select its bits there, so only
  // its one-hot row is registered. Stage 1 then selects with flops that
  // drive seven loads each, instead of fanning the set out to the 1,792
  // bits of the array. Both candidate sets are decoded before the issue
  // choice, which is the latest input, selects between the two rows.
  logic [SETS-1:0] read_row;
  logic [SETS-1:0] request_row;

  assign read_row = SETS'(1) << read_set;
  assign request_row = SETS'(1) << request_set;

  always_ff @(posedge clk) begin
    row <= read_request ? request_row : read_row;
  end

  // Select the set's bits in stage 1
  always_comb begin
    stored = '0;
    for (int index = 0; index < SETS; index++) begin
      if (row[index]) begin
        stored = stored | tree[index];
      end
    end
  end

  // Forward the write still in flight to a read of the same set
  assign node = write_pending && write_set == set ? write_node : stored;

  // Walk the tree, steering around subtrees with no eligible way
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      pair_eligible[index] = eligible[2*index] || eligible[2*index+1];
      pair_upper[index] = eligible[2*index+1] && (!eligible[2*index] || node[3+index]);
    end
    for (int index = 0; index < 2; index++) begin
      half_eligible[index] = pair_eligible[2*index] || pair_eligible[2*index+1];
      half_upper[index] = pair_eligible[2*index+1] && (!pair_eligible[2*index] || node[1+index]);
    end
  end

  assign upper = half_eligible[1] && (!half_eligible[0] || node[0]);
  assign pair = {upper, half_upper[upper]};
  assign victim = {pair, pair_upper[pair]};
  assign victim_found = |eligible;

  // Give the victim as one-hot too, for selecting its slot bits
  for (genvar way = 0; way < WAYS; way++) begin : g_select
    localparam logic [2:0] WAY = 3'(way);

    assign victim_select[way] = upper == WAY[2] && half_upper[way/4] == WAY[1] && pair_upper[way/2] == WAY[0];
  end

  // Point every node on the touched way's path away from it
  assign touched[0] = !touch_way[2];
  assign touched[1] = touch_way[2] ? node[1] : !touch_way[1];
  assign touched[2] = touch_way[2] ? !touch_way[1] : node[2];

  for (genvar index = 0; index < 4; index++) begin : g_pair
    assign touched[3+index] = touch_way[2:1] == 2'(index) ? !touch_way[0] : node[3+index];
  end

  // Write the addressed set one cycle later
  // The write is registered so that the fanout to 1,792 flops starts from
  // flops, not from the victim choice. The forward above hides the delay.
  always_ff @(posedge clk) begin
    write_pending <= clear || touch;
    write_set <= clear ? clear_set : set;
    write_node <= clear ? '0 : touched;
    if (write_pending) begin
      tree[write_set] <= write_node;
    end
  end

endmodule
