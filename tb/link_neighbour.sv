// Neighbour router on one link

module link_neighbour
  import llc_pkg::*;
  import llc_reference::*;
  import bench_env::*;
  import bench_scoreboard::*;
#(
  parameter int PORT = PORT_NORTH
) (
  input  logic clk,
  input  logic reset_n,

  // From the tile
  input  logic [FLIT_WIDTH-1:0] tile_flit,
  input  logic tile_valid,
  input  logic tile_vc,
  input  logic tile_head,
  input  logic tile_tail,
  input  logic tile_parity,
  input  logic [1:0] tile_credit,
  input  logic tile_credit_parity,

  // To the tile
  output logic [FLIT_WIDTH-1:0] flit,
  output logic valid,
  output logic vc,
  output logic head,
  output logic tail,
  output logic parity,
  output logic [1:0] credit,
  output logic credit_parity
);

  // Own reset through a two-flop synchronizer, in assertion as in release, and cycles since release
  logic [1:0] reset_stages;
  int released_for;
  bit active;
  bit may_send;

  // Receive side
  longint buffer [VCS][$];
  packet assembling [VCS];
  longint received [VCS];
  longint credits_returned [VCS];
  logic [1:0] recent_credit [2];
  logic [1:0] drained;
  int drain_turn;

  // Send side, with the tile's input buffer as this sender counts it
  int in_use [VCS];
  int unanswered [VCS];
  logic [1:0] credit_pipe [4];
  packet current [VCS];
  int position [VCS];
  int send_turn;

  // Credits seen from the tile in this cycle
  logic [1:0] observed_credit;

  function automatic void clear_state();
    for (int lane = 0; lane < VCS; lane++) begin
      buffer[lane].delete();
      assembling[lane] = null;
      received[lane] = 0;
      credits_returned[lane] = 0;
      in_use[lane] = 0;
      unanswered[lane] = 0;
      current[lane] = null;
      position[lane] = 0;
    end
    for (int stage = 0; stage < 4; stage++) begin
      credit_pipe[stage] = 2'b00;
    end
    recent_credit[0] = 2'b00;
    recent_credit[1] = 2'b00;
    drained = 2'b00;
    drain_turn = 0;
    send_turn = 0;
  endfunction

  initial begin
    reset_stages = 2'b00;
    observed_credit = 2'b00;
    released_for = 0;
    active = 0;
    may_send = 0;
    clear_state();
    flit = '0;
    valid = 0;
    vc = 0;
    head = 0;
    tail = 0;
    parity = 0;
    credit = 2'b00;
    credit_parity = 0;
  end

  // Whether the tile has left reset, so that a flit or credit lost now is lost for good
  function automatic bit tile_running();
    return !tile_in_reset && tile_reset_pin && cycle >= tile_release_cycle + 2;
  endfunction

  // Check what the tile drives onto the link
  task automatic take_from_tile();
    bit lane;
    bit quiet;
    longint held [VCS];

    if ($isunknown({tile_valid, tile_vc, tile_head, tile_tail, tile_parity, tile_credit, tile_credit_parity})) begin
      fail($sformatf("%s link control from the tile is unknown", port_name(PORT)));
      return;
    end
    if (link_dead[PORT]) begin
      if (cycle >= link_dead_cycle[PORT] && (tile_valid || tile_credit != 2'b00)) begin
        fail($sformatf("stopped %s port still drives a flit or credit", port_name(PORT)));
      end
      return;
    end
    if (tile_parity != ^{tile_valid, tile_vc, tile_head, tile_tail}) begin
      fail($sformatf("%s link control parity from the tile is wrong", port_name(PORT)));
    end
    if (tile_credit_parity != ^tile_credit) begin
      fail($sformatf("%s credit parity from the tile is wrong", port_name(PORT)));
    end

    // Note the first credit after the tile's reset
    if (tile_in_reset) begin
      first_credit_cycle[PORT] = -1;
      first_credit[PORT] = 2'b00;
    end else if (first_credit_cycle[PORT] < 0 && tile_credit != 2'b00) begin
      first_credit_cycle[PORT] = cycle;
      first_credit[PORT] = tile_credit;
    end

    // Hold the tile silent in reset and for its quiet cycles after release
    quiet = tile_in_reset || (cycle - tile_release_cycle < 2 + RESET_QUIET_CYCLES);
    if (quiet && (tile_valid || tile_credit != 2'b00)) begin
      fail($sformatf("tile drove %s link during reset or its quiet cycles", port_name(PORT)));
      return;
    end
    // Allow both credit bits together only where credits held through the quiet window leave
    if (tile_credit == 2'b11 && (cycle - tile_release_cycle < 2 + RESET_QUIET_CYCLES ||
                                 cycle - tile_release_cycle >= 2 + RESET_QUIET_CYCLES + BUFFER_DEPTH)) begin
      fail($sformatf("tile returned two credits in one cycle on %s", port_name(PORT)));
    end

    // Take credits for the tile's input buffer
    observed_credit = 2'b00;
    for (int lane_index = 0; lane_index < VCS; lane_index++) begin
      if (tile_credit[lane_index]) begin
        if (!active) begin
          if (tile_running()) begin
            fail($sformatf("tile returned a credit on %s while the neighbour was in reset", port_name(PORT)));
          end
        end else if (unanswered[lane_index] == 0) begin
          fail($sformatf("tile returned a VC%0d credit on %s for an empty buffer", lane_index, port_name(PORT)));
        end else begin
          unanswered[lane_index]--;
          observed_credit[lane_index] = 1;
        end
      end
    end

    if (!tile_valid) return;
    lane = tile_vc;
    if (!active) begin
      if (tile_running()) begin
        fail($sformatf("tile sent a flit on %s while the neighbour was in reset", port_name(PORT)));
      end
      return;
    end

    // Hold the tile to the credit rule, counting only credits on the link three or more cycles ago
    for (int lane_index = 0; lane_index < VCS; lane_index++) begin
      held[lane_index] = received[lane_index] - credits_returned[lane_index] +
        longint'(recent_credit[0][lane_index]) + longint'(recent_credit[1][lane_index]);
    end
    if (held[lane] > BUFFER_DEPTH - 2 || held[0] + held[1] > BUFFER_DEPTH - 1) begin
      fail($sformatf("tile sent a VC%0d flit on %s beyond its credits (%0d and %0d unanswered)", lane,
        port_name(PORT), held[0], held[1]));
    end
    received[lane]++;
    buffer[lane].push_back(cycle);
    link_flits[PORT][lane]++;
    if (link_first[PORT] < 0) link_first[PORT] = cycle;
    link_last[PORT] = cycle;

    // Assemble the packet
    if (tile_head) begin
      if (assembling[lane] != null) begin
        fail($sformatf("head inside a packet on %s VC%0d", port_name(PORT), lane));
      end
      assembling[lane] = new();
      assembling[lane].vc = lane;
      assembling[lane].port = PORT;
    end else if (assembling[lane] == null) begin
      fail($sformatf("flit without a head on %s VC%0d", port_name(PORT), lane));
      return;
    end
    if ($isunknown(tile_flit)) begin
      fail($sformatf("flit on %s has unknown bits", port_name(PORT)));
    end
    assembling[lane].flits.push_back(tile_flit);
    assembling[lane].arrival_cycle.push_back(cycle);
    if (tile_tail) begin
      packet_out(PORT, assembling[lane]);
      assembling[lane] = null;
    end
  endtask

  // Take a flit out of the input buffer, one a cycle as a tile does, or one of each VC when allowed
  task automatic drain_buffer();
    int lane;
    drained = 2'b00;
    for (int step = 0; step < VCS; step++) begin
      lane = (drain_turn + step) % VCS;
      if (buffer[lane].size() > 0 && buffer[lane][0] < cycle && !drain_hold[PORT][lane] &&
          random_percent() >= drain_stall_percent[PORT]) begin
        void'(buffer[lane].pop_front());
        drained[lane] = 1;
        if (!drain_both[PORT]) begin
          drain_turn = (lane + 1) % VCS;
          break;
        end
      end
    end
  endtask

  // Send one flit into the tile under the credits counted so far
  task automatic send_to_tile();
    int lane;
    int chosen;
    packet outgoing;
    logic [4:0] control;

    // Free the entries whose credits have come through the sender's pipeline
    for (int lane_index = 0; lane_index < VCS; lane_index++) begin
      if (credit_pipe[credit_use_delay[PORT] - 1][lane_index]) begin
        in_use[lane_index]--;
      end
    end
    for (int stage = 3; stage > 0; stage--) begin
      credit_pipe[stage] = credit_pipe[stage - 1];
    end
    credit_pipe[0] = observed_credit;
    observed_credit = 2'b00;

    // Idle cycle with junk on the payload
    valid <= 0;
    vc <= 0;
    head <= 0;
    tail <= 0;
    parity <= 0;
    flit <= {$urandom, $urandom, $urandom, $urandom, $urandom};

    if (push_junk[PORT]) begin
      valid <= 1;
      head <= 1;
      tail <= 1;
      vc <= 1;
      parity <= 0;
      return;
    end
    if (control_fault[PORT] != 5'b0) begin
      {parity, tail, head, vc, valid} <= control_fault[PORT];
      control_fault[PORT] = 5'b0;
      return;
    end
    if (!may_send || link_dead[PORT]) return;
    if (random_percent() < send_gap_percent[PORT]) return;

    chosen = -1;
    for (int step = 0; step < VCS; step++) begin
      lane = (send_turn + step) % VCS;
      if (current[lane] == null && send_queue[PORT][lane].size() > 0 &&
          send_queue[PORT][lane][0].ready_cycle <= cycle) begin
        current[lane] = send_queue[PORT][lane].pop_front();
        position[lane] = 0;
      end
      if (chosen < 0 && current[lane] != null && in_use[0] + in_use[1] < BUFFER_DEPTH &&
          in_use[lane] < BUFFER_DEPTH - 1) begin
        chosen = lane;
      end
    end
    if (chosen < 0) return;
    send_turn = (chosen + 1) % VCS;

    outgoing = current[chosen];
    control = {1'b0, position[chosen] == outgoing.flits.size() - 1 && !outgoing.no_tail,
               position[chosen] == 0 && !outgoing.no_head, chosen[0], 1'b1};
    control[4] = ^control[3:0];
    flit <= outgoing.flits[position[chosen]];
    valid <= control[0];
    vc <= control[1];
    head <= control[2];
    tail <= control[3];
    parity <= control[4];
    outgoing.sent_cycle.push_back(cycle);
    in_use[chosen]++;
    unanswered[chosen]++;
    position[chosen]++;
    if (position[chosen] == outgoing.flits.size()) begin
      packet_in(PORT, outgoing);
      current[chosen] = null;
    end
  endtask

  always @(negedge clk) begin
    logic [1:0] returned;

    // Count cycles since own reset release
    reset_stages = {reset_stages[0], reset_n};
    if (!reset_stages[1]) begin
      released_for = 0;
    end else if (released_for < 1000) begin
      released_for++;
    end
    active = released_for >= 1;
    may_send = released_for >= 1 + RESET_QUIET_CYCLES;
    if (!active) begin
      clear_state();
    end

    if (checks_armed) begin
      take_from_tile();
    end

    // Return last cycle's drained entries as credits, with an injected fault if asked
    returned = drained;
    credits_returned[0] += longint'(returned[0]);
    credits_returned[1] += longint'(returned[1]);
    recent_credit[1] = recent_credit[0];
    recent_credit[0] = returned;
    credit <= returned ^ {credit_fault[PORT] == 2, credit_fault[PORT] == 1};
    credit_parity <= (^returned) ^ (credit_fault[PORT] == 3);
    credit_fault[PORT] = 0;
    if (active) begin
      drain_buffer();
    end else begin
      drained = 2'b00;
    end
    send_to_tile();
  end

endmodule
