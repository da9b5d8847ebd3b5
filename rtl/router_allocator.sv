// Router switch allocator

module router_allocator
  import llc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  // Requesters, two for each input port
  input  logic [PORTS-1:0][1:0] front_valid,
  input  logic [PORTS-1:0][1:0] front_head,
  input  logic [PORTS-1:0][1:0] front_tail,
  input  logic [PORTS-1:0][1:0][PORTS-1:0] front_route,
  input  logic [PORTS-1:0][VCS-1:0] credit_ready,

  // Grants
  output logic [PORTS-1:0][1:0] winner,
  output logic [PORTS-1:0][1:0] grant,
  output logic [PORTS-1:0][VCS-1:0] sent,

  // Switch setting for the next cycle
  output logic [PORTS-1:0] switch_valid,
  output logic [PORTS-1:0][PORTS-1:0] switch_select
);

  // Output VC ownership, head to tail
  logic [VCS-1:0][PORTS-1:0] owned;
  logic [PORTS-1:0][1:0][PORTS-1:0] held;
  logic [VCS-1:0][PORTS-1:0] ready_output;

  for (genvar channel = 0; channel < VCS; channel++) begin : g_channel
    for (genvar out = 0; out < PORTS; out++) begin : g_out
      assign ready_output[channel][out] = credit_ready[out][channel];
    end
  end

  // List the turns that XY routing makes
  function automatic logic [PORTS-1:0] turns_from(input int port);
    case (port)
      PORT_NORTH: turns_from = (PORTS'(1) << PORT_SOUTH) | (PORTS'(1) << PORT_LOCAL);
      PORT_SOUTH: turns_from = (PORTS'(1) << PORT_NORTH) | (PORTS'(1) << PORT_LOCAL);
      PORT_EAST: turns_from = ~(PORTS'(1) << PORT_EAST);
      PORT_WEST: turns_from = ~(PORTS'(1) << PORT_WEST);
      default: turns_from = '1;
    endcase
  endfunction

  // Find eligible requesters
  logic [PORTS-1:0][1:0] eligible;
  logic [PORTS-1:0][1:0][PORTS-1:0] legal_route;

  for (genvar port = 0; port < PORTS; port++) begin : g_requester
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      localparam int CHANNEL = (port == PORT_LOCAL) ? 1 : slot;
      logic [PORTS-1:0] free_output;
      logic head_ready;
      logic body_ready;

      // Never grant a turn that XY routing does not make. Such a flit can only
      // come from a faulty neighbour, and it stalls its own VC alone.
      assign legal_route[port][slot] = front_route[port][slot] & turns_from(port);

      // Let a head also take an output VC that its own input VC still holds.
      // A head without a tail must not hold an output VC until reset, so the
      // next head of the same input VC ends that packet.
      assign free_output = ready_output[CHANNEL] & ~(owned[CHANNEL] & ~held[port][slot]);

      // A body flit follows its head onto the output VC that the head holds
      assign head_ready = |(legal_route[port][slot] & free_output);
      assign body_ready = |(legal_route[port][slot] & ready_output[CHANNEL]);
      assign eligible[port][slot] = front_valid[port][slot] && (front_head[port][slot] ? head_ready : body_ready);
    end
  end

  // Arbitrate at each input, then at each output
  logic [PORTS-1:0][1:0] input_winner;
  logic [PORTS-1:0][PORTS-1:0] winner_route;
  logic [PORTS-1:0][PORTS-1:0] output_request;
  logic [PORTS-1:0][PORTS-1:0] output_grant;
  logic [PORTS-1:0] port_granted;

  for (genvar port = 0; port < PORTS; port++) begin : g_input
    rr_arbiter #(
      .WIDTH(2)
    ) u_arbiter (
      .clk(clk),
      .reset_n(reset_n),
      .request(eligible[port]),
      .advance(port_granted[port]),
      .grant(input_winner[port])
    );

    assign winner_route[port] = (input_winner[port][0] ? legal_route[port][0] : '0) | (input_winner[port][1] ? legal_route[port][1] : '0);

    for (genvar out = 0; out < PORTS; out++) begin : g_request
      assign output_request[out][port] = winner_route[port][out];
    end
  end

  for (genvar out = 0; out < PORTS; out++) begin : g_output
    rr_arbiter #(
      .WIDTH(PORTS)
    ) u_arbiter (
      .clk(clk),
      .reset_n(reset_n),
      .request(output_request[out]),
      .advance(|output_request[out]),
      .grant(output_grant[out])
    );
  end

  always_comb begin
    port_granted = '0;
    for (int out = 0; out < PORTS; out++) begin
      port_granted = port_granted | output_grant[out];
    end
    for (int port = 0; port < PORTS; port++) begin
      grant[port] = input_winner[port] & {2{port_granted[port]}};
    end
  end

  assign winner = input_winner;

  // Describe each input winner
  logic [PORTS-1:0] winner_vc;
  logic [PORTS-1:0] winner_head;
  logic [PORTS-1:0] winner_tail;

  for (genvar port = 0; port < PORTS; port++) begin : g_winner
    assign winner_vc[port] = (port == PORT_LOCAL) || input_winner[port][1];
    assign winner_head[port] = |(input_winner[port] & front_head[port]);
    assign winner_tail[port] = |(input_winner[port] & front_tail[port]);
  end

  // Release the output VC of a packet cut short by the next head
  logic [2*PORTS-1:0][VCS-1:0][PORTS-1:0] dropped;
  logic [VCS-1:0][PORTS-1:0] abandoned;

  for (genvar port = 0; port < PORTS; port++) begin : g_held
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      localparam int CHANNEL = (port == PORT_LOCAL) ? 1 : slot;

      assign dropped[2*port + slot][CHANNEL] = (grant[port][slot] && front_head[port][slot]) ? held[port][slot] : '0;
      assign dropped[2*port + slot][1 - CHANNEL] = '0;

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          held[port][slot] <= '0;
        end else if (grant[port][slot] && front_tail[port][slot]) begin
          held[port][slot] <= '0;
        end else if (grant[port][slot] && front_head[port][slot]) begin
          held[port][slot] <= legal_route[port][slot];
        end
      end
    end
  end

  always_comb begin
    abandoned = '0;
    for (int requester = 0; requester < 2 * PORTS; requester++) begin
      abandoned = abandoned | dropped[requester];
    end
  end

  // Claim and release output VCs
  logic [VCS-1:0][PORTS-1:0] opened;
  logic [VCS-1:0][PORTS-1:0] closed;

  for (genvar channel = 0; channel < VCS; channel++) begin : g_claim
    logic [PORTS-1:0] on_channel;

    assign on_channel = (channel == 0) ? ~winner_vc : winner_vc;

    for (genvar out = 0; out < PORTS; out++) begin : g_out
      assign sent[out][channel] = |(output_grant[out] & on_channel);
      assign opened[channel][out] = |(output_grant[out] & on_channel & winner_head & ~winner_tail);
      assign closed[channel][out] = |(output_grant[out] & on_channel & winner_tail);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      owned <= '0;
      switch_valid <= '0;
      switch_select <= '0;
    end else begin
      owned <= (owned & ~closed & ~abandoned) | opened;
      for (int out = 0; out < PORTS; out++) begin
        switch_valid[out] <= |output_grant[out];
      end
      switch_select <= output_grant;
    end
  end

endmodule
