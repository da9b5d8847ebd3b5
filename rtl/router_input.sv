// Router input buffer

module router_input
  import llc_pkg::*;
#(
  parameter int ENTRIES = BUFFER_DEPTH,
  parameter bit LOCAL = 1'b0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic [3:0] node_x,
  input  logic [3:0] node_y,
  input  logic quiet_ending,

  // Arriving flit and credits
  input  logic [FLIT_WIDTH-1:0] in_flit,
  input  logic in_valid,
  input  logic in_queue,
  input  logic in_head,
  input  logic in_tail,
  input  logic in_parity,
  input  logic [VCS-1:0] in_credit,
  input  logic in_credit_parity,

  // Port state
  output logic link_error,
  output logic link_open,
  output logic [VCS-1:0] credit_received,
  output logic [1:0][COUNT_WIDTH-1:0] free_count,

  // Allocator side, one requester per queue
  output logic [1:0] front_valid,
  output logic [1:0] front_head,
  output logic [1:0] front_tail,
  output logic [1:0][PORTS-1:0] front_route,
  input  logic [1:0] winner,
  input  logic [1:0] grant,

  // Switch traversal
  output logic [FLIT_WIDTH-1:0] read_flit,
  output logic read_vc,
  output logic read_head,
  output logic read_tail
);

  localparam int QUEUES = 2;

  // Entry state
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_queue;
  logic [ENTRIES-1:0] entry_head;
  logic [ENTRIES-1:0] entry_tail;
  logic [ENTRIES-1:0][PORTS-1:0] entry_route;
  logic [ENTRIES-1:0][FLIT_WIDTH-1:0] entry_flit;
  logic [ENTRIES-1:0][ENTRIES-1:0] entry_older;

  // Queue state
  logic [QUEUES-1:0][ENTRIES-1:0] front_entry;
  logic [QUEUES-1:0][PORTS-1:0] held_route;
  logic [QUEUES-1:0] front_fresh;
  logic [PORTS-1:0] fresh_route;
  logic [QUEUES-1:0][PORTS-1:0] last_route;
  logic [QUEUES-1:0][COUNT_WIDTH-1:0] queue_count;

  // Check link parity
  logic control_error;
  logic credit_error;
  logic port_stopped;
  logic flit_parity_good;

  assign control_error = !LOCAL && (^{in_valid, in_queue, in_head, in_tail, in_parity});
  assign credit_error = !LOCAL && (^{in_credit, in_credit_parity});
  assign port_stopped = link_error | control_error | credit_error;

  // Accept a flit on four of the five parity bits, since a flit with valid low
  // is not taken anyway. This keeps the parity tree short on the pin path.
  assign flit_parity_good = LOCAL || (^{in_queue, in_head, in_tail, in_parity});

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_error <= 1'b0;
      link_open <= 1'b0;
      credit_received <= '0;
    end else begin
      link_error <= port_stopped;
      link_open <= quiet_ending && !port_stopped;
      credit_received <= in_credit;
    end
  end

  // Choose the entry for an arrival
  logic [ENTRIES-1:0] first_free;
  logic any_free;
  logic queue_room;
  logic accept;
  logic arrival;
  logic [ENTRIES-1:0] store_entry;
  logic [ENTRIES-1:0] write_entry;

  always_comb begin
    any_free = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      first_free[entry] = !entry_valid[entry] && !any_free;
      any_free = any_free | !entry_valid[entry];
    end
  end

  assign queue_room = !LOCAL || (free_count[in_queue] != '0);
  assign accept = in_valid && flit_parity_good && !link_error && queue_room;
  assign arrival = accept && any_free;
  assign store_entry = first_free & {ENTRIES{in_valid}};
  assign write_entry = first_free & {ENTRIES{accept}};

  // Route the arrival
  function automatic logic [PORTS-1:0] xy_route(
    input logic [7:0] destination,
    input logic [3:0] x,
    input logic [3:0] y
  );
    xy_route = '0;
    if (destination[3:0] > x) begin
      xy_route[PORT_EAST] = 1'b1;
    end else if (destination[3:0] < x) begin
      xy_route[PORT_WEST] = 1'b1;
    end else if (destination[7:4] > y) begin
      xy_route[PORT_NORTH] = 1'b1;
    end else if (destination[7:4] < y) begin
      xy_route[PORT_SOUTH] = 1'b1;
    end else begin
      xy_route[PORT_LOCAL] = 1'b1;
    end
  endfunction

  logic [PORTS-1:0] head_route;
  logic [PORTS-1:0] arrival_route;

  assign head_route = xy_route(head_destination(in_flit), node_x, node_y);
  assign arrival_route = in_head ? head_route : last_route[in_queue];

  // Keep the route of a link arrival in a flop of its own. A front that was
  // empty takes its route from there for one cycle, so that the route logic
  // on the link pins feeds no allocation multiplexers. Injected flits come
  // from flops in the NI and need no such stage.
  always_ff @(posedge clk) begin
    fresh_route <= arrival_route;
  end

  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_front_route
    assign front_route[queue] = (front_fresh[queue] && !LOCAL) ? fresh_route : held_route[queue];
  end

  // Store the flit
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic entry_clock;
    logic [FLIT_WIDTH-1:0] stored_flit;

    clock_gate u_gate (
      .clk(clk),
      .enable(store_entry[entry]),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_flit <= in_flit;
    end

    assign entry_flit[entry] = stored_flit;
  end

  // Find the entry behind each front
  logic [QUEUES-1:0][ENTRIES-1:0] second_entry;
  logic [QUEUES-1:0] second_valid;
  logic [QUEUES-1:0] second_head;
  logic [QUEUES-1:0] second_tail;
  logic [QUEUES-1:0][PORTS-1:0] second_route;

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      logic [ENTRIES-1:0] behind;
      logic [ENTRIES-1:0] second;
      logic [PORTS-1:0] route;
      behind = entry_valid & ~front_entry[queue] & (queue == 0 ? ~entry_queue : entry_queue);
      second = '0;
      route = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        second[entry] = behind[entry] && !(|(behind & entry_older[entry]));
        route = route | (second[entry] ? entry_route[entry] : '0);
      end
      second_entry[queue] = second;
      second_route[queue] = route;
      second_valid[queue] = |behind;
      second_head[queue] = |(second & entry_head);
      second_tail[queue] = |(second & entry_tail);
    end
  end

  // Prepare the next front for both outcomes of allocation
  logic [QUEUES-1:0] arrival_here;
  logic [QUEUES-1:0] granted_valid;
  logic [QUEUES-1:0][ENTRIES-1:0] granted_entry;
  logic [QUEUES-1:0] granted_head;
  logic [QUEUES-1:0] granted_tail;
  logic [QUEUES-1:0] granted_fresh;
  logic [QUEUES-1:0] waiting_valid;
  logic [QUEUES-1:0][ENTRIES-1:0] waiting_entry;
  logic [QUEUES-1:0] waiting_head;
  logic [QUEUES-1:0] waiting_tail;
  logic [QUEUES-1:0] waiting_fresh;

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      arrival_here[queue] = arrival && (in_queue == (queue != 0));
      if (second_valid[queue]) begin
        granted_entry[queue] = second_entry[queue];
        granted_head[queue] = second_head[queue];
        granted_tail[queue] = second_tail[queue];
      end else begin
        granted_entry[queue] = arrival_here[queue] ? write_entry : '0;
        granted_head[queue] = arrival_here[queue] && in_head;
        granted_tail[queue] = arrival_here[queue] && in_tail;
      end
      granted_valid[queue] = second_valid[queue] || arrival_here[queue];
      granted_fresh[queue] = !second_valid[queue] && arrival_here[queue];
      if (front_valid[queue]) begin
        waiting_entry[queue] = front_entry[queue];
        waiting_head[queue] = front_head[queue];
        waiting_tail[queue] = front_tail[queue];
      end else begin
        waiting_entry[queue] = arrival_here[queue] ? write_entry : '0;
        waiting_head[queue] = arrival_here[queue] && in_head;
        waiting_tail[queue] = arrival_here[queue] && in_tail;
      end
      waiting_valid[queue] = front_valid[queue] || arrival_here[queue];
      waiting_fresh[queue] = !front_valid[queue] && arrival_here[queue];
    end
  end

  // Mark a new entry younger than all others
  logic [ENTRIES-1:0][ENTRIES-1:0] entry_older_next;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic [ENTRIES-1:0] row;
      if (store_entry[entry]) begin
        row = ~(ENTRIES'(1) << entry);
      end else begin
        row = entry_older[entry] & ~store_entry;
      end
      entry_older_next[entry] = row;
    end
  end

  // Release granted entries
  logic [ENTRIES-1:0] released;

  assign released = (grant[0] ? front_entry[0] : '0) | (grant[1] ? front_entry[1] : '0);

  // Update entry and queue state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      entry_queue <= '0;
      entry_head <= '0;
      entry_tail <= '0;
      entry_route <= '0;
      entry_older <= '0;
      front_valid <= '0;
      front_entry <= '0;
      front_head <= '0;
      front_tail <= '0;
      held_route <= '0;
      front_fresh <= '0;
      last_route <= '0;
    end else begin
      entry_valid <= (entry_valid & ~released) | write_entry;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (store_entry[entry]) begin
          entry_queue[entry] <= in_queue;
          entry_head[entry] <= in_head;
          entry_tail[entry] <= in_tail;
          entry_route[entry] <= arrival_route;
        end
      end
      entry_older <= entry_older_next;
      for (int queue = 0; queue < QUEUES; queue++) begin
        front_valid[queue] <= grant[queue] ? granted_valid[queue] : waiting_valid[queue];
        front_entry[queue] <= grant[queue] ? granted_entry[queue] : waiting_entry[queue];
        front_head[queue] <= grant[queue] ? granted_head[queue] : waiting_head[queue];
        front_tail[queue] <= grant[queue] ? granted_tail[queue] : waiting_tail[queue];
        front_fresh[queue] <= grant[queue] ? granted_fresh[queue] : waiting_fresh[queue];
        if (LOCAL && (grant[queue] ? granted_fresh[queue] : waiting_fresh[queue])) begin
          held_route[queue] <= arrival_route;
        end else begin
          held_route[queue] <= grant[queue] ? second_route[queue] : front_route[queue];
        end
        if (arrival_here[queue] && in_head) begin
          last_route[queue] <= head_route;
        end
      end
    end
  end

  // Count local queue entries, choosing between two sums once the grant is known
  logic [QUEUES-1:0][COUNT_WIDTH-1:0] filled_count;
  logic [QUEUES-1:0][COUNT_WIDTH-1:0] open_count;

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      filled_count[queue] = queue_count[queue] + COUNT_WIDTH'(arrival_here[queue]);
      open_count[queue] = COUNT_WIDTH'(BUFFER_DEPTH) - filled_count[queue];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_count <= '0;
      free_count <= '0;
    end else begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        queue_count[queue] <= grant[queue] ? filled_count[queue] - 1'b1 : filled_count[queue];
        if (LOCAL) begin
          free_count[queue] <= grant[queue] ? open_count[queue] + 1'b1 : open_count[queue];
        end
      end
    end
  end

  // Hold the input winner's entry for switch traversal. The crossbar reads
  // it only when the winner was also granted an output.
  logic [ENTRIES-1:0] read_entry;
  logic read_queue;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_entry <= '0;
      read_queue <= 1'b0;
      read_head <= 1'b0;
      read_tail <= 1'b0;
    end else begin
      read_entry <= winner[1] ? front_entry[1] : front_entry[0];
      read_queue <= winner[1];
      read_head <= winner[1] ? front_head[1] : front_head[0];
      read_tail <= winner[1] ? front_tail[1] : front_tail[0];
    end
  end

  assign read_vc = LOCAL ? 1'b1 : read_queue;

  always_comb begin
    read_flit = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      read_flit = read_flit | (read_entry[entry] ? entry_flit[entry] : '0);
    end
  end

endmodule
