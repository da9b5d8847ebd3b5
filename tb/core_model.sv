// Requesters on the mesh

package core_model;
  import llc_pkg::*;
  import llc_reference::*;
  import bench_env::*;
  import bench_scoreboard::*;

  // Next transaction id per requester node
  int next_txn [256];

  // Serial number that keeps pass-through heads apart
  int pass_serial;

  function automatic void reset_requesters();
    for (int node = 0; node < 256; node++) begin
      next_txn[node] = 0;
    end
    pass_serial = 1;
  endfunction

  class requester_model;
    // Queue a packet on the link by which it reaches the tile
    function packet queue_packet(input node_t source, input node_t destination, input bit vc,
                                 input flit_t flits[$], input longint ready_cycle);
      packet outgoing;
      outgoing = new();
      outgoing.flits = flits;
      outgoing.vc = vc;
      outgoing.ready_cycle = ready_cycle;
      outgoing.port = arrival_port(source, destination);
      if (outgoing.port == PORT_NONE || outgoing.port == PORT_LOCAL) begin
        fail($sformatf("bench placed node %02h where its packet to %02h misses the tile", source, destination));
        return outgoing;
      end
      send_queue[outgoing.port][vc].push_back(outgoing);
      return outgoing;
    endfunction

    function logic [TXN_WIDTH-1:0] take_txn(input node_t requester);
      logic [TXN_WIDTH-1:0] txn;
      for (int attempt = 0; attempt < 256; attempt++) begin
        txn = next_txn[requester][TXN_WIDTH-1:0];
        next_txn[requester] = (next_txn[requester] + 1) % 256;
        if (!reads.exists(read_key(requester, txn))) begin
          return txn;
        end
      end
      fail($sformatf("node %02h has no free txn", requester));
      return txn;
    endfunction

    // Read request, with optional bit flips in the head as it enters
    function read_expectation issue_read(input node_t requester, input address_t address,
                                         input longint ready_cycle = 0,
                                         input flit_t head_flips = '0);
      read_expectation expectation;
      line_record record;
      head_t head;
      flit_t flits[$];

      expectation = new();
      expectation.requester = requester;
      expectation.txn = take_txn(requester);
      expectation.address = address;
      expectation.poison = POISON_NEVER;
      expectation.exact = 0;
      expectation.exact_line = '0;
      expectation.issue_cycle = cycle;

      // Take as floor what the requester wrote itself and what others have already seen
      record = line_of(address);
      expectation.floor = record.observed;
      if (record.writer == int'(requester) && record.writer_version > expectation.floor) begin
        expectation.floor = record.writer_version;
      end

      head.destination = tile_node;
      head.source = requester;
      head.kind = TYPE_READ;
      head.txn = expectation.txn;
      head.address = address;
      head.class_of_service = address[3:0];
      head.poison = 0;
      flits.push_back(encode_head(head) ^ head_flips);
      expectation.request = queue_packet(requester, tile_node, 1'b0, flits, ready_cycle);
      expect_read(expectation);
      return expectation;
    endfunction

    // Writeback of a whole line, as given, with optional head flips and the poison bit
    function packet issue_writeback(input node_t writer, input address_t address, input line_t line,
                                    input longint ready_cycle = 0,
                                    input flit_t head_flips = '0,
                                    input bit record = 1,
                                    input bit poison = 0);
      head_t head;
      flit_t flits[$];
      head.destination = tile_node;
      head.source = writer;
      head.kind = TYPE_WRITEBACK;
      head.txn = take_txn(writer);
      head.address = address;
      head.class_of_service = 4'h0;
      head.poison = poison;
      flits.push_back(encode_head(head) ^ head_flips);
      for (int segment = 0; segment < SEGMENTS; segment++) begin
        flits.push_back(line_segment(line, segment));
      end
      if (record) begin
        void'(record_writeback(writer, address, line, poison));
      end
      return queue_packet(writer, tile_node, 1'b0, flits, ready_cycle);
    endfunction

    // A new value for a line, as a writer would make it
    function line_t new_line_value(input address_t address);
      line_record record;
      record = line_of(address);
      return encode_line(memory_pattern(address, record.versions.size() + 17 * int'($urandom_range(1000, 0))));
    endfunction

    // Packet that only crosses the tile
    function packet issue_pass(input node_t source, input node_t destination, input bit vc,
                               input int length, input longint ready_cycle = 0,
                               input flit_t head_flips = '0);
      head_t head;
      flit_t flits[$];
      packet outgoing;
      int in_port;
      int out_port;

      head.destination = destination;
      head.source = source;
      head.kind = vc ? TYPE_RESPONSE : TYPE_READ;
      head.txn = pass_serial[7:0];
      head.address = {14'h0, pass_serial[31:0]};
      head.class_of_service = 4'h0;
      head.poison = 0;
      pass_serial++;
      flits.push_back(encode_head(head) ^ head_flips);
      for (int index = 1; index < length; index++) begin
        flits.push_back({$urandom, $urandom, $urandom, $urandom, $urandom});
      end
      in_port = arrival_port(source, destination);
      out_port = route(tile_node, voted_destination(flits[0]));
      outgoing = queue_packet(source, destination, vc, flits, ready_cycle);
      if (in_port != PORT_NONE && out_port != PORT_LOCAL) begin
        expect_pass(outgoing, in_port, out_port);
      end else begin
        fail("bench chose a pass-through that ends at the tile");
      end
      return outgoing;
    endfunction
  endclass

  requester_model requesters = new();

  function automatic read_expectation issue_read(input node_t requester, input address_t address,
                                                 input longint ready_cycle = 0,
                                                 input flit_t head_flips = '0);
    return requesters.issue_read(requester, address, ready_cycle, head_flips);
  endfunction

  function automatic packet issue_writeback(input node_t writer, input address_t address, input line_t line,
                                            input longint ready_cycle = 0,
                                            input flit_t head_flips = '0,
                                            input bit record = 1,
                                            input bit poison = 0);
    return requesters.issue_writeback(writer, address, line, ready_cycle, head_flips, record, poison);
  endfunction

  function automatic line_t new_line_value(input address_t address);
    return requesters.new_line_value(address);
  endfunction

  function automatic packet issue_pass(input node_t source, input node_t destination, input bit vc,
                                       input int length, input longint ready_cycle = 0,
                                       input flit_t head_flips = '0);
    return requesters.issue_pass(source, destination, vc, length, ready_cycle, head_flips);
  endfunction

endpackage
