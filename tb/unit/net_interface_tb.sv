// Network interface unit testbench

`timescale 1ns / 1ps

module net_interface_tb;
  import llc_pkg::*;

  localparam int WATCHDOG_CYCLES = 40000;
  localparam logic [3:0] NODE_X = 4'd5;
  localparam logic [3:0] NODE_Y = 4'd2;
  localparam logic [7:0] TILE_NODE = {NODE_Y, NODE_X};
  localparam logic [5:0] MEMORY_SELECT = 6'd20;
  localparam logic [63:0] MEMORY_NODES = 64'h7F6E_5D4C_3B2A_1908;

  // Clock, reset and cycle count
  real period_ns;
  logic clk;
  logic reset_n;
  int cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Device under test
  logic [FLIT_WIDTH-1:0] eject_flit;
  logic eject_valid;
  logic eject_vc;
  logic eject_head;
  logic eject_tail;
  logic [1:0] eject_credit;
  logic inject_valid;
  logic inject_queue;
  logic inject_head;
  logic inject_tail;
  logic [FLIT_WIDTH-1:0] inject_flit;
  logic [1:0][COUNT_WIDTH-1:0] inject_free;
  logic request_valid;
  logic request_writeback;
  logic [LA_WIDTH-1:0] request_address;
  logic [NODE_WIDTH-1:0] request_source;
  logic [TXN_WIDTH-1:0] request_txn;
  logic [CLASS_WIDTH-1:0] request_class;
  logic request_ready;
  logic refill_valid;
  logic [LA_WIDTH-1:0] refill_address;
  logic [TXN_WIDTH-1:0] refill_txn;
  logic refill_poison;
  logic refill_ready;
  logic [1:0] buffer_free;
  logic scrub_corrected;
  logic writeback_poison;
  logic load_valid;
  logic load_buffer;
  logic [1:0] line_select;
  logic line_release;
  logic job_valid;
  logic [1:0] job_kind;
  logic job_buffer;
  logic [LA_WIDTH-1:0] job_address;
  logic [NODE_WIDTH-1:0] job_node;
  logic [TXN_WIDTH-1:0] job_txn;
  logic [LA_WIDTH-1:0] job_read_address;
  logic [TXN_WIDTH-1:0] job_read_txn;
  logic send_valid;
  logic send_poison;
  logic send_settle;
  logic [LA_WIDTH-1:0] send_address;
  logic [NODE_WIDTH-1:0] send_node;
  logic [TXN_WIDTH-1:0] send_txn;
  logic send_ready;
  logic read_sent;
  logic [2:0] read_sent_entry;
  logic [NODE_WIDTH-1:0] read_sent_node;
  logic [LINE_WIDTH-1:0] read_line;
  logic [LINE_WIDTH-1:0] write_line;
  logic line_valid;
  logic line_kind;
  logic [LA_WIDTH-1:0] line_address;
  logic [LINE_WIDTH-1:0] line_data;
  logic head_error_valid;
  logic head_error_fatal;
  logic [31:0] head_error_address;
  logic [7:0] head_error_syndrome;

  // Tag pipeline stand-in controls
  logic accept_requests;
  logic accept_refills;

  assign request_ready = accept_requests && request_valid;
  assign refill_ready = accept_refills && refill_valid;

  net_interface dut (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(1'b0),
    .node_x(NODE_X),
    .node_y(NODE_Y),
    .memory_select(MEMORY_SELECT),
    .memory_node(MEMORY_NODES),
    .eject_flit(eject_flit),
    .eject_valid(eject_valid),
    .eject_vc(eject_vc),
    .eject_head(eject_head),
    .eject_tail(eject_tail),
    .eject_credit(eject_credit),
    .inject_valid(inject_valid),
    .inject_queue(inject_queue),
    .inject_head(inject_head),
    .inject_tail(inject_tail),
    .inject_flit(inject_flit),
    .inject_free(inject_free),
    .request_valid(request_valid),
    .request_writeback(request_writeback),
    .request_address(request_address),
    .request_source(request_source),
    .request_txn(request_txn),
    .request_class(request_class),
    .request_ready(request_ready),
    .refill_valid(refill_valid),
    .refill_address(refill_address),
    .refill_txn(refill_txn),
    .refill_poison(refill_poison),
    .refill_ready(refill_ready),
    .buffer_free(buffer_free),
    .scrub_corrected(scrub_corrected),
    .writeback_poison(writeback_poison),
    .load_valid(load_valid),
    .load_buffer(load_buffer),
    .line_select(line_select),
    .line_release(line_release),
    .job_valid(job_valid),
    .job_kind(job_kind),
    .job_buffer(job_buffer),
    .job_address(job_address),
    .job_node(job_node),
    .job_txn(job_txn),
    .job_read_address(job_read_address),
    .job_read_txn(job_read_txn),
    .send_valid(send_valid),
    .send_poison(send_poison),
    .send_settle(send_settle),
    .send_address(send_address),
    .send_node(send_node),
    .send_txn(send_txn),
    .send_ready(send_ready),
    .read_sent(read_sent),
    .read_sent_entry(read_sent_entry),
    .read_sent_node(read_sent_node),
    .read_line(read_line),
    .write_line(write_line),
    .line_valid(line_valid),
    .line_kind(line_kind),
    .line_address(line_address),
    .line_data(line_data),
    .head_error_valid(head_error_valid),
    .head_error_fatal(head_error_fatal),
    .head_error_address(head_error_address),
    .head_error_syndrome(head_error_syndrome)
  );

  // Error reporting
  int errors;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic expect_equal(input string what, input logic [LINE_WIDTH-1:0] seen,
                              input logic [LINE_WIDTH-1:0] wanted);
    if (seen !== wanted) begin
      fail($sformatf("%s is %h, expected %h", what, seen, wanted));
    end
  endtask

  // Reference SEC-DED code, written from the column rule of the
  // specification and checked against its encoder vectors
  logic [7:0] column_of [64];

  initial begin
    int found;
    found = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value) == 3) begin
        column_of[found] = 8'(value);
        found++;
      end
    end
    for (int value = 0; value < 256 && found < 64; value++) begin
      if ($countones(value) == 5) begin
        column_of[found] = 8'(value);
        found++;
      end
    end
  end

  function automatic logic [7:0] reference_check(input logic [63:0] data);
    logic [7:0] check;
    check = '0;
    for (int position = 0; position < 64; position++) begin
      if (data[position]) begin
        check ^= column_of[position];
      end
    end
    return check;
  endfunction

  function automatic logic [FLIT_WIDTH-1:0] encode(input logic [127:0] data);
    return {reference_check(data[127:64]), reference_check(data[63:0]), data};
  endfunction

  function automatic logic [FLIT_WIDTH-1:0] make_head(
    input logic [7:0] destination,
    input logic [2:0] packet_type,
    input logic poison,
    input logic [3:0] class_of_service,
    input logic [7:0] txn,
    input logic [7:0] source,
    input logic [LA_WIDTH-1:0] address
  );
    logic [127:0] fields;
    fields = '0;
    fields[7:0] = destination;
    fields[15:8] = destination;
    fields[18:16] = packet_type;
    fields[19] = poison;
    fields[23:20] = class_of_service;
    fields[31:24] = txn;
    fields[39:32] = source;
    fields[71:64] = destination;
    fields[117:72] = address;
    return encode(fields);
  endfunction

  function automatic logic [FLIT_WIDTH-1:0] random_segment();
    logic [127:0] data;
    for (int word = 0; word < 4; word++) begin
      data[32*word +: 32] = $urandom;
    end
    return encode(data);
  endfunction

  function automatic logic [LINE_WIDTH-1:0] random_line();
    logic [LINE_WIDTH-1:0] line;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      line[FLIT_WIDTH*segment +: FLIT_WIDTH] = random_segment();
    end
    return line;
  endfunction

  function automatic logic [LA_WIDTH-1:0] random_address();
    return {14'($urandom), 32'($urandom)};
  endfunction

  function automatic logic [7:0] memory_target(input logic [LA_WIDTH-1:0] address);
    int index;
    index = int'((address >> MEMORY_SELECT) & 46'h7);
    return MEMORY_NODES[8*index +: 8];
  endfunction

  function automatic logic [LINE_WIDTH-1:0] segment_of(input logic [LINE_WIDTH-1:0] line, input int segment);
    return LINE_WIDTH'(line[FLIT_WIDTH*segment +: FLIT_WIDTH]);
  endfunction

  // Router ejection model: one flit a cycle, EJECT_DEPTH credits per VC
  typedef struct {
    logic [FLIT_WIDTH-1:0] flit;
    logic head;
    logic tail;
    int tag;
  } eject_item;

  eject_item eject_pending0[$];
  eject_item eject_pending1[$];
  int eject_credits [2];
  int eject_sent [2];
  int eject_returned [2];
  logic [1:0] eject_hold;
  int eject_turn;
  int sent_cycle [int];

  task automatic queue_flit(input int channel, input logic [FLIT_WIDTH-1:0] flit, input logic head,
                            input logic tail, input int tag);
    eject_item item;
    item.flit = flit;
    item.head = head;
    item.tail = tail;
    item.tag = tag;
    if (channel == 0) begin
      eject_pending0.push_back(item);
    end else begin
      eject_pending1.push_back(item);
    end
  endtask

  task automatic queue_packet(input int channel, input logic [FLIT_WIDTH-1:0] head_flit,
                              input logic [LINE_WIDTH-1:0] line, input logic with_data, input int tag);
    queue_flit(channel, head_flit, 1'b1, !with_data, tag);
    if (with_data) begin
      for (int segment = 0; segment < SEGMENTS; segment++) begin
        queue_flit(channel, line[FLIT_WIDTH*segment +: FLIT_WIDTH], 1'b0, segment == SEGMENTS - 1,
                   tag + 1 + segment);
      end
    end
  endtask

  always @(negedge clk) begin
    eject_item item;
    logic [1:0] ready;
    int channel;
    if (!reset_n) begin
      eject_valid <= 1'b0;
      eject_vc <= 1'b0;
      eject_head <= 1'b0;
      eject_tail <= 1'b0;
      eject_flit <= '0;
    end else begin
      ready[0] = eject_pending0.size() > 0 && eject_credits[0] > 0 && !eject_hold[0];
      ready[1] = eject_pending1.size() > 0 && eject_credits[1] > 0 && !eject_hold[1];
      channel = -1;
      if (ready[eject_turn]) begin
        channel = eject_turn;
      end else if (ready[1 - eject_turn]) begin
        channel = 1 - eject_turn;
      end
      if (channel >= 0) begin
        if (channel == 0) begin
          item = eject_pending0[0];
          eject_pending0.delete(0);
        end else begin
          item = eject_pending1[0];
          eject_pending1.delete(0);
        end
        eject_credits[channel]--;
        eject_sent[channel]++;
        sent_cycle[item.tag] = cycle;
        eject_turn = 1 - channel;
        eject_valid <= 1'b1;
        eject_vc <= 1'(channel);
        eject_head <= item.head;
        eject_tail <= item.tail;
        eject_flit <= item.flit;
      end else begin
        eject_valid <= 1'b0;
        eject_flit <= {FLIT_WIDTH{1'bx}};
      end
    end
  end

  always @(posedge clk) begin
    if (reset_n) begin
      for (int channel = 0; channel < 2; channel++) begin
        if (eject_credit[channel]) begin
          eject_credits[channel]++;
          eject_returned[channel]++;
          if (eject_credits[channel] > EJECT_DEPTH) begin
            fail($sformatf("VC%0d credit returned for a flit never sent", channel));
          end
        end
      end
    end else if (eject_credit !== 2'b00) begin
      fail("credit returned during reset");
    end
  end

  // Router injection model: two queues of BUFFER_DEPTH, registered free counts
  class packet_record;
    int queue;
    int head_cycle;
    logic [FLIT_WIDTH-1:0] flits[$];
    int cycles[$];
  endclass

  packet_record packets[$];
  packet_record building;
  int previous_queue;
  int memory_queue;
  int memory_followed;
  int memory_alternated;
  int responses_alternated;

  // Check the queue of each packet against the rule for its type, using the
  // free counts that the injector sees in the cycle of the head
  task automatic check_queue_rule(input logic [2:0] packet_type, input int queue);
    logic memory;
    memory = packet_type == TYPE_MEMORY_READ || packet_type == TYPE_MEMORY_WRITEBACK;
    if (memory && memory_queue >= 0 && inject_free[memory_queue] < COUNT_WIDTH'(BUFFER_DEPTH)) begin
      if (queue != memory_queue) begin
        fail("memory packet left the queue that still holds the previous memory packet");
      end
      if (memory_queue == previous_queue) begin
        memory_followed++;
      end
    end else if (previous_queue >= 0) begin
      if (queue == previous_queue) begin
        fail($sformatf("packet of type %0d did not alternate queues", packet_type));
      end
      if (memory) begin
        memory_alternated++;
      end else begin
        responses_alternated++;
      end
    end
    previous_queue = queue;
    if (memory) begin
      memory_queue = queue;
    end
  endtask
  int queue_count [2];
  logic [1:0] drain_enable;
  int drain_turn;
  int inject_flits;

  always @(posedge clk) begin
    int granted;
    if (!reset_n) begin
      queue_count[0] = 0;
      queue_count[1] = 0;
      inject_free <= '0;
      building = null;
      previous_queue = -1;
      memory_queue = -1;
    end else begin
      // Check and record the write
      if (inject_valid) begin
        inject_flits++;
        if (inject_free[inject_queue] == '0) begin
          fail($sformatf("flit written into full local queue %0d", inject_queue));
        end
        if (inject_head) begin
          if (building != null) begin
            fail("head written inside another packet");
          end
          building = new();
          building.queue = int'(inject_queue);
          building.head_cycle = cycle;
          check_queue_rule(inject_flit[HEAD_TYPE_LSB +: 3], int'(inject_queue));
        end else if (building == null) begin
          fail("segment written with no packet open");
          building = new();
          building.queue = int'(inject_queue);
        end
        if (int'(inject_queue) != building.queue) begin
          fail("packet split across local queues");
        end
        building.flits.push_back(inject_flit);
        building.cycles.push_back(cycle);
        if (inject_tail) begin
          packets.push_back(building);
          building = null;
        end
      end

      // Drain at most one flit a cycle, in turn
      granted = -1;
      for (int offset = 0; offset < 2; offset++) begin
        int queue;
        queue = (drain_turn + offset) % 2;
        if (granted < 0 && drain_enable[queue] && queue_count[queue] > 0) begin
          granted = queue;
        end
      end
      if (granted >= 0) begin
        drain_turn = 1 - granted;
      end
      for (int queue = 0; queue < 2; queue++) begin
        queue_count[queue] += (inject_valid && int'(inject_queue) == queue) ? 1 : 0;
        queue_count[queue] -= (granted == queue) ? 1 : 0;
        inject_free[queue] <= COUNT_WIDTH'(BUFFER_DEPTH - queue_count[queue]);
      end
    end
  end

  // Tag pipeline stand-in records
  typedef struct {
    logic writeback;
    logic [LA_WIDTH-1:0] address;
    logic [7:0] source;
    logic [7:0] txn;
    logic [3:0] class_of_service;
    int cycle;
  } request_record;

  typedef struct {
    logic [LA_WIDTH-1:0] address;
    logic [7:0] txn;
    logic poison;
    int cycle;
  } refill_record;

  typedef struct {
    logic kind;
    logic [LA_WIDTH-1:0] address;
    logic [LINE_WIDTH-1:0] data;
    int cycle;
  } line_record;

  typedef struct {
    logic fatal;
    logic [31:0] address;
    logic [7:0] syndrome;
    int cycle;
  } head_error_record;

  typedef struct {
    logic [2:0] entry;
    logic [7:0] node;
    int cycle;
  } read_sent_record;

  request_record requests[$];
  refill_record refills[$];
  line_record lines[$];
  head_error_record head_errors[$];
  read_sent_record reads_sent[$];
  int send_taken_cycle;
  logic [LA_WIDTH-1:0] send_taken_address;
  logic send_taken_poison;
  logic [7:0] send_taken_txn;
  int send_taken_count;
  int buffer_rise_cycle [2];
  int buffer_fall_cycle [2];
  logic [1:0] buffer_free_last;
  int corrected_rise_cycle;
  logic corrected_last;

  always @(posedge clk) begin
    if (reset_n) begin
      if (request_valid && request_ready) begin
        request_record record;
        record.writeback = request_writeback;
        record.address = request_address;
        record.source = request_source;
        record.txn = request_txn;
        record.class_of_service = request_class;
        record.cycle = cycle;
        requests.push_back(record);
      end
      if (refill_valid && refill_ready) begin
        refill_record record;
        record.address = refill_address;
        record.txn = refill_txn;
        record.poison = refill_poison;
        record.cycle = cycle;
        refills.push_back(record);
      end
      if (line_valid) begin
        line_record record;
        record.kind = line_kind;
        record.address = line_address;
        record.data = line_data;
        record.cycle = cycle;
        lines.push_back(record);
      end
      if (head_error_valid) begin
        head_error_record record;
        record.fatal = head_error_fatal;
        record.address = head_error_address;
        record.syndrome = head_error_syndrome;
        record.cycle = cycle;
        head_errors.push_back(record);
      end
      if (read_sent) begin
        read_sent_record record;
        record.entry = read_sent_entry;
        record.node = read_sent_node;
        record.cycle = cycle;
        reads_sent.push_back(record);
      end
      if (send_valid && send_ready) begin
        send_taken_cycle = cycle;
        send_taken_address = send_address;
        send_taken_poison = send_poison;
        send_taken_txn = send_txn;
        send_taken_count++;
      end
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (buffer_free[buffer] && !buffer_free_last[buffer]) begin
          buffer_rise_cycle[buffer] = cycle;
        end
        if (!buffer_free[buffer] && buffer_free_last[buffer]) begin
          buffer_fall_cycle[buffer] = cycle;
        end
      end
      if (scrub_corrected && !corrected_last) begin
        corrected_rise_cycle = cycle;
      end
    end
    buffer_free_last <= buffer_free;
    corrected_last <= scrub_corrected;
  end

  // Stand-in drive tasks, all applied at the falling edge
  task automatic idle_inputs();
    job_valid = 1'b0;
    job_kind = '0;
    job_buffer = 1'b0;
    job_address = '0;
    job_node = '0;
    job_txn = '0;
    job_read_address = '0;
    job_read_txn = '0;
    load_valid = 1'b0;
    load_buffer = 1'b0;
    line_select = LINE_REFILL_BUFFER;
    line_release = 1'b0;
    read_line = '0;
  endtask

  task automatic step();
    @(negedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Hand over a job in the current cycle, cleared at the next edge
  task automatic put_job(input logic [1:0] kind, input logic buffer, input logic [LA_WIDTH-1:0] address,
                         input logic [7:0] node, input logic [7:0] txn,
                         input logic [LA_WIDTH-1:0] read_address, input logic [7:0] read_txn);
    job_valid = 1'b1;
    job_kind = kind;
    job_buffer = buffer;
    job_address = address;
    job_node = node;
    job_txn = txn;
    job_read_address = read_address;
    job_read_txn = read_txn;
  endtask

  task automatic clear_job();
    job_valid = 1'b0;
    job_address = 'x;
    job_node = 'x;
    job_txn = 'x;
    job_read_address = 'x;
    job_read_txn = 'x;
  endtask

  task automatic put_load(input logic buffer, input logic [LINE_WIDTH-1:0] line);
    load_valid = 1'b1;
    load_buffer = buffer;
    read_line = line;
  endtask

  task automatic clear_load();
    load_valid = 1'b0;
    read_line = 'x;
  endtask

  // Hold the offered send until the injector takes it, then withdraw it
  task automatic wait_send_taken(input int limit);
    int waited;
    waited = 0;
    #(period_ns / 10.0);
    while (!(send_valid && send_ready) && waited < limit) begin
      step();
      #(period_ns / 10.0);
      waited++;
    end
    if (!(send_valid && send_ready)) begin
      fail("offered send never taken");
    end
    step();
    send_valid = 1'b0;
  endtask

  task automatic release_line(input logic [1:0] select);
    line_select = select;
    line_release = 1'b1;
    step();
    line_release = 1'b0;
  endtask

  // Wait for a condition with a bound
  task automatic wait_packets(input int count, input int limit);
    int waited;
    waited = 0;
    while (packets.size() < count && waited < limit) begin
      step();
      waited++;
    end
    if (packets.size() < count) begin
      fail($sformatf("only %0d of %0d packets written", packets.size(), count));
    end
  endtask

  task automatic wait_requests(input int count, input int limit);
    int waited;
    waited = 0;
    while (requests.size() < count && waited < limit) begin
      step();
      waited++;
    end
    if (requests.size() < count) begin
      fail($sformatf("only %0d of %0d requests handed over", requests.size(), count));
    end
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while ((eject_pending0.size() > 0 || eject_pending1.size() > 0) && waited < limit) begin
      step();
      waited++;
    end
    wait_cycles(4);
  endtask

  // Check a packet that the injector wrote
  task automatic check_head(input packet_record packet, input logic [7:0] destination,
                            input logic [2:0] packet_type, input logic poison, input logic [7:0] txn,
                            input logic [LA_WIDTH-1:0] address, input string what);
    logic [FLIT_WIDTH-1:0] wanted;
    wanted = make_head(destination, packet_type, poison, 4'd0, txn, TILE_NODE, address);
    if (packet.flits[0] !== wanted) begin
      fail($sformatf("%s head is %h, expected %h", what, packet.flits[0], wanted));
    end
  endtask

  task automatic check_data(input packet_record packet, input logic [LINE_WIDTH-1:0] line, input string what,
                            input logic back_to_back = 1'b1);
    if (packet.flits.size() != 1 + SEGMENTS) begin
      fail($sformatf("%s has %0d flits", what, packet.flits.size()));
      return;
    end
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      if (packet.flits[1 + segment] !== line[FLIT_WIDTH*segment +: FLIT_WIDTH]) begin
        fail($sformatf("%s segment %0d is %h, expected %h", what, segment, packet.flits[1 + segment],
                       line[FLIT_WIDTH*segment +: FLIT_WIDTH]));
      end
    end
    for (int flit = 1; flit < packet.flits.size(); flit++) begin
      if (back_to_back && packet.cycles[flit] != packet.cycles[flit - 1] + 1) begin
        fail($sformatf("%s flit %0d written in cycle %0d after %0d", what, flit, packet.cycles[flit],
                       packet.cycles[flit - 1]));
      end
    end
  endtask

  // Tests

  task automatic test_reset_state();
    $display("test: state after reset");
    if (buffer_free !== 2'b11) fail("response line buffers not free after reset");
    if (request_valid !== 1'b0 || refill_valid !== 1'b0) fail("request or refill offered after reset");
    if (inject_valid !== 1'b0 || send_ready !== 1'b0) fail("injector active after reset");
    if (scrub_corrected !== 1'b0 || line_valid !== 1'b0 || head_error_valid !== 1'b0) begin
      fail("event output high after reset");
    end
  endtask

  task automatic test_read_handover();
    logic [LA_WIDTH-1:0] address;
    request_record record;
    $display("test: read request handover in its arrival cycle");
    address = random_address();
    requests.delete();
    queue_packet(0, make_head(TILE_NODE, TYPE_READ, 1'b0, 4'd9, 8'h31, 8'h14, address), '0, 1'b0, 100);
    wait_requests(1, 20);
    if (requests.size() == 1) begin
      record = requests.pop_front();
      if (record.cycle != sent_cycle[100]) begin
        fail($sformatf("read head on eject in cycle %0d handed over in %0d", sent_cycle[100], record.cycle));
      end
      if (record.writeback || record.address !== address || record.source !== 8'h14 ||
          record.txn !== 8'h31 || record.class_of_service !== 4'd9) begin
        fail("read request fields differ from its head");
      end
    end
    wait_cycles(2);
    if (eject_credits[0] != EJECT_DEPTH) fail("VC0 credit of a taken read not returned");
  endtask

  task automatic test_stalled_reads();
    logic [LA_WIDTH-1:0] address [5];
    int returned;
    $display("test: reads held while the tag pipeline takes none");
    accept_requests = 1'b0;
    requests.delete();
    for (int index = 0; index < 5; index++) begin
      address[index] = random_address();
      queue_packet(0, make_head(TILE_NODE, TYPE_READ, 1'b0, 4'd0, 8'(index), 8'h21, address[index]), '0,
                   1'b0, 200 + index);
    end
    returned = eject_returned[0];
    wait_cycles(20);
    if (eject_credits[0] != 0) fail("VC0 credits left while the FIFO should be full");
    if (eject_returned[0] != returned) fail("VC0 credit returned for a read that was not taken");
    if (eject_pending0.size() != 1) fail("more reads ejected than the FIFO holds");
    accept_requests = 1'b1;
    wait_requests(5, 40);
    for (int index = 0; index < 5 && requests.size() > 0; index++) begin
      request_record record;
      record = requests.pop_front();
      if (record.address !== address[index] || record.txn !== 8'(index)) begin
        fail($sformatf("read %0d out of order or wrong", index));
      end
    end
    wait_cycles(4);
    if (eject_credits[0] != EJECT_DEPTH) fail("VC0 credits not all returned after the stall");
  endtask

  task automatic test_head_correction();
    logic [LA_WIDTH-1:0] address;
    logic [FLIT_WIDTH-1:0] head;
    request_record record;
    head_error_record error;
    $display("test: single-bit head correction");
    requests.delete();
    head_errors.delete();

    // Flip line address bit 3, which is bit 75 of the flit, in word 1
    address = random_address();
    head = make_head(TILE_NODE, TYPE_READ, 1'b0, 4'd2, 8'h55, 8'h33, address);
    head[HEAD_LA_LSB + 3] = ~head[HEAD_LA_LSB + 3];
    queue_packet(0, head, '0, 1'b0, 300);
    wait_requests(1, 20);
    if (requests.size() == 1) begin
      record = requests.pop_front();
      if (record.address !== address || record.txn !== 8'h55 || record.source !== 8'h33) begin
        fail("corrected read request has wrong fields");
      end
      if (record.cycle != sent_cycle[300] + 1) begin
        fail($sformatf("corrected read handed over in cycle %0d, head ejected in %0d", record.cycle,
                       sent_cycle[300]));
      end
    end
    wait_cycles(2);
    if (head_errors.size() != 1) begin
      fail("corrected head not reported once");
    end else begin
      error = head_errors.pop_front();
      if (error.fatal) fail("corrected head reported as fatal");
      if (error.syndrome !== column_of[HEAD_LA_LSB + 3 - 64]) fail("corrected head syndrome wrong");
      if (error.address !== address[31:0]) fail("corrected head error address is not the corrected LA");
    end

    // Flip a check bit of word 0 and a transaction bit in another head
    head = make_head(TILE_NODE, TYPE_READ, 1'b0, 4'd2, 8'h56, 8'h33, address);
    head[CHECK_BASE + 5] = ~head[CHECK_BASE + 5];
    queue_packet(0, head, '0, 1'b0, 301);
    head = make_head(TILE_NODE, TYPE_READ, 1'b0, 4'd2, 8'h57, 8'h33, address);
    head[HEAD_TXN_LSB + 7] = ~head[HEAD_TXN_LSB + 7];
    queue_packet(0, head, '0, 1'b0, 302);
    wait_requests(2, 20);
    for (int index = 0; index < 2 && requests.size() > 0; index++) begin
      record = requests.pop_front();
      if (record.txn !== 8'(8'h56 + index) || record.address !== address) begin
        fail($sformatf("corrected head %0d gives txn %h", index, record.txn));
      end
    end
    wait_cycles(2);
    if (head_errors.size() != 2) fail("two corrected heads not both reported");
    while (head_errors.size() > 0) begin
      error = head_errors.pop_front();
      if (error.fatal) fail("corrected head reported as fatal");
    end
  endtask

  task automatic test_head_drop();
    logic [LA_WIDTH-1:0] address;
    logic [FLIT_WIDTH-1:0] head;
    logic [LINE_WIDTH-1:0] line;
    request_record record;
    head_error_record error;
    int sent_before;
    int returned_before;
    $display("test: uncorrectable and misplaced heads dropped with their packets");
    requests.delete();
    head_errors.delete();
    lines.delete();
    sent_before = eject_sent[0];
    returned_before = eject_returned[0];

    // A writeback whose head has two flipped bits in one word
    address = random_address();
    line = random_line();
    head = make_head(TILE_NODE, TYPE_WRITEBACK, 1'b0, 4'd0, 8'h60, 8'h44, address);
    head[HEAD_LA_LSB + 1] = ~head[HEAD_LA_LSB + 1];
    head[HEAD_LA_LSB + 9] = ~head[HEAD_LA_LSB + 9];
    queue_packet(0, head, line, 1'b1, 400);

    // A response type on VC0 does not belong there
    queue_packet(0, make_head(TILE_NODE, TYPE_RESPONSE, 1'b0, 4'd0, 8'h61, 8'h44, address), line, 1'b1, 410);

    // A clean read behind both is served
    queue_packet(0, make_head(TILE_NODE, TYPE_READ, 1'b0, 4'd0, 8'h62, 8'h44, address), '0, 1'b0, 420);
    wait_requests(1, 60);
    wait_cycles(4);
    if (requests.size() != 1) begin
      fail($sformatf("%0d requests handed over, expected only the clean read", requests.size()));
    end else begin
      record = requests.pop_front();
      if (record.txn !== 8'h62 || record.writeback) fail("wrong request survived the drop");
    end
    if (lines.size() != 0) fail("dropped writeback was shown to the segment checker");
    if (head_errors.size() != 2) begin
      fail($sformatf("%0d head errors reported, expected 2", head_errors.size()));
    end else begin
      error = head_errors.pop_front();
      if (!error.fatal) fail("uncorrectable head not reported as fatal");
      if (error.address !== head[HEAD_LA_LSB +: 32]) fail("fatal head address is not the received LA");
      if (error.syndrome !== (column_of[1 + 8] ^ column_of[9 + 8])) fail("fatal head syndrome wrong");
      error = head_errors.pop_front();
      if (!error.fatal) fail("misplaced packet type not reported as fatal");
      if (error.syndrome !== 8'h00 || error.address !== address[31:0]) fail("misplaced packet record wrong");
    end
    if (eject_sent[0] - sent_before != 11) fail("dropped packets not ejected whole");
    if (eject_returned[0] - returned_before != 11) fail("credits of dropped flits not returned");
    if (buffer_free !== 2'b11) fail("a dropped packet touched a response buffer");
  endtask

  task automatic test_writeback_collection();
    logic [LA_WIDTH-1:0] address [2];
    logic [LINE_WIDTH-1:0] line [2];
    request_record record;
    line_record seen;
    int last_segment;
    $display("test: writeback collection, order and release");
    requests.delete();
    lines.delete();
    for (int index = 0; index < 2; index++) begin
      address[index] = random_address();
      line[index] = random_line();
    end

    // Writeback then a read, with the tag pipeline taking both at once
    queue_packet(0, make_head(TILE_NODE, TYPE_WRITEBACK, 1'b0, 4'd3, 8'h70, 8'h45, address[0]), line[0],
                 1'b1, 500);
    queue_packet(0, make_head(TILE_NODE, TYPE_READ, 1'b0, 4'd0, 8'h71, 8'h45, address[1]), '0, 1'b0, 510);
    wait_requests(2, 40);
    last_segment = sent_cycle[504];
    if (requests.size() == 2) begin
      record = requests.pop_front();
      if (!record.writeback || record.address !== address[0] || record.txn !== 8'h70 ||
          record.source !== 8'h45 || record.class_of_service !== 4'd3) begin
        fail("writeback request fields wrong");
      end
      if (record.cycle != last_segment + 1) begin
        fail($sformatf("writeback offered in cycle %0d, last segment ejected in %0d", record.cycle,
                       last_segment));
      end
      record = requests.pop_front();
      if (record.writeback || record.txn !== 8'h71) fail("read behind the writeback wrong");
    end
    if (lines.size() != 1) begin
      fail("writeback not shown once to the segment checker");
    end else begin
      seen = lines.pop_front();
      if (seen.kind !== LINE_WRITEBACK || seen.address !== address[0]) fail("writeback line event wrong");
      expect_equal("writeback line_data", seen.data, line[0]);
      if (seen.cycle != last_segment + 1) fail("writeback line_valid not in the cycle after its last segment");
    end

    // The buffer drives write_line until released
    line_select = LINE_WRITEBACK_BUFFER;
    step();
    expect_equal("write_line from the writeback buffer", write_line, line[0]);

    // A second writeback waits for the release, and the read behind it
    // waits for the writeback
    accept_requests = 1'b0;
    queue_packet(0, make_head(TILE_NODE, TYPE_WRITEBACK, 1'b0, 4'd0, 8'h72, 8'h46, address[1]), line[1],
                 1'b1, 520);
    queue_packet(0, make_head(TILE_NODE, TYPE_READ, 1'b0, 4'd0, 8'h73, 8'h46, address[1]), '0, 1'b0, 530);
    wait_cycles(15);
    if (lines.size() != 0) fail("second writeback collected before the buffer was released");
    expect_equal("held writeback buffer", write_line, line[0]);
    accept_requests = 1'b1;
    wait_cycles(4);
    if (requests.size() != 0) fail("request offered past a writeback waiting for its buffer");
    release_line(LINE_WRITEBACK_BUFFER);
    wait_requests(2, 40);
    if (requests.size() == 2) begin
      record = requests.pop_front();
      if (!record.writeback || record.txn !== 8'h72) fail("second writeback not offered first");
      record = requests.pop_front();
      if (record.writeback || record.txn !== 8'h73) fail("read behind second writeback wrong");
    end
    line_select = LINE_WRITEBACK_BUFFER;
    step();
    expect_equal("second writeback line", write_line, line[1]);
    if (lines.size() != 1) fail("second writeback not shown to the segment checker");
    lines.delete();
    release_line(LINE_WRITEBACK_BUFFER);
    wait_cycles(2);
    if (eject_credits[0] != EJECT_DEPTH) fail("VC0 credits not all returned after writebacks");
  endtask

  task automatic test_refill_collection();
    logic [LA_WIDTH-1:0] address [2];
    logic [LINE_WIDTH-1:0] line [2];
    refill_record record;
    line_record seen;
    int last_segment;
    $display("test: refill collection and release");
    refills.delete();
    lines.delete();
    for (int index = 0; index < 2; index++) begin
      address[index] = random_address();
      line[index] = random_line();
    end

    // Two refills back to back, interleaved with VC0 reads
    queue_packet(1, make_head(TILE_NODE, TYPE_REFILL, 1'b0, 4'd0, 8'h81, 8'h09, address[0]), line[0],
                 1'b1, 600);
    queue_packet(1, make_head(TILE_NODE, TYPE_REFILL, 1'b1, 4'd0, 8'h82, 8'h09, address[1]), line[1],
                 1'b1, 610);
    queue_packet(0, make_head(TILE_NODE, TYPE_READ, 1'b0, 4'd0, 8'h83, 8'h09, address[0]), '0, 1'b0, 620);
    queue_packet(0, make_head(TILE_NODE, TYPE_READ, 1'b0, 4'd0, 8'h84, 8'h09, address[1]), '0, 1'b0, 621);
    wait_cycles(20);
    last_segment = sent_cycle[604];
    if (refills.size() != 1) begin
      fail($sformatf("%0d refills offered before any release, expected 1", refills.size()));
    end else begin
      record = refills.pop_front();
      if (record.address !== address[0] || record.txn !== 8'h81 || record.poison) fail("refill fields wrong");
      if (record.cycle != last_segment + 1) begin
        fail($sformatf("refill offered in cycle %0d, last segment ejected in %0d", record.cycle, last_segment));
      end
    end
    if (lines.size() != 1) begin
      fail("refill not shown once to the segment checker");
    end else begin
      seen = lines.pop_front();
      if (seen.kind !== LINE_REFILL || seen.address !== address[0]) fail("refill line event wrong");
      expect_equal("refill line_data", seen.data, line[0]);
      if (seen.cycle != last_segment + 1) fail("refill line_valid not in the cycle after its last segment");
    end
    if (requests.size() != 2) fail("reads on VC0 held up by a refill waiting on VC1");
    requests.delete();
    line_select = LINE_REFILL_BUFFER;
    step();
    expect_equal("write_line from the refill buffer", write_line, line[0]);
    if (eject_credits[1] != 0) fail("VC1 credits returned while the next refill waits in its FIFO");

    // The release lets the second refill in
    release_line(LINE_REFILL_BUFFER);
    wait_cycles(12);
    if (refills.size() != 1) begin
      fail("second refill not offered after the release");
    end else begin
      record = refills.pop_front();
      if (record.address !== address[1] || record.txn !== 8'h82 || !record.poison) begin
        fail("second refill fields wrong");
      end
    end
    expect_equal("second refill line", write_line, line[1]);
    release_line(LINE_REFILL_BUFFER);
    lines.delete();
    wait_cycles(2);
    if (eject_credits[1] != EJECT_DEPTH) fail("VC1 credits not all returned after refills");
  endtask

  // VC1 keeps being sunk while the injector is stuck on a full queue
  task automatic test_refill_while_blocked();
    logic [LINE_WIDTH-1:0] line [3];
    logic [LA_WIDTH-1:0] address [3];
    refill_record record;
    int collected;
    $display("test: refills taken while injection is blocked");
    refills.delete();
    lines.delete();
    packets.delete();
    for (int index = 0; index < 3; index++) begin
      address[index] = random_address();
      line[index] = random_line();
    end

    // Stop both local queues and start a response that cannot finish
    drain_enable = 2'b00;
    put_job(JOB_RESPONSE, 1'b0, address[0], 8'h55, 8'h56, '0, '0);
    step();
    clear_job();
    put_load(1'b0, line[0]);
    step();
    clear_load();
    for (int index = 0; index < 3; index++) begin
      queue_packet(1, make_head(TILE_NODE, TYPE_REFILL, 1'b0, 4'd0, 8'(8'hD0 + index), 8'h09, address[index]),
                   line[index], 1'b1, 900 + 10 * index);
    end

    // Write each refill into the arrays as soon as it is offered
    collected = 0;
    for (int cycles = 0; cycles < 120 && collected < 3; cycles++) begin
      step();
      if (refills.size() > 0) begin
        record = refills.pop_front();
        if (record.address !== address[collected] || record.txn !== 8'(8'hD0 + collected)) begin
          fail($sformatf("refill %0d fields wrong while injection is blocked", collected));
        end
        line_select = LINE_REFILL_BUFFER;
        #(period_ns / 10.0);
        expect_equal("refill line while injection is blocked", write_line, line[collected]);
        release_line(LINE_REFILL_BUFFER);
        collected++;
      end
    end
    if (collected != 3) fail($sformatf("%0d of 3 refills taken while injection was blocked", collected));
    if (packets.size() != 0 || building == null) fail("blocked response was not held mid-packet");
    wait_cycles(2);
    if (eject_credits[1] != EJECT_DEPTH) fail("VC1 credits not returned while injection was blocked");

    // Let the response finish
    drain_enable = 2'b11;
    wait_packets(1, 30);
    if (packets.size() == 1) begin
      packet_record packet;
      packet = packets.pop_front();
      check_head(packet, 8'h55, TYPE_RESPONSE, 1'b0, 8'h56, address[0], "blocked response");
      check_data(packet, line[0], "blocked response", 1'b0);
    end
    lines.delete();
    wait_cycles(4);
  endtask

  task automatic test_refill_before_writeback();
    logic [LINE_WIDTH-1:0] line [4];
    logic [LA_WIDTH-1:0] address [4];
    line_record first;
    line_record second;
    packet_record packet;
    int job_cycle;
    $display("test: refill and writeback completing in one cycle");
    lines.delete();
    refills.delete();
    requests.delete();
    packets.delete();
    for (int index = 0; index < 4; index++) begin
      address[index] = random_address();
      line[index] = random_line();
    end

    // Fill both buffers, then queue one more packet of each kind behind them
    queue_packet(0, make_head(TILE_NODE, TYPE_WRITEBACK, 1'b0, 4'd0, 8'h90, 8'h01, address[0]), line[0],
                 1'b1, 700);
    queue_packet(1, make_head(TILE_NODE, TYPE_REFILL, 1'b0, 4'd0, 8'h91, 8'h01, address[1]), line[1],
                 1'b1, 710);
    queue_packet(0, make_head(TILE_NODE, TYPE_WRITEBACK, 1'b0, 4'd0, 8'h92, 8'h01, address[2]), line[2],
                 1'b1, 720);
    queue_packet(1, make_head(TILE_NODE, TYPE_REFILL, 1'b0, 4'd0, 8'h93, 8'h01, address[3]), line[3],
                 1'b1, 730);
    wait_cycles(30);
    lines.delete();

    // Free the writeback buffer with a forward's tail and the refill buffer
    // with a release in the same cycle. Each FIFO holds a head and three
    // segments, and both last segments follow their credits, so both lines
    // complete together.
    put_job(JOB_FORWARD, 1'b0, address[0], 8'h00, 8'h00, '0, '0);
    job_cycle = cycle;
    step();
    clear_job();
    wait_cycles(4);
    line_select = LINE_REFILL_BUFFER;
    line_release = 1'b1;
    step();
    line_release = 1'b0;
    wait_cycles(12);
    if (packets.size() != 1) begin
      fail("forward not written");
    end else begin
      packet = packets.pop_front();
      check_data(packet, line[0], "forward");
      if (packet.cycles[SEGMENTS] != job_cycle + 1 + SEGMENTS) fail("forward tail not in the cycle of the release");
    end
    if (lines.size() != 2) begin
      fail($sformatf("%0d line events, expected 2", lines.size()));
    end else begin
      first = lines.pop_front();
      second = lines.pop_front();
      if (first.kind !== LINE_REFILL || second.kind !== LINE_WRITEBACK || second.cycle != first.cycle + 1) begin
        fail($sformatf("line events kind %0d in %0d and kind %0d in %0d", first.kind, first.cycle,
                       second.kind, second.cycle));
      end
      expect_equal("refill line data", first.data, line[3]);
      expect_equal("writeback line data", second.data, line[2]);
      if (first.address !== address[3] || second.address !== address[2]) fail("line event addresses wrong");
    end
    release_line(LINE_WRITEBACK_BUFFER);
    release_line(LINE_REFILL_BUFFER);
    wait_cycles(4);
    refills.delete();
    requests.delete();
    lines.delete();
  endtask

  task automatic test_response();
    logic [LINE_WIDTH-1:0] line [2];
    logic [LA_WIDTH-1:0] address [2];
    packet_record packet;
    int job_cycle [2];
    $display("test: response packets, latency and alternating queues");
    packets.delete();
    for (int index = 0; index < 2; index++) begin
      address[index] = random_address();
      line[index] = random_line();
    end

    // Two hits handed over one cycle apart
    put_job(JOB_RESPONSE, 1'b0, address[0], 8'h23, 8'hA0, '0, '0);
    job_cycle[0] = cycle;
    step();
    put_job(JOB_RESPONSE, 1'b1, address[1], 8'h67, 8'hA1, '0, '0);
    job_cycle[1] = cycle;
    put_load(1'b0, line[0]);
    step();
    clear_job();
    put_load(1'b1, line[1]);
    step();
    clear_load();
    if (buffer_free !== 2'b00) fail("buffer_free not low after both handovers");
    wait_packets(2, 30);
    if (packets.size() == 2) begin
      packet = packets.pop_front();
      check_head(packet, 8'h23, TYPE_RESPONSE, 1'b0, 8'hA0, address[0], "first response");
      check_data(packet, line[0], "first response");
      if (packet.head_cycle != job_cycle[0] + 1) begin
        fail($sformatf("response head written in cycle %0d, job handed over in %0d", packet.head_cycle,
                       job_cycle[0]));
      end
      if (buffer_rise_cycle[0] != packet.cycles[SEGMENTS] + 1) fail("buffer 0 not free the cycle after the tail");
      if (buffer_fall_cycle[0] != job_cycle[0] + 1) fail("buffer 0 not busy the cycle after its job");
      begin
        int first_queue;
        first_queue = packet.queue;
        packet = packets.pop_front();
        check_head(packet, 8'h67, TYPE_RESPONSE, 1'b0, 8'hA1, address[1], "second response");
        check_data(packet, line[1], "second response");
        if (packet.head_cycle != job_cycle[0] + 1 + 1 + SEGMENTS) fail("second response head not right after the first");
        if (packet.queue == first_queue) fail("responses did not alternate queues");
      end
    end
    wait_cycles(2);
    if (buffer_free !== 2'b11) fail("buffers not free after the responses");
  endtask

  task automatic test_evict();
    logic [LINE_WIDTH-1:0] line;
    logic [LA_WIDTH-1:0] address;
    logic [LA_WIDTH-1:0] read_address;
    packet_record packet;
    int job_cycle;
    int writeback_queue;
    $display("test: evict job, memory writeback then memory read");
    packets.delete();
    line = random_line();
    address = random_address();
    read_address = random_address();
    put_job(JOB_EVICT, 1'b1, address, 8'hEE, 8'hEE, read_address, 8'h4B);
    job_cycle = cycle;
    step();
    clear_job();
    put_load(1'b1, line);
    step();
    clear_load();
    wait_packets(2, 30);
    wait_cycles(2);
    if (packets.size() == 2) begin
      packet = packets.pop_front();
      check_head(packet, memory_target(address), TYPE_MEMORY_WRITEBACK, 1'b0, 8'h00, address, "victim writeback");
      check_data(packet, line, "victim writeback");
      if (packet.head_cycle != job_cycle + 1) fail("victim writeback head not the cycle after the job");
      writeback_queue = packet.queue;
      packet = packets.pop_front();
      check_head(packet, memory_target(read_address), TYPE_MEMORY_READ, 1'b0, 8'h4B, read_address, "memory read");
      if (packet.flits.size() != 1) fail("memory read is not one flit");
      check_read_sent(packet.head_cycle, 8'h4B, memory_target(read_address), "evict memory read");
      if (packet.queue != writeback_queue) fail("memory read not in the queue of its writeback");
      if (packet.head_cycle != job_cycle + 1 + 1 + SEGMENTS) fail("memory read not right after the writeback");
      if (buffer_rise_cycle[1] != packet.head_cycle + 1) begin
        fail($sformatf("evict buffer free in cycle %0d, memory read written in %0d", buffer_rise_cycle[1],
                       packet.head_cycle));
      end
    end
  endtask

  task automatic test_forward();
    logic [LINE_WIDTH-1:0] line [2];
    logic [LA_WIDTH-1:0] address [3];
    packet_record packet;
    int job_cycle;
    $display("test: forward job, priority, poison and writeback buffer release");
    packets.delete();
    requests.delete();
    lines.delete();
    for (int index = 0; index < 2; index++) begin
      line[index] = random_line();
    end
    for (int index = 0; index < 3; index++) begin
      address[index] = random_address();
    end

    // Collect a writeback, then a poisoned one that waits for the buffer
    queue_packet(0, make_head(TILE_NODE, TYPE_WRITEBACK, 1'b0, 4'd0, 8'hB0, 8'h50, address[0]), line[0],
                 1'b1, 800);
    queue_packet(0, make_head(TILE_NODE, TYPE_WRITEBACK, 1'b1, 4'd0, 8'hB1, 8'h50, address[1]), line[1],
                 1'b1, 810);
    wait_requests(1, 40);
    wait_cycles(6);
    if (writeback_poison !== 1'b0) fail("clean writeback shows the poison bit");

    // A response occupies the injector, then a pending response job and a
    // forward are handed over; the forward goes first
    put_job(JOB_RESPONSE, 1'b0, address[2], 8'h12, 8'hC0, '0, '0);
    step();
    clear_job();
    put_load(1'b0, line[1]);
    step();
    clear_load();
    put_job(JOB_RESPONSE, 1'b1, address[2], 8'h13, 8'hC1, '0, '0);
    step();
    put_job(JOB_FORWARD, 1'b0, address[0], 8'hEE, 8'hEE, '0, '0);
    job_cycle = cycle;
    put_load(1'b1, line[0]);
    step();
    clear_job();
    clear_load();
    wait_packets(3, 40);
    if (packets.size() == 3) begin
      packet = packets.pop_front();
      check_head(packet, 8'h12, TYPE_RESPONSE, 1'b0, 8'hC0, address[2], "response ahead of the forward");
      packet = packets.pop_front();
      check_head(packet, memory_target(address[0]), TYPE_MEMORY_WRITEBACK, 1'b0, 8'h00, address[0], "forward");
      check_data(packet, line[0], "forward");
      packet = packets.pop_front();
      check_head(packet, 8'h13, TYPE_RESPONSE, 1'b0, 8'hC1, address[2], "response after the forward");
      check_data(packet, line[0], "response after the forward");
    end

    // The forward's tail frees the writeback buffer for the second writeback
    wait_requests(2, 40);
    if (requests.size() == 2) begin
      request_record record;
      record = requests.pop_front();
      record = requests.pop_front();
      if (!record.writeback || record.txn !== 8'hB1) fail("second writeback not collected after the forward");
    end
    line_select = LINE_WRITEBACK_BUFFER;
    step();
    expect_equal("second writeback after forward", write_line, line[1]);
    if (writeback_poison !== 1'b1) fail("poisoned writeback does not show its poison bit");

    // Forward the poisoned writeback, whose memory writeback head carries the bit
    put_job(JOB_FORWARD, 1'b0, address[1], 8'hEE, 8'hEE, '0, '0);
    step();
    clear_job();
    wait_packets(1, 40);
    if (packets.size() == 1) begin
      packet = packets.pop_front();
      check_head(packet, memory_target(address[1]), TYPE_MEMORY_WRITEBACK, 1'b1, 8'h00, address[1],
                 "poisoned forward");
      check_data(packet, line[1], "poisoned forward");
    end
    lines.delete();
    wait_cycles(4);
  endtask

  // Check that the memory read head written in a cycle was reported with its entry and node
  task automatic check_read_sent(input int head_cycle, input logic [7:0] txn, input logic [7:0] node,
                                 input string what);
    int found;
    found = 0;
    foreach (reads_sent[index]) begin
      if (reads_sent[index].cycle == head_cycle) begin
        found++;
        if (reads_sent[index].entry !== txn[2:0] || reads_sent[index].node !== node) begin
          fail($sformatf("%s: read_sent entry %0d node %02h, expected entry %0d node %02h", what,
                         reads_sent[index].entry, reads_sent[index].node, txn[2:0], node));
        end
      end
    end
    if (found != 1) fail($sformatf("%s: read_sent %0d times in the cycle of the head", what, found));
  endtask

  task automatic test_sends();
    logic [LA_WIDTH-1:0] address [2];
    packet_record packet;
    int offer_cycle;
    $display("test: memory read, settle read and poisoned response sends");
    packets.delete();
    reads_sent.delete();
    address[0] = random_address();
    address[1] = random_address();

    // Memory read
    send_taken_count = 0;
    send_valid = 1'b1;
    send_poison = 1'b0;
    send_address = address[0];
    send_node = 8'h77;
    send_txn = 8'h2D;
    offer_cycle = cycle;
    wait_send_taken(40);
    wait_packets(1, 20);
    if (packets.size() == 1) begin
      packet = packets.pop_front();
      check_head(packet, memory_target(address[0]), TYPE_MEMORY_READ, 1'b0, 8'h2D, address[0], "memory read");
      if (packet.flits.size() != 1) fail("memory read send is not one flit");
      if (send_taken_cycle != offer_cycle) fail("idle injector did not take the send when offered");
      if (packet.head_cycle != offer_cycle + 1) fail("memory read head not written the cycle after the offer");
      check_read_sent(packet.head_cycle, 8'h2D, memory_target(address[0]), "memory read");
    end

    // Poisoned response with zero segments
    send_valid = 1'b1;
    send_poison = 1'b1;
    send_address = address[1];
    send_node = 8'h31;
    send_txn = 8'h9C;
    wait_send_taken(40);
    wait_packets(1, 20);
    if (packets.size() == 1) begin
      packet = packets.pop_front();
      check_head(packet, 8'h31, TYPE_RESPONSE, 1'b1, 8'h9C, address[1], "poisoned response");
      check_data(packet, '0, "poisoned response");
    end
    if (send_taken_count != 2) fail("sends not taken exactly once each");

    // A send that changes while the injector is busy is written as it
    // stands when taken
    put_job(JOB_RESPONSE, 1'b0, address[1], 8'h12, 8'h34, '0, '0);
    step();
    clear_job();
    put_load(1'b0, random_line());
    send_valid = 1'b1;
    send_poison = 1'b0;
    send_address = address[0];
    send_node = 8'h31;
    send_txn = 8'h11;
    step();
    clear_load();
    if (send_ready) fail("busy injector took a send");
    step();
    send_poison = 1'b1;
    send_txn = 8'h9D;
    wait_send_taken(40);
    wait_packets(2, 20);
    wait_cycles(8);
    if (packets.size() != 2) begin
      fail($sformatf("%0d packets for a response and one changed send", packets.size()));
    end else begin
      packet = packets.pop_front();
      check_head(packet, 8'h12, TYPE_RESPONSE, 1'b0, 8'h34, address[1], "response ahead of the send");
      packet = packets.pop_front();
      check_head(packet, 8'h31, TYPE_RESPONSE, 1'b1, 8'h9D, address[0], "send changed before it was taken");
      if (!send_taken_poison || send_taken_txn !== 8'h9D) fail("handshake saw other fields than the packet");
      if (packet.head_cycle != send_taken_cycle + 1) fail("taken send not written in the next cycle");
    end
    if (send_taken_count != 3) fail("changed send not taken exactly once");

    // A settle read goes to the node that it names, not to the table's
    send_valid = 1'b1;
    send_poison = 1'b0;
    send_settle = 1'b1;
    send_address = address[0];
    send_node = 8'h5A;
    send_txn = 8'h35;
    wait_send_taken(40);
    send_settle = 1'b0;
    wait_packets(1, 20);
    if (packets.size() == 1) begin
      packet = packets.pop_front();
      check_head(packet, 8'h5A, TYPE_MEMORY_READ, 1'b0, 8'h35, address[0], "settle read");
      if (packet.flits.size() != 1) fail("settle read is not one flit");
      check_read_sent(packet.head_cycle, 8'h35, 8'h5A, "settle read");
    end
    if (reads_sent.size() != 2) fail($sformatf("read_sent %0d times for two memory reads", reads_sent.size()));
  endtask

  // Hand jobs over as buffers come free while the router drains at random,
  // offering sends in between, and check every packet in order
  task automatic test_backpressure();
    localparam int JOBS = 40;
    logic [LINE_WIDTH-1:0] line [JOBS];
    logic [LA_WIDTH-1:0] address [JOBS];
    logic [LA_WIDTH-1:0] read_address [JOBS];
    logic [1:0] kind [JOBS];
    int order [$];
    int job_index;
    int send_index;
    int expected_packets;
    int load_job;
    logic load_to;
    logic send_withdraw;
    int index;
    $display("test: alternating queues under inject_free back-pressure");
    packets.delete();
    memory_followed = 0;
    memory_alternated = 0;
    responses_alternated = 0;
    for (int job = 0; job < JOBS; job++) begin
      line[job] = random_line();
      address[job] = random_address();
      read_address[job] = random_address();
      kind[job] = ($urandom % 3 == 0) ? JOB_EVICT : JOB_RESPONSE;
    end

    job_index = 0;
    send_index = 0;
    expected_packets = 0;
    load_job = -1;
    send_withdraw = 1'b0;
    for (int limit = 0; limit < 4000 && (job_index < JOBS || load_job >= 0 || send_index < JOBS / 4 || send_valid);
         limit++) begin
      drain_enable = 2'($urandom);
      clear_job();
      clear_load();
      if (load_job >= 0) begin
        put_load(load_to, line[load_job]);
        load_job = -1;
      end
      if (job_index < JOBS && $urandom % 2 == 0) begin
        for (int buffer = 0; buffer < 2; buffer++) begin
          if (!job_valid && buffer_free[buffer] && !(load_valid && load_buffer == 1'(buffer))) begin
            put_job(kind[job_index], 1'(buffer), address[job_index], 8'(job_index), 8'(job_index),
                    read_address[job_index], 8'(job_index + 100));
            order.push_back(job_index);
            expected_packets += kind[job_index] == JOB_EVICT ? 2 : 1;
            load_job = job_index;
            load_to = 1'(buffer);
            job_index++;
          end
        end
      end

      // Offer a memory read now and then, held until it is taken
      if (send_withdraw) begin
        send_valid = 1'b0;
        send_withdraw = 1'b0;
      end else if (!send_valid && send_index < JOBS / 4 && $urandom % 8 == 0) begin
        send_valid = 1'b1;
        send_poison = 1'b0;
        send_address = read_address[send_index];
        send_node = 8'h00;
        send_txn = 8'(200 + send_index);
        order.push_back(-1 - send_index);
        expected_packets++;
        send_index++;
      end
      #(period_ns / 10.0);
      send_withdraw = send_valid && send_ready;
      step();
    end
    clear_job();
    clear_load();
    send_valid = 1'b0;
    drain_enable = 2'b11;
    wait_packets(expected_packets, 300);

    // Buffer jobs leave in handover order, and sends keep their own order
    begin
      int job_order [$];
      int send_order [$];
      foreach (order[position]) begin
        if (order[position] >= 0) begin
          job_order.push_back(order[position]);
        end else begin
          send_order.push_back(-1 - order[position]);
        end
      end
      while (packets.size() > 0) begin
        packet_record packet;
        packet = packets.pop_front();
        if (packet.flits[0][HEAD_TYPE_LSB +: 3] == TYPE_MEMORY_READ && packet.flits[0][HEAD_TXN_LSB +: 8] >= 8'd200) begin
          index = send_order.pop_front();
          check_head(packet, memory_target(read_address[index]), TYPE_MEMORY_READ, 1'b0, 8'(200 + index),
                     read_address[index], "stressed send");
        end else if (job_order.size() > 0) begin
          index = job_order.pop_front();
          if (kind[index] == JOB_RESPONSE) begin
            check_head(packet, 8'(index), TYPE_RESPONSE, 1'b0, 8'(index), address[index], "stressed response");
            check_data(packet, line[index], "stressed response", 1'b0);
          end else begin
            int writeback_queue;
            check_head(packet, memory_target(address[index]), TYPE_MEMORY_WRITEBACK, 1'b0, 8'h00,
                       address[index], "stressed victim");
            check_data(packet, line[index], "stressed victim", 1'b0);
            writeback_queue = packet.queue;
            if (packets.size() == 0) begin
              fail("evict job lost its memory read");
            end else begin
              packet = packets.pop_front();
              check_head(packet, memory_target(read_address[index]), TYPE_MEMORY_READ, 1'b0, 8'(index + 100),
                         read_address[index], "stressed memory read");
              if (packet.queue != writeback_queue) fail("memory read left its writeback's queue");
            end
          end
        end else begin
          fail("packet written for no job");
        end
      end
      if (job_order.size() != 0 || send_order.size() != 0) begin
        fail($sformatf("%0d jobs and %0d sends never written", job_order.size(), send_order.size()));
      end
    end
    $display("  %0d memory packets kept their queue, %0d alternated, %0d responses alternated", memory_followed,
             memory_alternated, responses_alternated);
    if (memory_followed == 0 || memory_alternated == 0 || responses_alternated == 0) begin
      fail("stress run did not reach every case of the queue rule");
    end
    wait_cycles(4);
    if (buffer_free !== 2'b11) fail("buffers not free after the stress run");
  endtask

  task automatic test_scrub();
    logic [LINE_WIDTH-1:0] clean;
    logic [LINE_WIDTH-1:0] damaged;
    logic [LINE_WIDTH-1:0] wanted;
    int load_cycle;
    $display("test: scrub correction in place");
    clean = random_line();
    damaged = clean;

    // One data flip in each word of segments 0 to 2, a check bit in
    // segment 3 word 0, and two flips in segment 3 word 1
    damaged[FLIT_WIDTH*0 + 5] = ~damaged[FLIT_WIDTH*0 + 5];
    damaged[FLIT_WIDTH*0 + 64 + 40] = ~damaged[FLIT_WIDTH*0 + 64 + 40];
    damaged[FLIT_WIDTH*1 + 63] = ~damaged[FLIT_WIDTH*1 + 63];
    damaged[FLIT_WIDTH*1 + 127] = ~damaged[FLIT_WIDTH*1 + 127];
    damaged[FLIT_WIDTH*2 + 0] = ~damaged[FLIT_WIDTH*2 + 0];
    damaged[FLIT_WIDTH*2 + 100] = ~damaged[FLIT_WIDTH*2 + 100];
    damaged[FLIT_WIDTH*3 + CHECK_BASE + 2] = ~damaged[FLIT_WIDTH*3 + CHECK_BASE + 2];
    damaged[FLIT_WIDTH*3 + 70] = ~damaged[FLIT_WIDTH*3 + 70];
    damaged[FLIT_WIDTH*3 + 71] = ~damaged[FLIT_WIDTH*3 + 71];
    wanted = clean;
    wanted[FLIT_WIDTH*3 + 70] = ~wanted[FLIT_WIDTH*3 + 70];
    wanted[FLIT_WIDTH*3 + 71] = ~wanted[FLIT_WIDTH*3 + 71];

    put_job(JOB_SCRUB, 1'b1, '0, '0, '0, '0, '0);
    step();
    clear_job();
    put_load(1'b1, damaged);
    load_cycle = cycle;
    step();
    clear_load();
    wait_cycles(8);
    if (corrected_rise_cycle != load_cycle + 5) begin
      fail($sformatf("scrub_corrected rose in cycle %0d, load in %0d", corrected_rise_cycle, load_cycle));
    end
    if (buffer_free[1] !== 1'b0) fail("scrub buffer shown free before its release");
    line_select = LINE_RESPONSE_BUFFER1;
    step();
    expect_equal("corrected scrub line", write_line, wanted);
    release_line(LINE_RESPONSE_BUFFER1);
    step();
    if (scrub_corrected !== 1'b0) fail("scrub_corrected still high after the release");
    if (buffer_free[1] !== 1'b1) fail("scrub buffer not free after the release");
    if (packets.size() != 0) fail("scrub job wrote a packet");
  endtask

  task automatic test_credit_totals();
    $display("test: credits returned per VC");
    wait_drained(200);
    for (int channel = 0; channel < 2; channel++) begin
      if (eject_returned[channel] != eject_sent[channel]) begin
        fail($sformatf("VC%0d: %0d flits ejected, %0d credits returned", channel, eject_sent[channel],
                       eject_returned[channel]));
      end
      if (eject_credits[channel] != EJECT_DEPTH) fail($sformatf("VC%0d credit count not back to the depth", channel));
    end
    $display("  VC0 %0d flits, VC1 %0d flits, %0d flits injected", eject_sent[0], eject_sent[1], inject_flits);
  endtask

  // Check the reference code against the vectors of the specification
  task automatic test_reference_code();
    if (reference_check(64'h0000_0000_0000_0001) !== 8'h07 || reference_check(64'h8000_0000_0000_0000) !== 8'h57 ||
        reference_check(64'h0123_4567_89AB_CDEF) !== 8'h42 || reference_check(64'hFFFF_FFFF_FFFF_FFFF) !== 8'hD8) begin
      fail("bench reference encoder disagrees with the specification vectors");
    end
  endtask

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL watchdog expired at cycle %0d", cycle);
    $finish;
  end

  // Sequence
  initial begin
    void'($urandom(32'h4E49_0001));
    errors = 0;
    reset_n = 1'b0;
    accept_requests = 1'b1;
    accept_refills = 1'b1;
    drain_enable = 2'b11;
    drain_turn = 0;
    eject_hold = 2'b00;
    eject_turn = 0;
    eject_credits[0] = EJECT_DEPTH;
    eject_credits[1] = EJECT_DEPTH;
    eject_sent[0] = 0;
    eject_sent[1] = 0;
    eject_returned[0] = 0;
    eject_returned[1] = 0;
    inject_flits = 0;
    send_valid = 1'b0;
    send_poison = 1'b0;
    send_settle = 1'b0;
    send_address = '0;
    send_node = '0;
    send_txn = '0;
    send_taken_count = 0;
    buffer_rise_cycle = '{0, 0};
    buffer_fall_cycle = '{0, 0};
    buffer_free_last = 2'b11;
    corrected_rise_cycle = 0;
    idle_inputs();
    wait_cycles(4);
    reset_n = 1'b1;
    step();

    test_reference_code();
    test_reset_state();
    test_read_handover();
    test_stalled_reads();
    test_head_correction();
    test_head_drop();
    test_writeback_collection();
    test_refill_collection();
    test_refill_before_writeback();
    test_refill_while_blocked();
    test_response();
    test_evict();
    test_forward();
    test_sends();
    test_backpressure();
    test_scrub();
    test_credit_totals();

    wait_cycles(2);
    $display("%0d cycles, %0d errors", cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
