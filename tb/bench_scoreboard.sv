// Testbench scoreboard

package bench_scoreboard;
  import llc_pkg::*;
  import llc_reference::*;
  import bench_env::*;

  // ------------------------------------------------------------------
  // Line history

  // One written value of a line, with the form a scrub leaves if it was sent with a correctable error
  class line_version;
    line_t forms[$];
    logic [511:0] data;
    word_status_e status;
    bit poisoned;

    function new(input line_t line, input bit poison = 0);
      line_t corrected;
      poisoned = poison;
      forms.push_back(line);
      data = line_data(line, status);
      corrected = encode_line(data);
      if (status == WORD_CORRECTED && corrected != line) begin
        forms.push_back(corrected);
      end
    endfunction

    function bit has_form(input line_t line);
      foreach (forms[index]) begin
        if (forms[index] == line) return 1;
      end
      return 0;
    endfunction
  endclass

  class line_record;
    address_t address;
    line_version versions[$];
    int observed;
    int memory_version;
    int writer;
    int writer_version;

    function new(input address_t line_address);
      line_version first;
      address = line_address;
      first = new(encode_line(memory_pattern(line_address, 0)));
      versions.push_back(first);
      observed = 0;
      memory_version = 0;
      writer = -1;
      writer_version = 0;
    endfunction

    function int newest();
      return versions.size() - 1;
    endfunction

    // Newest version at or above the floor that the line equals, else -1
    function int find(input line_t line, input int floor);
      for (int index = versions.size() - 1; index >= floor; index--) begin
        if (versions[index].has_form(line)) return index;
      end
      return -1;
    endfunction
  endclass

  line_record lines [address_t];

  // ------------------------------------------------------------------
  // Register shadow that routing checks need

  int memory_select /* verilator public_flat_rw */;
  logic [63:0] memory_table /* verilator public_flat_rw */;

  // ------------------------------------------------------------------
  // Read requests in flight

  typedef enum int {
    POISON_NEVER = 0,
    POISON_ALWAYS = 1,
    POISON_EITHER = 2
  } poison_rule_e;

  class read_expectation;
    node_t requester;
    logic [TXN_WIDTH-1:0] txn;
    address_t address;
    int floor;
    poison_rule_e poison;
    bit exact;
    line_t exact_line;
    packet request;
    longint issue_cycle;
    int serial;
  endclass

  read_expectation reads [int];
  int reads_issued;
  int reads_completed;
  int reads_poisoned;

  // Latency of the last response, head in to first data flit out, and its arrival
  longint last_hit_latency;
  longint response_cycles[$];

  function automatic int read_key(input node_t requester, input logic [TXN_WIDTH-1:0] txn);
    return int'(requester) * 256 + int'(txn);
  endfunction

  // Versions of a line returned to one requester, by the order of its reads. A requester's reads enter on
  // one link and VC, so they reach the tag pipeline in that order and may not see the line go back in time.
  typedef logic [NODE_WIDTH+LA_WIDTH-1:0] stream_key_t;

  class returned_version;
    int serial;
    int version;
  endclass

  returned_version returned [stream_key_t][$];
  int read_serial;

  // ------------------------------------------------------------------
  // Writebacks from requesters

  int writebacks_issued;

  // ------------------------------------------------------------------
  // Memory side

  // One memory read that the slice sent, with the fate of its refill. A read that timed out in WAIT leaves
  // its id owed, and its entry follows it with settle reads of the same line to the same node. A settle read
  // sent again with its predecessor's generation is a repeat.
  class sent_read;
    logic [TXN_WIDTH-1:0] txn;
    address_t address;
    node_t node;
    longint cycle;
    bit settle;
    bit repeated;
    bit settle_after;
    sent_read previous;
    int queued;
    bit answered;
    longint refill_cycle;

    function int entry();
      return int'(txn[2:0]);
    endfunction

    function logic [4:0] generation();
      return txn[TXN_WIDTH-1:3];
    endfunction
  endclass

  class memory_request;
    bit write;
    bit poison;
    bit settle;
    address_t address;
    logic [TXN_WIDTH-1:0] txn;
    node_t controller;
    line_t line;
    longint cycle;
    int port;
    sent_read read;
    bit own_head_flips;
    flit_t head_flips;
  endclass

  memory_request memory_inbox[$];

  // Reads that the memory controllers hold, each with the data that memory had when it arrived
  memory_request memory_waiting[$];
  longint memory_last_ready;
  longint last_memory_read_cycle;

  // A retired miss leaves its dirty victim in place, which may then be written back twice
  bit timeouts_seen /* verilator public_flat_rw */;
  int memory_outstanding [address_t];
  line_t memory_contents [address_t];
  bit memory_poison [address_t];

  // Transaction id of the last memory read of each line, settle reads left out
  logic [TXN_WIDTH-1:0] memory_read_txn [address_t];
  int memory_reads;
  int settle_reads;
  int memory_writebacks;
  int refills_sent;
  int refill_heads_dropped;

  // Memory reads since the last main reset, the last one of each miss entry, and those whose refill has
  // neither entered the tile nor been lost or dropped, so that they can still be answered
  sent_read read_log[$];
  sent_read entry_read [MISS_ENTRIES];
  sent_read reads_unanswered[$];

  // Cycles of the last 1,024 in which a flit that the tile made itself left on a link. Such flits pass the
  // local port in order, and leave at the pace of their links, so a memory read may have waited behind as many
  // cycles as the run of them just before it, counting gaps of up to LOCAL_GAP_CYCLES.
  localparam int LOCAL_HISTORY = 1024;
  localparam int LOCAL_GAP_CYCLES = 2;
  bit local_flit [LOCAL_HISTORY];
  longint local_flit_cycle [LOCAL_HISTORY];

  // Register shadow for the miss timeout, never above the value in the tile, and the cycle from which each value
  // held since the last main reset
  int miss_timeout_value /* verilator public_flat_rw */ = 4096;
  bit timeout_enabled /* verilator public_flat_rw */ = 1;
  longint timeout_from[$];
  int timeout_held[$];

  function automatic void set_miss_timeout(input int value);
    miss_timeout_value = value;
    timeout_from.push_back(cycle);
    timeout_held.push_back(value);
  endfunction

  // Cycles by which a refill's entry into the tile precedes its stage 1 decision, at least and at most.
  // SETTLE_JITTER_CYCLES also allows for a settle read held up behind other sends.
  localparam int REFILL_ENTRY_CYCLES = 6;
  localparam int SETTLE_JITTER_CYCLES = 4;
  localparam int REFILL_ENTRY_MOST = REFILL_ENTRY_CYCLES + SETTLE_JITTER_CYCLES;

  // Cycles from the injector's take of a settle read to its link cycle, and from the timeout that gives a settle
  // read up to the link cycle of the next, with nothing ahead of them at the local port
  localparam int SETTLE_SEND_CYCLES = 3;
  localparam int SETTLE_GIVE_UP_CYCLES = 4;

  // Tile entry cycles of the refills that surely reach stage 1 matching no miss entry, oldest first. Each
  // restarts the wait of every settle read outstanding then.
  longint late_refills[$];

  // New generations that a settling entry sends after the oldest that may still be answered, before a repeat
  localparam int SETTLE_STEPS = 31;

  // Exact memory events of a directed step
  bit strict_memory /* verilator public_flat_rw */;
  memory_request memory_expected[$];

  // ------------------------------------------------------------------
  // Pass-through traffic

  class pass_expectation;
    packet sent;
    int in_port;
    int out_port;
  endclass

  pass_expectation pass_by_head [flit_t];
  pass_expectation pass_streams [LINKS][VCS][LINKS][$];
  int passes_issued;
  int passes_completed;
  longint last_pass_latency;

  // ------------------------------------------------------------------
  // Totals

  function automatic bit read_open(input read_expectation expectation);
    int key;
    key = read_key(expectation.requester, expectation.txn);
    return reads.exists(key) && reads[key] == expectation;
  endfunction

  function automatic int reads_open();
    return reads.size();
  endfunction

  function automatic int passes_open();
    return pass_by_head.size();
  endfunction

  // Name of a memory packet for messages
  function automatic string memory_packet_name(input bit write, input bit poison, input bit settle = 0);
    string name;
    name = write ? "writeback" : settle ? "settle read" : "read";
    if (poison) name = {"poisoned ", name};
    return name;
  endfunction

  class scoreboard_checks;
    function line_record line_of(input address_t address);
      if (!lines.exists(address)) begin
        lines[address] = new(address);
      end
      return lines[address];
    endfunction

    function void expect_read(input read_expectation expectation);
      int key;
      key = read_key(expectation.requester, expectation.txn);
      if (reads.exists(key)) begin
        fail($sformatf("bench reused txn %0d of node %02h", expectation.txn, expectation.requester));
      end
      read_serial++;
      expectation.serial = read_serial;
      reads[key] = expectation;
      reads_issued++;
    endfunction

    // Hold the versions that one requester sees of one line to the order of its reads
    function void check_read_order(input read_expectation expectation, input int version);
      stream_key_t key;
      returned_version entry;
      returned_version earlier[$];
      key = {expectation.requester, expectation.address};
      if (returned.exists(key)) earlier = returned[key];
      foreach (earlier[index]) begin
        entry = earlier[index];
        if ((entry.serial < expectation.serial && entry.version > version) ||
            (entry.serial > expectation.serial && entry.version < version)) begin
          fail($sformatf("node %02h read line %h twice and saw version %0d after version %0d", expectation.requester,
            expectation.address, entry.serial < expectation.serial ? version : entry.version,
            entry.serial < expectation.serial ? entry.version : version));
        end
      end
      entry = new();
      entry.serial = expectation.serial;
      entry.version = version;
      returned[key].push_back(entry);
    endfunction

    // Forget a request the tile must drop, such as one whose head cannot be corrected
    function void expect_dropped(input node_t requester, input logic [TXN_WIDTH-1:0] txn);
      int key;
      key = read_key(requester, txn);
      if (reads.exists(key)) begin
        reads.delete(key);
        reads_issued--;
      end
    endfunction

    function int record_writeback(input node_t writer, input address_t address, input line_t line,
                                  input bit poison = 0);
      line_record record;
      line_version version;
      record = line_of(address);
      if (record.writer >= 0 && record.writer != int'(writer)) begin
        fail($sformatf("bench gave line %h a second writer", address));
      end
      version = new(line, poison);
      record.versions.push_back(version);
      record.writer = int'(writer);
      record.writer_version = record.newest();
      writebacks_issued++;
      return record.newest();
    endfunction

    function line_t memory_line(input address_t address);
      if (!memory_contents.exists(address)) begin
        memory_contents[address] = encode_line(memory_pattern(address, 0));
      end
      return memory_contents[address];
    endfunction

    function bit memory_poisoned(input address_t address);
      return memory_poison.exists(address) && memory_poison[address];
    endfunction

    // Store a memory writeback, or fill a memory read with the line as memory holds it now
    function void serve_memory(input memory_request request);
      if (request.write) begin
        memory_contents[request.address] = request.line;
        memory_poison[request.address] = request.poison;
      end else begin
        request.line = memory_line(request.address);
        request.poison = memory_poisoned(request.address);
      end
    endfunction

    function int memory_reads_open();
      memory_reads_open = 0;
      foreach (memory_outstanding[address]) begin
        memory_reads_open += memory_outstanding[address];
      end
    endfunction

    function void expect_memory(input bit write, input address_t address, input line_t line, input bit poison = 0);
      memory_request request;
      note($sformatf("expect memory %s of line %h", memory_packet_name(write, poison), address));
      request = new();
      request.write = write;
      request.poison = poison;
      request.address = address;
      request.line = line;
      memory_expected.push_back(request);
    endfunction

    // Expect the settle read that a miss timing out in WAIT sends after its poisoned response
    function void expect_settle(input address_t address);
      memory_request request;
      note($sformatf("expect memory settle read of line %h", address));
      request = new();
      request.write = 0;
      request.settle = 1;
      request.address = address;
      request.line = '0;
      memory_expected.push_back(request);
    endfunction

    function void check_memory_expected(input string step);
      foreach (memory_expected[index]) begin
        fail($sformatf("%s: no memory %s of line %h", step,
          memory_packet_name(memory_expected[index].write, memory_expected[index].poison,
            memory_expected[index].settle),
          memory_expected[index].address));
      end
      memory_expected.delete();
    endfunction

    // Match a memory packet to the slice's expected packets. A memory read of a line whose memory writeback
    // the slice sent earlier must not arrive before that writeback, or memory would answer with stale data.
    function void match_memory_expected(input memory_request request);
      if (!strict_memory) return;
      foreach (memory_expected[index]) begin
        if (memory_expected[index].write == request.write &&
            memory_expected[index].settle == request.settle &&
            memory_expected[index].address == request.address &&
            (!request.write || (memory_expected[index].line == request.line &&
                                memory_expected[index].poison == request.poison))) begin
          for (int earlier = 0; earlier < index; earlier++) begin
            if (!request.write && memory_expected[earlier].write &&
                memory_expected[earlier].address == request.address) begin
              fail($sformatf("memory read of line %h arrived before the memory writeback of the line sent ahead of it",
                request.address));
            end
          end
          memory_expected.delete(index);
          return;
        end
      end
      fail($sformatf("unexpected memory %s of line %h", memory_packet_name(request.write, request.poison,
        request.settle), request.address));
    endfunction

    function void expect_pass(input packet sent, input int in_port, input int out_port);
      pass_expectation expectation;
      expectation = new();
      expectation.sent = sent;
      expectation.in_port = in_port;
      expectation.out_port = out_port;
      if (pass_by_head.exists(sent.flits[0])) begin
        fail("bench sent two pass-through heads alike");
      end
      pass_by_head[sent.flits[0]] = expectation;
      pass_streams[in_port][sent.vc][out_port].push_back(expectation);
      passes_issued++;
    endfunction

    function void check_pass(input int port, input packet received);
      pass_expectation expectation;
      if (!pass_by_head.exists(received.flits[0])) begin
        fail($sformatf("unknown packet left on %s, head %h", port_name(port), received.flits[0]));
        return;
      end
      expectation = pass_by_head[received.flits[0]];
      pass_by_head.delete(received.flits[0]);
      if (expectation.out_port != port || expectation.sent.vc != received.vc) begin
        fail($sformatf("pass-through left on %s VC%0d, expected %s VC%0d", port_name(port), received.vc,
          port_name(expectation.out_port), expectation.sent.vc));
        return;
      end
      if (pass_streams[expectation.in_port][received.vc][port].size() == 0 ||
          pass_streams[expectation.in_port][received.vc][port][0] != expectation) begin
        fail($sformatf("pass-through from %s to %s overtook an earlier packet", port_name(expectation.in_port),
          port_name(port)));
      end
      foreach (pass_streams[expectation.in_port][received.vc][port][index]) begin
        if (pass_streams[expectation.in_port][received.vc][port][index] == expectation) begin
          pass_streams[expectation.in_port][received.vc][port].delete(index);
          break;
        end
      end
      if (received.flits.size() != expectation.sent.flits.size()) begin
        fail($sformatf("pass-through of %0d flits left with %0d", expectation.sent.flits.size(), received.flits.size()));
        return;
      end
      foreach (received.flits[index]) begin
        if (received.flits[index] !== expectation.sent.flits[index]) begin
          fail($sformatf("pass-through flit %0d changed on the way", index));
        end
      end
      last_pass_latency = received.arrival_cycle[0] - expectation.sent.sent_cycle[0];
      passes_completed++;
    endfunction

    function bit check_head(input int port, input packet received, input logic [2:0] kind,
                            input int flits, input bit vc, output head_t head);
      word_status_e status;
      head = received.head(status);
      if (status != WORD_CLEAN) begin
        fail($sformatf("head made by the tile on %s does not decode clean: %h", port_name(port), received.flits[0]));
        return 0;
      end
      if (head.source != tile_node) begin
        fail($sformatf("packet of type %0d from the tile names source %02h", kind, head.source));
      end
      if (received.vc != vc) begin
        fail($sformatf("packet of type %0d left on VC%0d", kind, received.vc));
      end
      if (received.flits.size() != flits) begin
        fail($sformatf("packet of type %0d has %0d flits, expected %0d", kind, received.flits.size(), flits));
        return 0;
      end
      if (received.flits[0][HEAD_DEST0_LSB +: 8] != received.flits[0][HEAD_DEST1_LSB +: 8] ||
          received.flits[0][HEAD_DEST0_LSB +: 8] != received.flits[0][HEAD_DEST2_LSB +: 8]) begin
        fail("destination copies differ in a head the tile made");
      end
      if (received.flits[0][63:40] != '0 || received.flits[0][127:118] != '0 || head.class_of_service != '0) begin
        fail($sformatf("head of type %0d from the tile has reserved or class bits set: %h", kind, received.flits[0]));
      end
      if (head.kind != kind) begin
        fail($sformatf("packet of type %0d expected, head says %0d", kind, head.kind));
      end
      if (head.poison && kind != TYPE_RESPONSE && kind != TYPE_MEMORY_WRITEBACK) begin
        fail($sformatf("packet of type %0d from the tile is poisoned", kind));
      end
      return 1;
    endfunction

    function void check_response(input int port, input packet received);
      head_t head;
      read_expectation expectation;
      line_record record;
      line_t line;
      int key;
      int found;
      int flits;
      word_status_e worst;
      logic [511:0] data;

      flits = 5;
      if (!check_head(port, received, TYPE_RESPONSE, flits, 1'b1, head)) return;
      key = read_key(head.destination, head.txn);
      if (!reads.exists(key)) begin
        fail($sformatf("response to node %02h txn %0d that nobody awaits", head.destination, head.txn));
        return;
      end
      expectation = reads[key];
      reads.delete(key);
      reads_completed++;
      if (head.address != expectation.address) begin
        fail($sformatf("response for txn %0d names line %h, request was %h", head.txn, head.address,
          expectation.address));
      end

      // Check a poisoned response, whose retired miss frees its line and whose segments are zero
      if (head.poison) begin
        reads_poisoned++;
        timeouts_seen = 1;
        if (memory_outstanding.exists(expectation.address)) begin
          memory_outstanding[expectation.address] = 0;
        end
        if (expectation.poison == POISON_NEVER) begin
          fail($sformatf("poisoned response to line %h", expectation.address));
        end
        for (int segment = 1; segment <= SEGMENTS; segment++) begin
          if (received.flits[segment] !== '0) begin
            fail($sformatf("poisoned response to line %h carries data in segment %0d", expectation.address, segment - 1));
          end
        end
        return;
      end
      if (expectation.poison == POISON_ALWAYS) begin
        fail($sformatf("response to line %h is not poisoned", expectation.address));
      end
      // Check data against the line's history
      for (int segment = 0; segment < SEGMENTS; segment++) begin
        line[FLIT_WIDTH*segment +: FLIT_WIDTH] = received.flits[1 + segment];
      end
      record = line_of(expectation.address);
      if (expectation.exact) begin
        if (line !== expectation.exact_line) begin
          fail($sformatf("read of line %h returned %h, expected %h", expectation.address, line,
            expectation.exact_line));
        end
      end else begin
        found = record.find(line, expectation.floor);
        if (found < 0) begin
          found = record.find(line, 0);
          fail($sformatf("read of line %h by %02h returned %s (floor %0d of %0d)", expectation.address,
            expectation.requester, found < 0 ? "a value never written" : $sformatf("stale version %0d", found),
            expectation.floor, record.newest()));
        end else if (found > record.observed) begin
          record.observed = found;
        end
      end
      found = record.find(line, 0);
      if (found >= 0) check_read_order(expectation, found);
      if (found >= 0 && record.versions[found].poisoned) begin
        fail($sformatf("read of line %h returned the data of a poisoned writeback without the poison bit",
          expectation.address));
      end

      // Correct the line at the requester
      data = line_data(line, worst);
      if (worst == WORD_UNCORRECTABLE && record.find(line, 0) >= 0 &&
          record.versions[record.find(line, 0)].status != WORD_UNCORRECTABLE) begin
        fail($sformatf("line %h arrived uncorrectable", expectation.address));
      end

      // Measure the latency from request head in to first data flit out
      if (expectation.request != null && expectation.request.sent_cycle.size() > 0) begin
        last_hit_latency = received.arrival_cycle[1] - expectation.request.sent_cycle[0];
      end
      response_cycles.push_back(received.arrival_cycle[1]);
    endfunction

    // Whether an open read of the line must time out, which frees the line for a new miss before its
    // poisoned response reaches the requester
    function bit retiring(input address_t address);
      foreach (reads[key]) begin
        if (reads[key].address == address && reads[key].poison == POISON_ALWAYS) return 1;
      end
      return 0;
    endfunction

    // Whether a read follows another of its entry as a settle read does: same line and node, and the next
    // generation, or the same one where the entry may repeat its settle read
    function bit settles(input sent_read last, input sent_read read, input bit may_repeat = 0);
      return read.address == last.address && read.node == last.node &&
             (read.generation() == last.generation() + 5'd1 || (may_repeat && read.generation() == last.generation()));
    endfunction

    // Whether a refill that entered the tile reached stage 1 only after its miss had timed out. The miss was
    // allocated at least REFILL_ENTRY_CYCLES before its read reached the link.
    function bit refill_late(input sent_read read);
      return read.answered && timeout_enabled &&
             read.refill_cycle >= read.cycle + longint'(miss_timeout_value) - REFILL_ENTRY_CYCLES;
    endfunction

    // Earliest cycle at which a wait count that starts at a given cycle reaches the timeout then in force
    function longint timeout_reached(input longint start);
      longint reached;
      for (int index = 0; index < timeout_from.size(); index++) begin
        if (index + 1 < timeout_from.size() && timeout_from[index + 1] <= start) continue;
        reached = start + timeout_held[index];
        if (reached < timeout_from[index]) reached = timeout_from[index];
        if (index + 1 == timeout_from.size() || reached < timeout_from[index + 1]) return reached;
      end
      return start + miss_timeout_value;
    endfunction

    // Earliest stage 1 cycle in which a settle read may be given up, from the refills that entered the tile before
    // a given cycle. Its wait starts at the injector's take, at most the read's wait at the local port and
    // SETTLE_SEND_CYCLES before its link cycle, and again one cycle after each late refill in stage 1. A late
    // refill moves the bound only where it surely reached stage 1 two cycles before the bound found so far.
    function longint settle_give_up(input sent_read read, input longint cutoff);
      longint earliest;
      longint restarted;
      earliest = timeout_reached(read.cycle - SETTLE_SEND_CYCLES - read.queued);
      foreach (late_refills[index]) begin
        if (late_refills[index] >= cutoff || late_refills[index] + REFILL_ENTRY_MOST + 2 > earliest) break;
        restarted = timeout_reached(late_refills[index] + REFILL_ENTRY_CYCLES + 1);
        if (restarted > earliest) earliest = restarted;
      end
      return earliest;
    endfunction

    // Whether a settle read's refill may have reached stage 1 only after the read was given up, which leaves its
    // entry settling
    function bit settle_refill_late(input sent_read read);
      return read.answered && timeout_enabled &&
             read.refill_cycle + REFILL_ENTRY_MOST > settle_give_up(read, read.refill_cycle);
    endfunction

    // Settle reads with new generations back from an entry's last read, oldest first, after the read where the
    // walk stops: the owed miss read, or the last repeat of an earlier run, whose generation the entry then
    // took as the oldest that may still be answered
    function void settle_window(input sent_read last, output sent_read window[$], output int steps);
      sent_read read;
      window.delete();
      steps = 0;
      read = last;
      while (read != null && read.settle && !read.repeated) begin
        window.push_front(read);
        steps++;
        read = read.previous;
      end
      if (read != null) window.push_front(read);
    endfunction

    // The settle read first sent with a repeated generation, and its repeats up to the given one
    function void repeat_run(input sent_read last, output sent_read run[$]);
      sent_read read;
      run.delete();
      read = last;
      while (read != null && read.repeated) begin
        run.push_front(read);
        read = read.previous;
      end
      if (read != null) run.push_front(read);
    endfunction

    // Whether the refill of reads[index] surely reached stage 1 while a later read of the list was outstanding,
    // where next is the read sent after the list. In a run of repeats that read must be a repeat, and may be
    // the answered read itself.
    function bit refill_seen(input sent_read reads[$], input int index, input sent_read next, input bit run);
      sent_read waiting;
      longint following;
      if (!reads[index].answered) return 0;
      for (int later = reads.size() - 1; later >= index + (run ? 0 : 1); later--) begin
        waiting = reads[later];
        if (waiting.cycle > reads[index].refill_cycle) continue;
        following = later + 1 < reads.size() ? reads[later + 1].cycle : next.cycle;
        return waiting.settle && (!run || waiting.repeated) && reads[index].refill_cycle < following &&
               reads[index].refill_cycle + REFILL_ENTRY_MOST <= settle_give_up(waiting, reads[index].refill_cycle);
      end
      return 0;
    endfunction

    // Check a settle read against the rule of its entry. The entry sends the next generation after each
    // timeout until that one is the oldest that may still be answered, then repeats its last read after each
    // timeout until a refill of that generation comes, and then sends the next generation at once. The oldest
    // generation that may still be answered starts at the owed read, or at the repeated one after such a refill,
    // and moves past each read whose refill reaches stage 1 while a settle read is outstanding. The entry
    // therefore repeats exactly SETTLE_STEPS new generations after it. The bench bounds it from below by the
    // refills that surely came while a settle read was outstanding, and from above by all that came.
    function void check_settle_read(input sent_read last, input sent_read read);
      sent_read window[$];
      sent_read run[$];
      bit answered;
      bit at_once;
      longint refilled;
      int first;
      int steps;
      int oldest_least;
      int oldest_most;
      at_once = 0;
      if (last.repeated) begin
        repeat_run(last, run);
        answered = 0;
        refilled = -1;
        foreach (run[index]) begin
          answered |= run[index].answered;
          if (run[index].answered && run[index].refill_cycle > refilled) refilled = run[index].refill_cycle;
        end
        if (!read.repeated && !answered) begin
          fail($sformatf("miss entry %0d sent settle read %02h of line %h after repeating %02h, before its refill",
            read.entry(), read.txn, read.address, last.txn));
        end else if (!read.repeated && read.cycle > refilled + REFILL_ENTRY_MOST + SETTLE_GIVE_UP_CYCLES +
                     SETTLE_JITTER_CYCLES + read.queued) begin
          fail($sformatf("miss entry %0d sent settle read %02h of line %h %0d cycles after a refill of %02h, %s",
            read.entry(), read.txn, read.address, read.cycle - refilled, last.txn, "which lets it go at once"));
        end
        at_once = !read.repeated;
        foreach (run[index]) begin
          if (read.repeated && refill_seen(run, index, read, 1)) begin
            fail($sformatf("miss entry %0d repeated settle read %02h of line %h after the refill of its read %s %0d",
              read.entry(), read.txn, read.address, "sent in cycle", run[index].cycle));
          end
        end
      end else begin
        settle_window(last, window, steps);
        first = window[0].repeated ? 1 : 0;
        oldest_least = 0;
        oldest_most = 0;
        for (int index = first; index < steps; index++) begin
          if (window[index].answered) oldest_most = index + 1;
          if (refill_seen(window, index, read, 0)) oldest_least = index + 1;
        end
        if (read.repeated && steps - SETTLE_STEPS < oldest_least) begin
          fail($sformatf("miss entry %0d repeated settle read %02h of line %h %0d new generations after %02h, %s",
            read.entry(), read.txn, read.address, steps - oldest_least, window[oldest_least].txn,
            "the oldest that may still be answered"));
        end else if (read.repeated && steps - SETTLE_STEPS > oldest_most) begin
          fail($sformatf("miss entry %0d repeated settle read %02h of line %h %0d new generations after %02h",
            read.entry(), read.txn, read.address, steps - oldest_most, window[oldest_most].txn));
        end else if (!read.repeated && steps - SETTLE_STEPS >= oldest_most) begin
          fail($sformatf("miss entry %0d sent settle read %02h of line %h with a new generation %0d after %02h, %s",
            read.entry(), read.txn, read.address, steps - oldest_most, window[oldest_most].txn,
            "the oldest that may still be answered"));
        end
      end

      // Check that the previous settle read was given up, unless a refill of a repeat let this one go at once
      if (last.settle && !at_once && read.cycle < settle_give_up(last, read.cycle) + SETTLE_GIVE_UP_CYCLES) begin
        fail($sformatf("miss entry %0d sent settle read %02h of line %h again %0d cycles after %02h, %0d before %s",
          read.entry(), read.txn, read.address, read.cycle - last.cycle, last.txn,
          settle_give_up(last, read.cycle) + SETTLE_GIVE_UP_CYCLES - read.cycle,
          $sformatf("its timeout of %0d from its take or the last late refill", miss_timeout_value)));
      end
    endfunction

    // Cycles before a given one in which flits that the tile made itself left, with gaps no longer than
    // LOCAL_GAP_CYCLES between them
    function int local_run(input longint arrival);
      longint earliest;
      longint gap;
      earliest = arrival;
      gap = 0;
      for (longint at = arrival - 1; at > arrival - LOCAL_HISTORY && at >= 0 && gap <= LOCAL_GAP_CYCLES; at--) begin
        if (local_flit[at % LOCAL_HISTORY] && local_flit_cycle[at % LOCAL_HISTORY] == at) begin
          earliest = at;
          gap = 0;
        end else begin
          gap++;
        end
      end
      return int'(arrival - earliest);
    endfunction

    // Check a memory read against the reads of its miss entry, and note it. An entry whose last read can still
    // be answered, or whose miss read was answered only after its miss timed out, is settling, and its next
    // read must then be a settle read. A data read may not reuse an id that can still be answered, nor leave
    // an entry that another read can still answer.
    function sent_read note_read(input head_t head, input longint arrival);
      sent_read read;
      sent_read last;
      sent_read run[$];
      read = new();
      read.txn = head.txn;
      read.address = head.address;
      read.node = head.destination;
      read.cycle = arrival;
      read.refill_cycle = -1;
      read.queued = local_run(arrival);

      // Take a read after a repeat as a settle read too, since the first refill of a repeat does not free its
      // entry, and one that follows a settle read whose refill may have come after the timeout
      last = entry_read[read.entry()];
      read.previous = last;
      if (last != null) begin
        read.settle = !last.answered || (last.settle && last.repeated) ||
                      (last.settle && settle_refill_late(last) && settles(last, read, 1)) ||
                      (!last.settle && refill_late(last) && settles(last, read));
      end
      if (read.settle) begin
        last.settle_after = 1;
        if (!settles(last, read, 1)) begin
          // Take a read that breaks the rule as a new miss, so that the checks after it still hold
          fail($sformatf("miss entry %0d sent read %02h of line %h to %02h while its read %02h of line %h to %02h is owed",
            read.entry(), read.txn, read.address, read.node, last.txn, last.address, last.node));
          read.settle = 0;
        end else begin
          read.repeated = read.generation() == last.generation();
          check_settle_read(last, read);
        end
      end

      // Check that no read with this id can still be answered, except the reads of a repeat's own run
      if (read.repeated) repeat_run(last, run);
      foreach (reads_unanswered[index]) begin
        if (reads_unanswered[index].txn == head.txn &&
            !(read.repeated && reads_unanswered[index].cycle >= run[0].cycle)) begin
          fail($sformatf("memory read id %02h of line %h sent while the read of line %h with that id, sent in cycle %0d, %s",
            head.txn, head.address, reads_unanswered[index].address, reads_unanswered[index].cycle,
            "can still be answered"));
        end
      end

      // Check that a data read leaves no other read of its entry that can still be answered
      foreach (reads_unanswered[index]) begin
        if (!read.settle && reads_unanswered[index].entry() == read.entry() && reads_unanswered[index].txn != head.txn) begin
          fail($sformatf("miss entry %0d sent read %02h of line %h while its read %02h of line %h, sent in cycle %0d, %s",
            read.entry(), read.txn, read.address, reads_unanswered[index].txn, reads_unanswered[index].address,
            reads_unanswered[index].cycle, "can still be answered"));
        end
      end
      entry_read[read.entry()] = read;
      read_log.push_back(read);
      reads_unanswered.push_back(read);
      return read;
    endfunction

    // Close a read whose refill the mesh lost or whose head the tile must drop
    function void refill_lost_on_way(input sent_read read);
      if (read == null) return;
      foreach (reads_unanswered[index]) begin
        if (reads_unanswered[index] == read) begin
          reads_unanswered.delete(index);
          break;
        end
      end
    endfunction

    // Close the read that a refill entering the tile answers
    function sent_read refill_entered(input head_t head);
      foreach (reads_unanswered[index]) begin
        if (reads_unanswered[index].txn == head.txn && reads_unanswered[index].address == head.address) begin
          refill_entered = reads_unanswered[index];
          refill_entered.answered = 1;
          refill_entered.refill_cycle = cycle;
          if (refill_entered.settle || refill_entered.settle_after) late_refills.push_back(cycle);

          // Drop late refills that no 16-bit timeout can reach back to
          while (late_refills.size() > 0 && late_refills[0] < cycle - 2 * 65536) late_refills.pop_front();
          reads_unanswered.delete(index);
          return refill_entered;
        end
      end
      return null;
    endfunction

    function void check_memory_packet(input int port, input packet received, input bit write);
      head_t head;
      memory_request request;
      line_record record;
      node_t controller;
      line_t line;
      int found;

      if (!check_head(port, received, write ? TYPE_MEMORY_WRITEBACK : TYPE_MEMORY_READ, write ? 5 : 1, 1'b1, head)) begin
        return;
      end
      request = new();
      if (!write) begin
        request.read = note_read(head, received.arrival_cycle[0]);
        request.settle = request.read.settle;
      end
      controller = memory_node(head.address, memory_select, memory_table);
      if (head.destination != controller && !request.settle) begin
        fail($sformatf("memory %s of line %h sent to %02h, table gives %02h", memory_packet_name(write, 0),
          head.address, head.destination, controller));
      end
      request.write = write;
      request.poison = write && head.poison;
      request.address = head.address;
      request.txn = head.txn;
      request.controller = head.destination;
      request.cycle = cycle;
      request.port = port;
      request.line = '0;
      record = line_of(head.address);

      if (write) begin
        line = '0;
        for (int segment = 0; segment < SEGMENTS; segment++) begin
          line[FLIT_WIDTH*segment +: FLIT_WIDTH] = received.flits[1 + segment];
        end
        request.line = line;
        found = record.find(line, 0);
        if (head.txn != '0) begin
          fail($sformatf("memory writeback of line %h carries txn %0d", head.address, head.txn));
        end
        if (found < 0) begin
          fail($sformatf("memory writeback of line %h carries a value never written", head.address));
        end else if (record.versions[found].poisoned != head.poison) begin
          fail($sformatf("memory writeback of line %h has poison bit %0d, its writer sent %0d", head.address,
            head.poison, record.versions[found].poisoned));
        end else if (found < record.memory_version || (found == record.memory_version && !timeouts_seen)) begin
          fail($sformatf("memory writeback of line %h carries version %0d, memory already has %0d", head.address,
            found, record.memory_version));
        end else begin
          record.memory_version = found;
        end
        memory_writebacks++;
      end else if (request.settle) begin
        settle_reads++;
      end else begin
        if (memory_outstanding.exists(head.address) && memory_outstanding[head.address] > 0 &&
            !retiring(head.address)) begin
          fail($sformatf("second memory read of line %h before its refill", head.address));
        end
        memory_outstanding[head.address] = 1;
        memory_read_txn[head.address] = head.txn;
        last_memory_read_cycle = received.arrival_cycle[0];
        if (memory_reads_open() > MISS_ENTRIES) begin
          fail($sformatf("%0d memory reads outstanding, more than the miss queue holds", memory_reads_open()));
        end
        memory_reads++;
      end
      note($sformatf("memory %s %02h of line %h to %02h on %s", memory_packet_name(write, request.poison, request.settle),
        head.txn, head.address, head.destination, port_name(port)));
      match_memory_expected(request);
      memory_inbox.push_back(request);
    endfunction

    // Sort a packet that a neighbour has taken off a link
    function void packet_out(input int port, input packet received);
      word_status_e status;
      head_t head;
      node_t destination;
      destination = voted_destination(received.flits[0]);
      if (route(tile_node, destination) != port) begin
        fail($sformatf("packet for node %02h left on %s, XY routing gives %s", destination, port_name(port),
          port_name(route(tile_node, destination))));
        return;
      end
      head = received.head(status);
      if (!pass_by_head.exists(received.flits[0])) begin
        foreach (received.arrival_cycle[index]) begin
          local_flit[received.arrival_cycle[index] % LOCAL_HISTORY] = 1;
          local_flit_cycle[received.arrival_cycle[index] % LOCAL_HISTORY] = received.arrival_cycle[index];
        end
      end
      if (pass_by_head.exists(received.flits[0])) begin
        check_pass(port, received);
      end else if (head.kind == TYPE_RESPONSE) begin
        check_response(port, received);
      end else if (head.kind == TYPE_MEMORY_READ) begin
        check_memory_packet(port, received, 0);
      end else if (head.kind == TYPE_MEMORY_WRITEBACK) begin
        check_memory_packet(port, received, 1);
      end else begin
        fail($sformatf("packet of type %0d left on %s, head %h", head.kind, port_name(port), received.flits[0]));
      end
    endfunction

    // Close a refill once its tail is on the link
    function void packet_in(input int port, input packet sent);
      head_t head;
      sent_read read;
      word_status_e status;
      bit settle;
      if (sent.no_head) return;
      head = sent.head(status);
      if (head.kind == TYPE_REFILL && head.destination == tile_node) begin
        settle = 0;
        if (status != WORD_UNCORRECTABLE && sent.flits.size() == 1 + SEGMENTS) begin
          read = refill_entered(head);
          if (read != null) settle = read.settle;
        end
        if (memory_outstanding.exists(head.address) && !settle) begin
          memory_outstanding[head.address] = 0;
        end
        refills_sent++;
      end
    endfunction

    function void clear();
      reads_issued -= reads.size();
      passes_issued -= pass_by_head.size();
      reads.delete();
      pass_by_head.delete();
      for (int in_port = 0; in_port < LINKS; in_port++) begin
        for (int vc = 0; vc < VCS; vc++) begin
          for (int out_port = 0; out_port < LINKS; out_port++) begin
            pass_streams[in_port][vc][out_port].delete();
          end
        end
      end

      // Writebacks that have reached a memory controller stay in memory
      foreach (memory_inbox[index]) begin
        if (memory_inbox[index].write) serve_memory(memory_inbox[index]);
      end
      memory_inbox.delete();
      memory_outstanding.delete();
      memory_expected.delete();
      returned.delete();
      read_log.delete();
      reads_unanswered.delete();
      late_refills.delete();
      timeout_from.delete();
      timeout_held.delete();
      set_miss_timeout(miss_timeout_value);
      foreach (entry_read[entry]) entry_read[entry] = null;
    endfunction

    function void report_open(input string step);
      if (pending_sends() != 0) begin
        fail($sformatf("%s: %0d packets never entered the tile", step, pending_sends()));
      end
      foreach (reads[key]) begin
        fail($sformatf("%s: no response to node %02h txn %0d for line %h", step, reads[key].requester,
          reads[key].txn, reads[key].address));
      end
      foreach (pass_by_head[head]) begin
        fail($sformatf("%s: pass-through from %s never left", step, port_name(pass_by_head[head].in_port)));
      end
      foreach (memory_outstanding[address]) begin
        if (memory_outstanding[address] > 0) begin
          fail($sformatf("%s: memory read of line %h never refilled", step, address));
        end
      end
    endfunction
  endclass

  scoreboard_checks checks = new();

  function automatic line_record line_of(input address_t address);
    return checks.line_of(address);
  endfunction

  function automatic void expect_read(input read_expectation expectation);
    checks.expect_read(expectation);
  endfunction

  function automatic void expect_dropped(input node_t requester, input logic [TXN_WIDTH-1:0] txn);
    checks.expect_dropped(requester, txn);
  endfunction

  function automatic int record_writeback(input node_t writer, input address_t address, input line_t line,
                                          input bit poison = 0);
    return checks.record_writeback(writer, address, line, poison);
  endfunction

  function automatic line_t memory_line(input address_t address);
    return checks.memory_line(address);
  endfunction

  function automatic bit memory_poisoned(input address_t address);
    return checks.memory_poisoned(address);
  endfunction

  function automatic void serve_memory(input memory_request request);
    checks.serve_memory(request);
  endfunction

  function automatic int memory_reads_open();
    return checks.memory_reads_open();
  endfunction

  function automatic void expect_memory(input bit write, input address_t address, input line_t line,
                                        input bit poison = 0);
    checks.expect_memory(write, address, line, poison);
  endfunction

  function automatic void expect_settle(input address_t address);
    checks.expect_settle(address);
  endfunction

  function automatic void check_memory_expected(input string step);
    checks.check_memory_expected(step);
  endfunction

  function automatic void refill_lost_on_way(input sent_read read);
    checks.refill_lost_on_way(read);
  endfunction

  function automatic void expect_pass(input packet sent, input int in_port, input int out_port);
    checks.expect_pass(sent, in_port, out_port);
  endfunction

  function automatic void packet_out(input int port, input packet received);
    checks.packet_out(port, received);
  endfunction

  function automatic void packet_in(input int port, input packet sent);
    checks.packet_in(port, sent);
  endfunction

  function automatic void clear();
    checks.clear();
  endfunction

  function automatic void report_open(input string step);
    checks.report_open(step);
  endfunction

endpackage
