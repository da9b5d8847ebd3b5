// Mesh router

module router
  import llc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic [3:0] node_x,
  input  logic [3:0] node_y,

  // Links
  input  logic [LINKS-1:0][FLIT_WIDTH-1:0] link_in_flit,
  input  logic [LINKS-1:0] link_in_valid,
  input  logic [LINKS-1:0] link_in_vc,
  input  logic [LINKS-1:0] link_in_head,
  input  logic [LINKS-1:0] link_in_tail,
  input  logic [LINKS-1:0] link_in_parity,
  input  logic [LINKS-1:0][1:0] link_in_credit,
  input  logic [LINKS-1:0] link_in_credit_parity,
  output logic [LINKS-1:0][FLIT_WIDTH-1:0] link_out_flit,
  output logic [LINKS-1:0] link_out_valid,
  output logic [LINKS-1:0] link_out_vc,
  output logic [LINKS-1:0] link_out_head,
  output logic [LINKS-1:0] link_out_tail,
  output logic [LINKS-1:0] link_out_parity,
  output logic [LINKS-1:0][1:0] link_out_credit,
  output logic [LINKS-1:0] link_out_credit_parity,

  // Ejection to the NI
  output logic [FLIT_WIDTH-1:0] eject_flit,
  output logic eject_valid,
  output logic eject_vc,
  output logic eject_head,
  output logic eject_tail,
  input  logic [1:0] eject_credit,

  // Injection from the NI
  input  logic inject_valid,
  input  logic inject_queue,
  input  logic inject_head,
  input  logic inject_tail,
  input  logic [FLIT_WIDTH-1:0] inject_flit,
  output logic [1:0][COUNT_WIDTH-1:0] inject_free,

  // Link errors
  output logic [LINKS-1:0] link_error
);

  // Keep the links quiet after reset
  localparam int QUIET_WIDTH = $clog2(RESET_QUIET_CYCLES + 1);

  logic [QUIET_WIDTH-1:0] quiet_count;
  logic quiet_ending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quiet_count <= QUIET_WIDTH'(RESET_QUIET_CYCLES - 1);
    end else if (quiet_count != '0) begin
      quiet_count <= quiet_count - 1'b1;
    end
  end

  assign quiet_ending = quiet_count <= QUIET_WIDTH'(1);

  // Per-port signals
  logic [PORTS-1:0][1:0] front_valid;
  logic [PORTS-1:0][1:0] front_head;
  logic [PORTS-1:0][1:0] front_tail;
  logic [PORTS-1:0][1:0][PORTS-1:0] front_route;
  logic [PORTS-1:0][1:0] winner;
  logic [PORTS-1:0][1:0] grant;
  logic [PORTS-1:0][VCS-1:0] sent;
  logic [PORTS-1:0][VCS-1:0] credit_ready;
  logic [LINKS-1:0][VCS-1:0] credit_received;
  logic [LINKS-1:0] link_open;
  logic [PORTS-1:0][FLIT_WIDTH-1:0] read_flit;
  logic [PORTS-1:0] read_vc;
  logic [PORTS-1:0] read_head;
  logic [PORTS-1:0] read_tail;
  logic [PORTS-1:0] switch_valid;
  logic [PORTS-1:0][PORTS-1:0] switch_select;
  logic [PORTS-1:0][FLIT_WIDTH-1:0] switch_flit;
  logic [PORTS-1:0] switch_vc;
  logic [PORTS-1:0] switch_head;
  logic [PORTS-1:0] switch_tail;

  // Link ports
  for (genvar port = 0; port < LINKS; port++) begin : g_link
    logic [1:0][COUNT_WIDTH-1:0] unused_free;

    router_input #(
      .ENTRIES(BUFFER_DEPTH),
      .LOCAL(1'b0)
    ) u_input (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .node_x(node_x),
      .node_y(node_y),
      .quiet_ending(quiet_ending),
      .in_flit(link_in_flit[port]),
      .in_valid(link_in_valid[port]),
      .in_queue(link_in_vc[port]),
      .in_head(link_in_head[port]),
      .in_tail(link_in_tail[port]),
      .in_parity(link_in_parity[port]),
      .in_credit(link_in_credit[port]),
      .in_credit_parity(link_in_credit_parity[port]),
      .link_error(link_error[port]),
      .link_open(link_open[port]),
      .credit_received(credit_received[port]),
      .free_count(unused_free),
      .front_valid(front_valid[port]),
      .front_head(front_head[port]),
      .front_tail(front_tail[port]),
      .front_route(front_route[port]),
      .winner(winner[port]),
      .grant(grant[port]),
      .read_flit(read_flit[port]),
      .read_vc(read_vc[port]),
      .read_head(read_head[port]),
      .read_tail(read_tail[port])
    );

    router_output #(
      .EJECT(1'b0)
    ) u_output (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .port_open(link_open[port]),
      .sent(sent[port]),
      .credit_received(credit_received[port]),
      .credit_ready(credit_ready[port]),
      .switch_valid(switch_valid[port]),
      .switch_flit(switch_flit[port]),
      .switch_vc(switch_vc[port]),
      .switch_head(switch_head[port]),
      .switch_tail(switch_tail[port]),
      .out_flit(link_out_flit[port]),
      .out_valid(link_out_valid[port]),
      .out_vc(link_out_vc[port]),
      .out_head(link_out_head[port]),
      .out_tail(link_out_tail[port]),
      .out_parity(link_out_parity[port]),
      .freed(grant[port]),
      .out_credit(link_out_credit[port]),
      .out_credit_parity(link_out_credit_parity[port])
    );
  end

  // Local port, two injection queues in one buffer
  router_input #(
    .ENTRIES(2 * BUFFER_DEPTH),
    .LOCAL(1'b1)
  ) u_local_input (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .node_x(node_x),
    .node_y(node_y),
    .quiet_ending(1'b1),
    .in_flit(inject_flit),
    .in_valid(inject_valid),
    .in_queue(inject_queue),
    .in_head(inject_head),
    .in_tail(inject_tail),
    .in_parity(1'b0),
    .in_credit(2'b00),
    .in_credit_parity(1'b0),
    .link_error(),
    .link_open(),
    .credit_received(),
    .free_count(inject_free),
    .front_valid(front_valid[PORT_LOCAL]),
    .front_head(front_head[PORT_LOCAL]),
    .front_tail(front_tail[PORT_LOCAL]),
    .front_route(front_route[PORT_LOCAL]),
    .winner(winner[PORT_LOCAL]),
    .grant(grant[PORT_LOCAL]),
    .read_flit(read_flit[PORT_LOCAL]),
    .read_vc(read_vc[PORT_LOCAL]),
    .read_head(read_head[PORT_LOCAL]),
    .read_tail(read_tail[PORT_LOCAL])
  );


  router_output #(
    .EJECT(1'b1)
  ) u_eject (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .port_open(1'b1),
    .sent(sent[PORT_LOCAL]),
    .credit_received(eject_credit),
    .credit_ready(credit_ready[PORT_LOCAL]),
    .switch_valid(switch_valid[PORT_LOCAL]),
    .switch_flit(switch_flit[PORT_LOCAL]),
    .switch_vc(switch_vc[PORT_LOCAL]),
    .switch_head(switch_head[PORT_LOCAL]),
    .switch_tail(switch_tail[PORT_LOCAL]),
    .out_flit(eject_flit),
    .out_valid(eject_valid),
    .out_vc(eject_vc),
    .out_head(eject_head),
    .out_tail(eject_tail),
    .out_parity(),
    .freed(2'b00),
    .out_credit(),
    .out_credit_parity()
  );

  // Switch allocation
  router_allocator u_allocator (
    .clk(clk),
    .reset_n(reset_n),
    .front_valid(front_valid),
    .front_head(front_head),
    .front_tail(front_tail),
    .front_route(front_route),
    .credit_ready(credit_ready),
    .winner(winner),
    .grant(grant),
    .sent(sent),
    .switch_valid(switch_valid),
    .switch_select(switch_select)
  );

  // Switch traversal
  router_crossbar u_crossbar (
    .read_flit(read_flit),
    .read_vc(read_vc),
    .read_head(read_head),
    .read_tail(read_tail),
    .switch_select(switch_select),
    .switch_flit(switch_flit),
    .switch_vc(switch_vc),
    .switch_head(switch_head),
    .switch_tail(switch_tail)
  );

endmodule
