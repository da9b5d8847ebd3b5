// Memory controllers on the mesh

module memory_controllers
  import llc_pkg::*;
  import llc_reference::*;
  import bench_env::*;
  import bench_scoreboard::*;
(
  input logic clk
);

  initial begin
    memory_waiting.delete();
    memory_last_ready = 0;
  end

  // Build the refill of one memory read and queue it toward the tile
  function automatic void send_refill(input memory_request request);
    head_t head;
    word_status_e status;
    flit_t flits[$];
    flit_t flips;
    line_t line;
    packet outgoing;

    // Lose the refill of a miss of a line that the test names
    if (!request.settle && refill_lost.exists(request.address) && refill_lost[request.address] > 0) begin
      refill_lost[request.address]--;
      refill_lost_on_way(request.read);
      note($sformatf("refill of %h from %02h lost", request.address, request.controller));
      return;
    end

    head.destination = tile_node;
    head.source = request.controller;
    head.kind = TYPE_REFILL;
    head.txn = request.txn;
    head.address = request.address;
    head.class_of_service = 4'h0;
    head.poison = request.poison;
    flits.push_back(encode_head(head));

    // Flip head bits as the test names them for this read, for the next refills, or for the refill path
    if (request.own_head_flips) begin
      flips = request.head_flips;
    end else if (refill_head_flips.size() > 0) begin
      // Read the front and then delete it, since Verilator loses the second pop_front of a wide queue here
      flips = refill_head_flips[0];
      refill_head_flips.delete(0);
    end else begin
      flips = refill_head_fault;
    end
    if (flips != '0) begin
      flits[0] ^= flips;
      void'(decode_head(flits[0], status));
      if (status == WORD_UNCORRECTABLE) begin
        refill_lost_on_way(request.read);
        refill_heads_dropped++;
      end
    end
    line = request.line;
    if (refill_line_flips.size() > 0) begin
      line ^= refill_line_flips.pop_front();
    end
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      flits.push_back(line_segment(line, segment));
    end

    outgoing = new();
    outgoing.flits = flits;
    outgoing.vc = 1;
    outgoing.ready_cycle = cycle;
    outgoing.port = arrival_port(request.controller, tile_node);
    if (outgoing.port == PORT_NONE || outgoing.port == PORT_LOCAL) begin
      fail($sformatf("memory controller %02h cannot reach the tile", request.controller));
      return;
    end

    // Send a broken-off copy ahead of the refill if asked
    if (refill_short_count > 0) begin
      packet broken;
      broken = new();
      broken.flits = flits[0:2];
      broken.vc = 1;
      broken.ready_cycle = cycle;
      broken.port = outgoing.port;
      send_queue[outgoing.port][1].push_back(broken);
      refill_short_count--;
    end
    send_queue[outgoing.port][1].push_back(outgoing);
    note($sformatf("refill of %h from %02h queued on %s", request.address, request.controller,
      port_name(outgoing.port)));
  endfunction

  always @(negedge clk) begin
    memory_request request;
    longint ready;

    // Serve each packet in arrival order. A writeback stores its line with its poison bit, and a read takes the
    // line as memory holds it then.
    while (memory_inbox.size() > 0) begin
      request = memory_inbox.pop_front();
      serve_memory(request);
      if (!request.write) begin
        ready = cycle + longint'($urandom_range(refill_delay_max, refill_delay_min));
        if (ready > memory_last_ready) begin
          memory_last_ready = ready;
        end
        request.cycle = memory_last_ready;
        memory_waiting.push_back(request);
      end
    end

    // Serve each node's reads in the order they arrived, past the nodes that hold theirs
    if (!refill_hold) begin
      bit blocked [node_t];
      int index;
      blocked.delete();
      index = 0;
      while (index < memory_waiting.size()) begin
        request = memory_waiting[index];
        if (blocked.exists(request.controller) || request.cycle > cycle ||
            (node_hold.exists(request.controller) && node_hold[request.controller])) begin
          blocked[request.controller] = 1;
          index++;
        end else begin
          memory_waiting.delete(index);
          send_refill(request);
        end
      end
    end
  end

endmodule
