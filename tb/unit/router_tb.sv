// Router unit testbench

`timescale 1ns / 1ps

module router_tb;
  import llc_pkg::*;

  localparam int NODE_X = 3;
  localparam int NODE_Y = 4;
  localparam int MESH_SIZE = 8;
  localparam int STREAMS = 2 * PORTS;
  localparam int WATCHDOG_CYCLES = 100000;
  localparam int CONTROL_BITS = 5;
  localparam int FAULT_BITS = 8;

  typedef struct packed {
    logic [FLIT_WIDTH-1:0] flit;
    logic vc;
    logic head;
    logic tail;
  } flit_record;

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
  logic [LINKS-1:0][FLIT_WIDTH-1:0] link_in_flit;
  logic [LINKS-1:0] link_in_valid;
  logic [LINKS-1:0] link_in_vc;
  logic [LINKS-1:0] link_in_head;
  logic [LINKS-1:0] link_in_tail;
  logic [LINKS-1:0] link_in_parity;
  logic [LINKS-1:0][1:0] link_in_credit;
  logic [LINKS-1:0] link_in_credit_parity;
  logic [LINKS-1:0][FLIT_WIDTH-1:0] link_out_flit;
  logic [LINKS-1:0] link_out_valid;
  logic [LINKS-1:0] link_out_vc;
  logic [LINKS-1:0] link_out_head;
  logic [LINKS-1:0] link_out_tail;
  logic [LINKS-1:0] link_out_parity;
  logic [LINKS-1:0][1:0] link_out_credit;
  logic [LINKS-1:0] link_out_credit_parity;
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
  logic [LINKS-1:0] link_error;

  router dut (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(1'b0),
    .node_x(4'(NODE_X)),
    .node_y(4'(NODE_Y)),
    .link_in_flit(link_in_flit),
    .link_in_valid(link_in_valid),
    .link_in_vc(link_in_vc),
    .link_in_head(link_in_head),
    .link_in_tail(link_in_tail),
    .link_in_parity(link_in_parity),
    .link_in_credit(link_in_credit),
    .link_in_credit_parity(link_in_credit_parity),
    .link_out_flit(link_out_flit),
    .link_out_valid(link_out_valid),
    .link_out_vc(link_out_vc),
    .link_out_head(link_out_head),
    .link_out_tail(link_out_tail),
    .link_out_parity(link_out_parity),
    .link_out_credit(link_out_credit),
    .link_out_credit_parity(link_out_credit_parity),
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
    .link_error(link_error)
  );

  // Error reporting
  int errors;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Random numbers
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  // Expected XY route, written apart from the design
  function automatic int expected_port(input logic [7:0] destination);
    int x;
    int y;
    x = int'(destination[3:0]);
    y = int'(destination[7:4]);
    if (x > NODE_X) begin
      return PORT_EAST;
    end
    if (x < NODE_X) begin
      return PORT_WEST;
    end
    if (y > NODE_Y) begin
      return PORT_NORTH;
    end
    if (y < NODE_Y) begin
      return PORT_SOUTH;
    end
    return PORT_LOCAL;
  endfunction

  // Test knobs, set by the sequence on the rising edge
  int source_load [LINKS];
  bit source_hold [LINKS];
  bit source_cut [LINKS];
  int source_vc_mask [LINKS];
  int forced_destination [LINKS];
  int source_length;
  int exclude_output;
  int receiver_stall;
  bit receiver_double;
  int inject_load;
  bit inject_hold;
  bit inject_overfill;
  bit inject_one_queue;
  int inject_refused;
  int inject_destination;
  bit junk_in_reset;
  bit first_cycle_local;
  int fault_port;
  int fault_bit;
  int fault_cycle;
  bit fault_busy;

  // Scoreboard
  localparam int RING = 64;

  flit_record expected_record [PORTS][STREAMS][RING];
  int expected_cycle [PORTS][STREAMS][RING];
  int expected_read [PORTS][STREAMS];
  int expected_write [PORTS][STREAMS];
  int stream_sequence [STREAMS];
  int owner [PORTS][VCS];
  int delivered [PORTS];
  int delivered_stream [STREAMS];
  int last_latency;
  int minimum_latency;
  int maximum_latency;

  // Reset tracking
  int release_cycle;
  logic [LINKS-1:0] expected_error;
  int error_visible_cycle;

  function automatic int pending_flits();
    int total;
    total = 0;
    for (int out = 0; out < PORTS; out++) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        total += expected_write[out][stream] - expected_read[out][stream];
      end
    end
    return total;
  endfunction

  task automatic clear_scoreboard();
    for (int out = 0; out < PORTS; out++) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        expected_read[out][stream] = 0;
        expected_write[out][stream] = 0;
      end
      for (int channel = 0; channel < VCS; channel++) begin
        owner[out][channel] = -1;
      end
    end
  endtask

  task automatic expect_flit(input int out, input int stream, input flit_record record);
    int slot;
    if (expected_write[out][stream] - expected_read[out][stream] >= RING) begin
      fail($sformatf("scoreboard full for output %0d stream %0d", out, stream));
      return;
    end
    slot = expected_write[out][stream] % RING;
    expected_record[out][stream][slot] = record;
    expected_cycle[out][stream][slot] = cycle;
    expected_write[out][stream]++;
  endtask

  // Check one flit leaving on an output
  task automatic check_delivery(input int out, input flit_record record);
    int stream;
    int channel;
    int slot;
    flit_record front;
    stream = int'(record.flit[143:140]);
    channel = int'(record.vc);
    if (stream >= STREAMS || expected_write[out][stream] == expected_read[out][stream]) begin
      fail($sformatf("unexpected flit on output %0d, stream %0d sequence %0d", out, stream, record.flit[139:124]));
      return;
    end
    slot = expected_read[out][stream] % RING;
    expected_read[out][stream]++;
    front = expected_record[out][stream][slot];
    last_latency = cycle - expected_cycle[out][stream][slot];
    if (last_latency < minimum_latency) begin
      minimum_latency = last_latency;
    end
    if (last_latency > maximum_latency) begin
      maximum_latency = last_latency;
    end
    if (front != record) begin
      fail($sformatf("output %0d stream %0d: sequence %0d head %0b tail %0b vc %0b, expected sequence %0d head %0b tail %0b vc %0b", out, stream, record.flit[139:124], record.head, record.tail, record.vc, front.flit[139:124], front.head, front.tail, front.vc));
    end
    if (record.head) begin
      if (owner[out][channel] != -1 && owner[out][channel] != stream) begin
        fail($sformatf("output %0d VC %0d: head of stream %0d inside a packet of stream %0d", out, channel, stream, owner[out][channel]));
      end

      // End a packet of this stream that never saw its tail, on any output
      for (int other = 0; other < PORTS; other++) begin
        if (owner[other][channel] == stream) begin
          owner[other][channel] = -1;
        end
      end
      owner[out][channel] = record.tail ? -1 : stream;
    end else begin
      if (owner[out][channel] != stream) begin
        fail($sformatf("output %0d VC %0d: body of stream %0d while stream %0d holds it", out, channel, stream, owner[out][channel]));
      end
      if (record.tail) begin
        owner[out][channel] = -1;
      end
    end
    delivered[out]++;
    delivered_stream[stream]++;
  endtask

  // Build a flit with its stream and sequence number in bits 143:124
  function automatic logic [FLIT_WIDTH-1:0] make_flit(input int stream, input logic head, input logic [7:0] destination);
    logic [FLIT_WIDTH-1:0] flit;
    int copy;
    int position;
    for (int chunk = 0; chunk < FLIT_WIDTH / 16; chunk++) begin
      flit[16*chunk +: 16] = 16'(next_random());
    end
    if (head) begin
      flit[HEAD_DEST0_LSB +: 8] = destination;
      flit[HEAD_DEST1_LSB +: 8] = destination;
      flit[HEAD_DEST2_LSB +: 8] = destination;
      // Flip one bit of one copy in some heads; the majority must still route
      if (chance(25)) begin
        copy = int'(next_random() % 3);
        position = int'(next_random() % 8);
        position += copy == 0 ? HEAD_DEST0_LSB : (copy == 1 ? HEAD_DEST1_LSB : HEAD_DEST2_LSB);
        flit[position] = !flit[position];
      end
    end
    flit[143:140] = 4'(stream);
    flit[139:124] = 16'(stream_sequence[stream]);
    stream_sequence[stream]++;
    return flit;
  endfunction

  // Pick a destination that XY routing can bring to this input
  function automatic logic [7:0] pick_destination(input int source);
    int x;
    int y;
    for (int attempt = 0; attempt < 64; attempt++) begin
      case (source)
        PORT_NORTH: begin
          x = NODE_X;
          y = int'(next_random() % (NODE_Y + 1));
        end
        PORT_SOUTH: begin
          x = NODE_X;
          y = NODE_Y + int'(next_random() % (MESH_SIZE - NODE_Y));
        end
        PORT_EAST: begin
          x = int'(next_random() % (NODE_X + 1));
          y = int'(next_random() % MESH_SIZE);
        end
        PORT_WEST: begin
          x = NODE_X + int'(next_random() % (MESH_SIZE - NODE_X));
          y = int'(next_random() % MESH_SIZE);
        end
        default: begin
          x = int'(next_random() % MESH_SIZE);
          y = int'(next_random() % MESH_SIZE);
        end
      endcase
      if (expected_port({4'(y), 4'(x)}) != exclude_output) begin
        break;
      end
    end
    return {4'(y), 4'(x)};
  endfunction

  // Neighbour sender models, one per link input
  int source_free [LINKS];
  int source_held [LINKS][VCS];
  logic [1:0] source_credit_delay [LINKS][3];
  int open_left [LINKS][VCS];
  int open_output [LINKS][VCS];
  logic [7:0] open_destination [LINKS][VCS];
  bit source_dead [LINKS];

  task automatic drive_link(input int port, input logic [FLIT_WIDTH-1:0] flit, input logic valid, input logic vc, input logic head, input logic tail, input logic parity);
    link_in_flit[port] = flit;
    link_in_valid[port] = valid;
    link_in_vc[port] = vc;
    link_in_head[port] = head;
    link_in_tail[port] = tail;
    link_in_parity[port] = parity;
  endtask

  task automatic reset_source(input int port);
    source_free[port] = BUFFER_DEPTH;
    for (int channel = 0; channel < VCS; channel++) begin
      source_held[port][channel] = 0;
      open_left[port][channel] = 0;
    end
    for (int stage = 0; stage < 3; stage++) begin
      source_credit_delay[port][stage] = 2'b00;
    end
    source_dead[port] = 1'b0;
  endtask

  task automatic source_step(input int port);
    logic [1:0] credit;
    logic [FLIT_WIDTH-1:0] flit;
    logic [7:0] destination;
    logic head;
    logic tail;
    logic vc;
    logic [4:0] control;
    int stream;
    int length;
    bit can_send [VCS];
    int choice;
    flit_record record;

    if (!reset_n) begin
      reset_source(port);
      if (junk_in_reset) begin
        vc = 1'(next_random());
        drive_link(port, make_flit(2 * port + int'(vc), 1'b1, {4'(NODE_Y), 4'(NODE_X)}), 1'b1, vc, 1'b1, 1'b1, ^{1'b1, vc, 1'b1, 1'b1});
      end else begin
        drive_link(port, link_in_flit[port], 1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
      end
      return;
    end

    // Use a credit three cycles after it is seen, as a tile does
    credit = source_credit_delay[port][2];
    source_free[port] += int'(credit[0]) + int'(credit[1]);
    for (int channel = 0; channel < VCS; channel++) begin
      source_held[port][channel] -= int'(credit[channel]);
    end
    source_credit_delay[port][2] = source_credit_delay[port][1];
    source_credit_delay[port][1] = source_credit_delay[port][0];
    source_credit_delay[port][0] = link_out_credit[port];

    // Inject a control parity fault
    if (cycle == fault_cycle && port == fault_port && fault_bit < CONTROL_BITS) begin
      vc = 1'(next_random());
      stream = 2 * port + int'(vc);
      flit = make_flit(stream, 1'b1, pick_destination(port));
      if (fault_bit == 0) begin
        control = {1'b0, vc, 1'b1, 1'b1, ^{1'b0, vc, 1'b1, 1'b1}};
      end else begin
        control = {1'b1, vc, 1'b1, 1'b1, ^{1'b1, vc, 1'b1, 1'b1}};
      end
      control[CONTROL_BITS - 1 - fault_bit] ^= 1'b1;
      drive_link(port, flit, control[4], control[3], control[2], control[1], control[0]);
      return;
    end

    // Choose a VC that has a credit and work to do
    for (int channel = 0; channel < VCS; channel++) begin
      can_send[channel] = source_vc_mask[port][channel] && source_free[port] > 0 && source_held[port][channel] < BUFFER_DEPTH - 1 && (open_left[port][channel] > 0 || !source_hold[port]);
    end
    if (first_cycle_local && cycle == release_cycle) begin
      choice = can_send[1] ? 1 : 0;
    end else if (!chance(source_load[port])) begin
      choice = -1;
    end else if (can_send[0] && can_send[1]) begin
      choice = int'(next_random() % 2);
    end else if (can_send[0]) begin
      choice = 0;
    end else if (can_send[1]) begin
      choice = 1;
    end else begin
      choice = -1;
    end
    if (choice < 0 || !can_send[choice]) begin
      drive_link(port, link_in_flit[port], 1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
      return;
    end

    // Send the next flit of the open packet, or start a packet
    vc = 1'(choice);
    stream = 2 * port + choice;
    if (open_left[port][choice] == 0) begin
      length = source_length > 0 ? source_length : (chance(50) ? 1 : 5);
      if (first_cycle_local && cycle == release_cycle) begin
        length = 1;
        destination = {4'(NODE_Y), 4'(NODE_X)};
      end else if (forced_destination[port] >= 0) begin
        destination = 8'(forced_destination[port]);
      end else begin
        destination = pick_destination(port);
      end
      // Send a head without its tail when asked, then go on as if it had ended
      if (source_cut[port]) begin
        length = 1;
      end
      open_left[port][choice] = length;
      open_destination[port][choice] = destination;
      open_output[port][choice] = expected_port(destination);
      head = 1'b1;
    end else begin
      head = 1'b0;
    end
    tail = open_left[port][choice] == 1 && !(head && source_cut[port]);
    if (head && source_cut[port]) begin
      source_cut[port] = 1'b0;
    end
    flit = make_flit(stream, head, open_destination[port][choice]);
    drive_link(port, flit, 1'b1, vc, head, tail, ^{1'b1, vc, head, tail});
    source_free[port]--;
    source_held[port][choice]++;
    open_left[port][choice]--;
    if (!source_dead[port]) begin
      record = {flit, vc, head, tail};
      expect_flit(open_output[port][choice], stream, record);
    end
  endtask

  // Neighbour receiver models, one per link output
  int receiver_count [LINKS][VCS];
  int receiver_release [LINKS][VCS][3];
  int arrival_cycle [PORTS][VCS][RING];
  int arrival_read [PORTS][VCS];
  int arrival_write [PORTS][VCS];

  function automatic bit arrival_ready(input int port, input int channel, input int delay);
    if (arrival_read[port][channel] == arrival_write[port][channel]) begin
      return 1'b0;
    end
    return arrival_cycle[port][channel][arrival_read[port][channel] % RING] <= cycle - delay;
  endfunction

  task automatic arrival_push(input int port, input int channel);
    arrival_cycle[port][channel][arrival_write[port][channel] % RING] = cycle;
    arrival_write[port][channel]++;
  endtask

  task automatic reset_receiver(input int port);
    for (int channel = 0; channel < VCS; channel++) begin
      receiver_count[port][channel] = 0;
      arrival_read[port][channel] = 0;
      arrival_write[port][channel] = 0;
      for (int stage = 0; stage < 3; stage++) begin
        receiver_release[port][channel][stage] = 0;
      end
    end
  endtask

  task automatic receiver_step(input int port);
    logic [1:0] credit;
    logic credit_parity;
    int channel;
    int first;
    bit quiet;
    bit stopped;
    flit_record record;

    if (!reset_n) begin
      reset_receiver(port);
      credit = junk_in_reset ? 2'(next_random()) : 2'b00;
      link_in_credit[port] = credit;
      link_in_credit_parity[port] = ^credit;
      return;
    end

    // Free the entries whose credits the sender may use by now
    for (channel = 0; channel < VCS; channel++) begin
      receiver_count[port][channel] -= receiver_release[port][channel][2];
    end

    // Check what the router drives
    quiet = cycle < release_cycle + RESET_QUIET_CYCLES;
    stopped = fault_cycle >= 0 && fault_port == port && cycle >= fault_cycle + 2;
    if (link_out_parity[port] != ^{link_out_valid[port], link_out_vc[port], link_out_head[port], link_out_tail[port]}) begin
      fail($sformatf("control parity wrong on output %0d", port));
    end
    if (link_out_credit_parity[port] != ^link_out_credit[port]) begin
      fail($sformatf("credit parity wrong on output %0d", port));
    end
    if (quiet && (link_out_valid[port] || link_out_credit[port] != 2'b00)) begin
      fail($sformatf("output %0d not quiet %0d cycles after reset", port, cycle - release_cycle));
    end
    if (stopped && (link_out_valid[port] || link_out_credit[port] != 2'b00)) begin
      fail($sformatf("output %0d still sends after its link error", port));
    end
    if (link_out_valid[port]) begin
      channel = int'(link_out_vc[port]);
      receiver_count[port][channel]++;
      arrival_push(port, channel);
      if (receiver_count[port][channel] > BUFFER_DEPTH - 1 || receiver_count[port][0] + receiver_count[port][1] > BUFFER_DEPTH) begin
        fail($sformatf("output %0d overran the neighbour buffer: VC0 %0d VC1 %0d", port, receiver_count[port][0], receiver_count[port][1]));
      end
      record = {link_out_flit[port], link_out_vc[port], link_out_head[port], link_out_tail[port]};
      check_delivery(port, record);
    end

    // Return credits two cycles after arrival at the earliest, as a tile does
    credit = 2'b00;
    first = int'(next_random() % 2);
    for (int step = 0; step < VCS; step++) begin
      channel = (first + step) % VCS;
      if (arrival_ready(port, channel, 2) && !chance(receiver_stall) && (credit == 2'b00 || receiver_double)) begin
        credit[channel] = 1'b1;
        arrival_read[port][channel]++;
      end
    end
    for (channel = 0; channel < VCS; channel++) begin
      receiver_release[port][channel][2] = receiver_release[port][channel][1];
      receiver_release[port][channel][1] = receiver_release[port][channel][0];
      receiver_release[port][channel][0] = int'(credit[channel]);
    end
    credit_parity = ^credit;

    // Inject a credit parity fault
    if (cycle == fault_cycle && port == fault_port && fault_bit >= CONTROL_BITS) begin
      if (fault_bit == CONTROL_BITS + 2) begin
        credit_parity = !credit_parity;
      end else begin
        credit[fault_bit - CONTROL_BITS] = !credit[fault_bit - CONTROL_BITS];
      end
    end
    link_in_credit[port] = credit;
    link_in_credit_parity[port] = credit_parity;
  endtask

  // NI receiver model on the eject port
  int eject_count [VCS];
  int eject_release [VCS][3];

  task automatic eject_step();
    logic [1:0] credit;
    int channel;
    flit_record record;

    if (!reset_n) begin
      for (channel = 0; channel < VCS; channel++) begin
        eject_count[channel] = 0;
        arrival_read[PORT_LOCAL][channel] = 0;
        arrival_write[PORT_LOCAL][channel] = 0;
        for (int stage = 0; stage < 3; stage++) begin
          eject_release[channel][stage] = 0;
        end
      end
      eject_credit = junk_in_reset ? 2'(next_random()) : 2'b00;
      return;
    end
    for (channel = 0; channel < VCS; channel++) begin
      eject_count[channel] -= eject_release[channel][2];
    end
    if (eject_valid) begin
      channel = int'(eject_vc);
      eject_count[channel]++;
      arrival_push(PORT_LOCAL, channel);
      if (eject_count[channel] > EJECT_DEPTH) begin
        fail($sformatf("eject overran the NI queue of VC %0d", channel));
      end
      record = {eject_flit, eject_vc, eject_head, eject_tail};
      check_delivery(PORT_LOCAL, record);
    end
    credit = 2'b00;
    for (channel = 0; channel < VCS; channel++) begin
      if (arrival_ready(PORT_LOCAL, channel, 1) && !chance(receiver_stall)) begin
        credit[channel] = 1'b1;
        arrival_read[PORT_LOCAL][channel]++;
      end
      eject_release[channel][2] = eject_release[channel][1];
      eject_release[channel][1] = eject_release[channel][0];
      eject_release[channel][0] = int'(credit[channel]);
    end
    eject_credit = credit;
  endtask

  // NI injection model, a whole packet into one queue, then the other
  int inject_left;
  int inject_length;
  int inject_output;
  logic [7:0] inject_target;
  logic inject_next_queue;
  logic inject_current;

  task automatic inject_step();
    logic [FLIT_WIDTH-1:0] flit;
    logic head;
    logic tail;
    int stream;
    flit_record record;

    if (!reset_n) begin
      inject_left = 0;
      inject_next_queue = 1'b0;
      inject_valid = junk_in_reset;
      inject_queue = 1'(next_random());
      inject_head = 1'b1;
      inject_tail = 1'b1;
      inject_flit = make_flit(2 * PORT_LOCAL, 1'b1, {4'(NODE_Y + 1), 4'(NODE_X)});
      return;
    end

    // Start a packet in the queue after the last one
    if (inject_left == 0 && !inject_hold && chance(inject_load)) begin
      inject_target = inject_destination >= 0 ? 8'(inject_destination) : pick_destination(PORT_LOCAL);
      inject_length = source_length > 0 ? source_length : (chance(70) ? 5 : 1);
      inject_left = inject_length;
      inject_output = expected_port(inject_target);
      inject_current = inject_next_queue;
      inject_next_queue = !inject_next_queue && !inject_one_queue;
    end

    // Write a flit while the queue shows a free entry, or regardless of it
    // when the bench tests that a full queue refuses writes
    if (inject_left == 0 || (inject_free[inject_current] == '0 && !inject_overfill)) begin
      inject_valid = 1'b0;
      return;
    end
    head = inject_left == inject_length;
    tail = inject_left == 1;
    stream = 2 * PORT_LOCAL + int'(inject_current);
    flit = make_flit(stream, head, inject_target);
    inject_valid = 1'b1;
    inject_queue = inject_current;
    inject_head = head;
    inject_tail = tail;
    inject_flit = flit;
    inject_left--;
    record = {flit, 1'b1, head, tail};
    if (inject_free[inject_current] == '0) begin
      inject_refused++;
    end else begin
      expect_flit(inject_output, stream, record);
    end
  endtask

  // Run every model on the falling edge
  logic reset_previous;

  always @(negedge clk) begin
    // Check that no control output is unknown once reset has acted
    if ((^{link_out_valid, link_out_vc, link_out_head, link_out_tail, link_out_parity, link_out_credit, link_out_credit_parity, eject_valid, eject_vc, eject_head, eject_tail, inject_free, link_error}) === 1'bx) begin
      fail("control output unknown");
    end
    for (int port = 0; port < LINKS; port++) begin
      if (link_out_valid[port] === 1'b1 && (^link_out_flit[port]) === 1'bx) begin
        fail($sformatf("unknown flit on output %0d", port));
      end
    end
    if (eject_valid === 1'b1 && (^eject_flit) === 1'bx) begin
      fail("unknown flit on the eject port");
    end

    if (!reset_n) begin
      clear_scoreboard();
      expected_error = '0;
      if (!reset_previous) begin
        if (link_out_valid != '0 || link_out_credit != '0 || eject_valid || inject_free != '0 || link_error != '0) begin
          fail("outputs not idle during reset");
        end
      end
      release_cycle = cycle + 1;
    end
    if (reset_n && cycle == release_cycle + 1 && (inject_free[0] != COUNT_WIDTH'(BUFFER_DEPTH) || inject_free[1] != COUNT_WIDTH'(BUFFER_DEPTH))) begin
      fail("inject_free not at the depth after reset");
    end
    if (inject_free[0] > COUNT_WIDTH'(BUFFER_DEPTH) || inject_free[1] > COUNT_WIDTH'(BUFFER_DEPTH)) begin
      fail($sformatf("inject_free %h above the depth", inject_free));
    end
    if (reset_n && cycle == fault_cycle) begin
      source_dead[fault_port] = 1'b1;
      expected_error[fault_port] = 1'b1;
      error_visible_cycle = cycle + 1;
    end

    // Give up on flits still bound for a stopped output
    if (reset_n && fault_busy && cycle == fault_cycle + 2) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        expected_read[fault_port][stream] = expected_write[fault_port][stream];
      end
      exclude_output = fault_port;
    end
    if (reset_n && cycle >= error_visible_cycle && link_error != expected_error) begin
      fail($sformatf("link_error %b, expected %b", link_error, expected_error));
    end
    if (reset_n && cycle < error_visible_cycle && link_error != '0) begin
      fail($sformatf("link_error %b without a fault", link_error));
    end
    for (int port = 0; port < LINKS; port++) begin
      receiver_step(port);
    end
    eject_step();
    for (int port = 0; port < LINKS; port++) begin
      source_step(port);
    end
    inject_step();
    reset_previous = reset_n;
  end

  // Sequence helpers
  task automatic set_traffic(input int load, input int stall);
    for (int port = 0; port < LINKS; port++) begin
      source_load[port] = load;
      source_hold[port] = 1'b0;
      source_cut[port] = 1'b0;
      source_vc_mask[port] = 3;
      forced_destination[port] = -1;
    end
    source_length = 0;
    receiver_stall = stall;
    receiver_double = 1'b1;
    inject_load = load;
    inject_hold = 1'b0;
    inject_overfill = 1'b0;
    inject_one_queue = 1'b0;
    inject_destination = -1;
  endtask

  task automatic stop_traffic();
    for (int port = 0; port < LINKS; port++) begin
      source_load[port] = 100;
      source_hold[port] = 1'b1;
    end
    inject_hold = 1'b1;
  endtask

  // Change the reset a quarter cycle after the rising edge
  task automatic drive_reset(input logic value);
    #(period_ns / 4.0);
    reset_n = value;
  endtask

  task automatic apply_reset(input int cycles);
    @(posedge clk);
    drive_reset(1'b0);
    repeat (cycles) begin
      @(posedge clk);
    end
    drive_reset(1'b1);
    fault_cycle = -1;
    fault_port = -1;
    error_visible_cycle = 0;
    @(posedge clk);
  endtask

  function automatic bit sources_idle();
    for (int port = 0; port < LINKS; port++) begin
      if (!source_dead[port] && (open_left[port][0] != 0 || open_left[port][1] != 0)) begin
        return 1'b0;
      end
    end
    return inject_left == 0;
  endfunction

  // Stop the sources, wait for every expected flit, then check that every
  // credit was returned
  task automatic drain(input string phase);
    int waited;
    stop_traffic();
    receiver_stall = 0;
    waited = 0;
    while ((!sources_idle() || pending_flits() != 0) && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    repeat (12) begin
      @(posedge clk);
    end
    if (pending_flits() != 0) begin
      fail($sformatf("%s: %0d flits never delivered", phase, pending_flits()));
    end
    for (int port = 0; port < LINKS; port++) begin
      if (!source_dead[port] && (source_free[port] != BUFFER_DEPTH || source_held[port][0] != 0 || source_held[port][1] != 0)) begin
        fail($sformatf("%s: input %0d returned credits to %0d free, %0d and %0d held", phase, port, source_free[port], source_held[port][0], source_held[port][1]));
      end
    end
  endtask

  function automatic int total_delivered();
    int total;
    total = 0;
    for (int out = 0; out < PORTS; out++) begin
      total += delivered[out];
    end
    return total;
  endfunction

  // Send one flit through an idle router and check its latency
  task automatic measure_latency(input int source, input int destination, input string name);
    set_traffic(0, 0);
    stop_traffic();
    repeat (10) begin
      @(posedge clk);
    end
    minimum_latency = 1000;
    maximum_latency = 0;
    if (source == PORT_LOCAL) begin
      inject_destination = destination;
      inject_hold = 1'b0;
      inject_load = 100;
      source_length = 1;
      @(posedge clk);
      inject_hold = 1'b1;
    end else begin
      forced_destination[source] = destination;
      source_length = 1;
      source_hold[source] = 1'b0;
      @(posedge clk);
      source_hold[source] = 1'b1;
    end
    repeat (12) begin
      @(posedge clk);
    end
    if (minimum_latency != 3 || maximum_latency != 3) begin
      fail($sformatf("%s latency %0d to %0d cycles, expected 3", name, minimum_latency, maximum_latency));
    end
    $display("[%0d] latency %s: %0d cycles", cycle, name, minimum_latency);
    drain(name);
  endtask

  // Stream packets over one link and report flits per cycle on the output
  task automatic measure_rate(input int source, input int vc_mask, input int destination, input int expected_tenths, input string name);
    int start_count;
    int window;
    real rate;
    set_traffic(0, 0);
    receiver_double = 1'b0;
    source_length = 5;
    if (source == PORT_LOCAL) begin
      inject_load = 100;
      inject_destination = destination;
    end else begin
      source_load[source] = 100;
      source_vc_mask[source] = vc_mask;
      forced_destination[source] = destination;
    end
    repeat (50) begin
      @(posedge clk);
    end
    window = 500;
    start_count = delivered[expected_port(8'(destination))];
    repeat (window) begin
      @(posedge clk);
    end
    rate = real'(delivered[expected_port(8'(destination))] - start_count) / real'(window);
    $display("[%0d] rate %s: %0.3f flits per cycle", cycle, name, rate);
    if (rate < expected_tenths / 10.0 - 0.02 || rate > expected_tenths / 10.0 + 0.02) begin
      fail($sformatf("%s rate %0.3f, expected %0.1f", name, rate, expected_tenths / 10.0));
    end
    drain(name);
  endtask

  // Load the eject port from all four links on both VCs and check each
  // input VC gets an equal share of it
  task automatic measure_fairness();
    int start_count [STREAMS];
    int window;
    real share;
    string line;
    set_traffic(0, 0);
    source_length = 1;
    for (int port = 0; port < LINKS; port++) begin
      source_load[port] = 100;
      forced_destination[port] = {4'(NODE_Y), 4'(NODE_X)};
    end
    repeat (60) begin
      @(posedge clk);
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      start_count[stream] = delivered_stream[stream];
    end
    window = 800;
    repeat (window) begin
      @(posedge clk);
    end
    line = "";
    for (int stream = 0; stream < 2 * LINKS; stream++) begin
      share = real'(delivered_stream[stream] - start_count[stream]) / real'(window);
      line = {line, $sformatf(" %0.3f", share)};
      if (share < 0.1 || share > 0.15) begin
        fail($sformatf("input %0d VC %0d got %0.3f of the eject port, expected 0.125", stream / 2, stream % 2, share));
      end
    end
    $display("[%0d] eject port shares by input VC:%s", cycle, line);
    drain("fairness");
  endtask

  // Send a turn that XY routing never makes and check that it stalls its
  // own VC alone
  task automatic check_illegal_turn();
    int delivered_before;
    apply_reset(3);
    set_traffic(0, 0);
    stop_traffic();
    forced_destination[PORT_NORTH] = {4'(NODE_Y), 4'(NODE_X + 1)};
    source_vc_mask[PORT_NORTH] = 1;
    source_length = 1;
    source_hold[PORT_NORTH] = 1'b0;
    @(posedge clk);
    source_hold[PORT_NORTH] = 1'b1;
    repeat (20) begin
      @(posedge clk);
    end
    delivered_before = delivered[PORT_SOUTH];
    forced_destination[PORT_NORTH] = {4'(NODE_Y - 2), 4'(NODE_X)};
    source_vc_mask[PORT_NORTH] = 2;
    source_length = 5;
    source_hold[PORT_NORTH] = 1'b0;
    repeat (40) begin
      @(posedge clk);
    end
    source_hold[PORT_NORTH] = 1'b1;
    repeat (20) begin
      @(posedge clk);
    end
    if (expected_write[PORT_EAST][0] - expected_read[PORT_EAST][0] != 1) begin
      fail("a flit turned from the north input to the east output");
    end
    if (expected_write[PORT_SOUTH][1] != expected_read[PORT_SOUTH][1] || delivered[PORT_SOUTH] - delivered_before < 10) begin
      fail("VC1 blocked behind an illegal turn on VC0");
    end
    $display("[%0d] illegal turn north to east: held on VC0, %0d flits passed on VC1", cycle, delivered[PORT_SOUTH] - delivered_before);
    apply_reset(3);
  endtask

  // Fill one injection queue behind a stalled link and write on, while the
  // other queue stays empty
  task automatic check_full_queue();
    apply_reset(3);
    set_traffic(0, 100);
    inject_one_queue = 1'b1;
    source_length = 1;
    inject_load = 100;
    inject_destination = {4'(NODE_Y), 4'(NODE_X + 1)};
    inject_overfill = 1'b1;
    inject_refused = 0;
    repeat (30) begin
      @(posedge clk);
    end
    if (inject_free[0] != '0 || inject_free[1] != COUNT_WIDTH'(BUFFER_DEPTH)) begin
      fail($sformatf("inject_free %0d and %0d with queue 0 full", inject_free[0], inject_free[1]));
    end
    inject_overfill = 1'b0;
    drain("full queue");
    if (inject_refused == 0) begin
      fail("no write reached a full queue");
    end
    $display("[%0d] full injection queue: %0d writes refused, the rest delivered", cycle, inject_refused);
  endtask

  // Count flits of other input VCs that left an output on one VC
  function automatic int others_delivered(input int out, input int channel, input int skip_stream);
    int total;
    total = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (stream != skip_stream && (stream >= 2 * LINKS ? 1 : stream % 2) == channel) begin
        total += expected_read[out][stream];
      end
    end
    return total;
  endfunction

  // Send a head without its tail, then a good packet on the same input VC.
  // The cut packet keeps its output VC until that next head is granted, and
  // then every input must get through to both outputs again.
  task automatic check_cut_packet(input int source, input int channel, input logic [7:0] first_destination, input logic [7:0] second_destination, input int blocked_source);
    int stream;
    int blocked_stream;
    int first_output;
    int second_output;
    int first_before;
    int second_before;
    int first_passed;
    int second_passed;
    string name;

    stream = 2 * source + channel;
    blocked_stream = 2 * blocked_source + channel;
    first_output = expected_port(first_destination);
    second_output = expected_port(second_destination);
    name = $sformatf("cut packet from input %0d VC %0d to outputs %0d then %0d", source, channel, first_output, second_output);
    apply_reset(3);
    set_traffic(0, 0);
    stop_traffic();
    source_length = 5;

    // Send the head without its tail
    source_vc_mask[source] = 1 << channel;
    forced_destination[source] = first_destination;
    source_cut[source] = 1'b1;
    source_hold[source] = 1'b0;
    @(posedge clk);
    source_hold[source] = 1'b1;
    repeat (20) begin
      @(posedge clk);
    end
    if (expected_write[first_output][stream] != 1 || expected_read[first_output][stream] != 1) begin
      fail($sformatf("%s: head without its tail not delivered", name));
    end

    // Check that the cut packet still holds its output VC
    source_vc_mask[blocked_source] = 1 << channel;
    forced_destination[blocked_source] = first_destination;
    source_hold[blocked_source] = 1'b0;
    @(posedge clk);
    source_hold[blocked_source] = 1'b1;
    repeat (30) begin
      @(posedge clk);
    end
    if (expected_write[first_output][blocked_stream] == 0 || expected_read[first_output][blocked_stream] != 0) begin
      fail($sformatf("%s: input %0d passed while the cut packet held output %0d VC %0d", name, blocked_source, first_output, channel));
    end

    // Send a good packet behind it, which ends the cut packet
    forced_destination[source] = second_destination;
    source_hold[source] = 1'b0;
    @(posedge clk);
    source_hold[source] = 1'b1;
    drain(name);
    if (expected_read[second_output][stream] != (first_output == second_output ? 6 : 5)) begin
      fail($sformatf("%s: good packet not delivered", name));
    end

    // Run traffic from every input and check both outputs carry other input VCs
    first_before = others_delivered(first_output, channel, stream);
    second_before = others_delivered(second_output, channel, stream);
    set_traffic(70, 20);
    repeat (600) begin
      @(posedge clk);
    end
    drain(name);
    first_passed = others_delivered(first_output, channel, stream) - first_before;
    second_passed = others_delivered(second_output, channel, stream) - second_before;
    if (first_passed == 0 || second_passed == 0) begin
      fail($sformatf("%s: other inputs passed %0d and %0d flits on VC %0d", name, first_passed, second_passed, channel));
    end
    $display("[%0d] %s: %0d and %0d flits from other inputs afterwards", cycle, name, first_passed, second_passed);
  endtask

  // Fault on one control or credit bit of one port. With busy set, traffic
  // runs to the faulty port's output up to the fault, and flits stuck behind
  // it are not waited for.
  task automatic run_fault(input int port, input int bit_index, input bit busy);
    string names [FAULT_BITS];
    int waited;
    int delivered_before;
    names = '{"valid", "vc", "head", "tail", "parity", "credit[0]", "credit[1]", "credit_parity"};
    apply_reset(3);
    set_traffic(60, 20);
    exclude_output = busy ? -1 : port;
    fault_busy = busy;
    repeat (80) begin
      @(posedge clk);
    end
    source_hold[port] = 1'b1;
    waited = 0;
    while ((open_left[port][0] != 0 || open_left[port][1] != 0) && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    fault_bit = bit_index;
    fault_port = port;
    fault_cycle = cycle + 2;
    repeat (3) begin
      @(posedge clk);
    end
    source_hold[port] = 1'b0;
    delivered_before = total_delivered();
    repeat (120) begin
      @(posedge clk);
    end
    if (total_delivered() == delivered_before) begin
      fail($sformatf("no traffic after a fault on port %0d", port));
    end
    if (busy) begin
      stop_traffic();
      receiver_stall = 0;
      repeat (100) begin
        @(posedge clk);
      end
    end else begin
      drain($sformatf("fault port %0d %s", port, names[bit_index]));
    end
    if (busy) begin
      $display("[%0d] fault on port %0d %s with traffic to it: link_error %b, port stopped", cycle, port, names[bit_index], link_error);
    end else begin
      $display("[%0d] fault on port %0d %s: link_error %b, port stopped", cycle, port, names[bit_index], link_error);
    end
    exclude_output = -1;
    fault_busy = 1'b0;
  endtask

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) begin
      @(posedge clk);
    end
    $display("ERROR watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // Sequence
  initial begin
    int seed;
    int delivered_before;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    errors = 0;
    reset_previous = 1'b1;
    release_cycle = 0;
    fault_cycle = -1;
    fault_port = -1;
    fault_bit = 0;
    fault_busy = 1'b0;
    error_visible_cycle = 0;
    expected_error = '0;
    exclude_output = -1;
    junk_in_reset = 1'b1;
    first_cycle_local = 1'b0;
    inject_refused = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      stream_sequence[stream] = 0;
    end
    for (int out = 0; out < PORTS; out++) begin
      delivered[out] = 0;
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      delivered_stream[stream] = 0;
    end
    set_traffic(0, 0);
    stop_traffic();
    reset_n = 1'b0;
    link_in_flit = '0;
    inject_flit = '0;
    $display("[%0d] router testbench, node (%0d, %0d), depth %0d, seed %0d", cycle, NODE_X, NODE_Y, BUFFER_DEPTH, seed);

    // Reset with junk on every input, then traffic from the first cycle
    repeat (5) begin
      @(posedge clk);
    end
    first_cycle_local = 1'b1;
    set_traffic(50, 10);
    drive_reset(1'b1);
    @(posedge clk);
    repeat (300) begin
      @(posedge clk);
    end
    first_cycle_local = 1'b0;
    drain("first traffic");
    $display("[%0d] reset and first-cycle traffic done, %0d flits delivered", cycle, total_delivered());

    // Latency without contention
    measure_latency(PORT_WEST, {4'(NODE_Y), 4'(NODE_X + 2)}, "west to east");
    measure_latency(PORT_NORTH, {4'(NODE_Y), 4'(NODE_X)}, "north to eject");
    measure_latency(PORT_LOCAL, {4'(NODE_Y + 3), 4'(NODE_X)}, "inject to north");

    // Sustained rates over one link
    measure_rate(PORT_WEST, 1, {4'(NODE_Y), 4'(NODE_X + 3)}, 6, "one VC, west to east");
    measure_rate(PORT_WEST, 3, {4'(NODE_Y), 4'(NODE_X + 3)}, 8, "two VCs, west to east");
    measure_rate(PORT_LOCAL, 0, {4'(NODE_Y), 4'(NODE_X - 2)}, 6, "VC1, inject to west");

    // Arbitration fairness
    measure_fairness();

    // Random traffic on every port
    delivered_before = total_delivered();
    set_traffic(70, 30);
    repeat (4000) begin
      @(posedge clk);
    end
    drain("random traffic");
    $display("[%0d] random traffic: %0d flits delivered, latency %0d to %0d cycles", cycle, total_delivered() - delivered_before, minimum_latency, maximum_latency);

    // Full outputs: hold every credit, then release
    set_traffic(100, 100);
    repeat (200) begin
      @(posedge clk);
    end
    receiver_stall = 0;
    drain("held credits");
    $display("[%0d] held credits: no overrun, all flits delivered", cycle);

    // Reset in the middle of traffic
    for (int round = 0; round < 3; round++) begin
      set_traffic(80, 20);
      repeat (150 + 37 * round) begin
        @(posedge clk);
      end
      first_cycle_local = 1'b1;
      apply_reset(2 + round);
      repeat (100) begin
        @(posedge clk);
      end
      first_cycle_local = 1'b0;
      set_traffic(100, 100);
      repeat (60) begin
        @(posedge clk);
      end
      receiver_stall = 20;
      repeat (200) begin
        @(posedge clk);
      end
      drain("reset in traffic");
      $display("[%0d] reset %0d in mid-traffic: recovered, counters back at the depth", cycle, round);
    end

    // A turn that XY routing never makes
    check_illegal_turn();

    // Writes into a full injection queue
    check_full_queue();

    // Heads without tails, to the same output and to another one
    check_cut_packet(PORT_WEST, 0, {4'(NODE_Y), 4'(NODE_X)}, {4'(NODE_Y), 4'(NODE_X)}, PORT_NORTH);
    check_cut_packet(PORT_WEST, 0, {4'(NODE_Y), 4'(NODE_X)}, {4'(NODE_Y + 2), 4'(NODE_X)}, PORT_NORTH);
    check_cut_packet(PORT_EAST, 1, {4'(NODE_Y + 2), 4'(NODE_X)}, {4'(NODE_Y + 2), 4'(NODE_X)}, PORT_SOUTH);
    check_cut_packet(PORT_EAST, 1, {4'(NODE_Y + 2), 4'(NODE_X)}, {4'(NODE_Y), 4'(NODE_X)}, PORT_SOUTH);

    // Parity faults on every control and credit bit of every port
    for (int port = 0; port < LINKS; port++) begin
      for (int bit_index = 0; bit_index < FAULT_BITS; bit_index++) begin
        run_fault(port, bit_index, 1'b0);
        run_fault(port, bit_index, 1'b1);
      end
    end
    apply_reset(3);
    $display("[%0d] fault cases done", cycle);

    $display("[%0d] %0d flits delivered in all", cycle, total_delivered());
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
