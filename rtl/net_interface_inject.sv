// Network interface injector

module net_interface_inject
  import llc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic [3:0] node_x,
  input  logic [3:0] node_y,

  // Configuration
  input  logic [5:0] memory_select,
  input  logic [63:0] memory_node,

  // Router injection
  output logic inject_valid,
  output logic inject_queue,
  output logic inject_head,
  output logic inject_tail,
  output logic [FLIT_WIDTH-1:0] inject_flit,
  input  logic [1:0][COUNT_WIDTH-1:0] inject_free,

  // Packet jobs
  input  logic job_valid,
  input  logic [1:0] job_kind,
  input  logic job_buffer,
  input  logic [LA_WIDTH-1:0] job_address,
  input  logic [NODE_WIDTH-1:0] job_node,
  input  logic [TXN_WIDTH-1:0] job_txn,
  input  logic [LA_WIDTH-1:0] job_read_address,
  input  logic [TXN_WIDTH-1:0] job_read_txn,

  // Miss queue sends
  input  logic send_valid,
  input  logic send_poison,
  input  logic send_settle,
  input  logic [LA_WIDTH-1:0] send_address,
  input  logic [NODE_WIDTH-1:0] send_node,
  input  logic [TXN_WIDTH-1:0] send_txn,
  output logic send_ready,

  // Line buffers that packets read
  input  logic [1:0][LINE_WIDTH-1:0] response_line,
  input  logic [LINE_WIDTH-1:0] writeback_line,
  input  logic writeback_poison,

  // Jobs whose last flit is written in this cycle
  output logic [1:0] response_done,
  output logic forward_done,

  // Memory read whose head is written in this cycle
  output logic read_sent,
  output logic [2:0] read_sent_entry,
  output logic [NODE_WIDTH-1:0] read_sent_node
);

  typedef enum logic [1:0] {
    SOURCE_BUFFER,
    SOURCE_FORWARD,
    SOURCE_SEND
  } packet_source;

  // Node of the memory controller that serves a line
  function automatic logic [NODE_WIDTH-1:0] memory_target(
    input logic [LA_WIDTH-1:0] address,
    input logic [5:0] select,
    input logic [63:0] nodes
  );
    memory_target = nodes[NODE_WIDTH*memory_index(address, select) +: NODE_WIDTH];
  endfunction

  // Head flit with both check bytes
  function automatic logic [FLIT_WIDTH-1:0] head_flit(
    input logic [NODE_WIDTH-1:0] destination,
    input logic [2:0] packet_type,
    input logic poison,
    input logic [TXN_WIDTH-1:0] txn,
    input logic [NODE_WIDTH-1:0] source,
    input logic [LA_WIDTH-1:0] address
  );
    logic [SEGMENT_DATA_WIDTH-1:0] fields;
    fields = '0;
    fields[HEAD_DEST0_LSB +: NODE_WIDTH] = destination;
    fields[HEAD_DEST1_LSB +: NODE_WIDTH] = destination;
    fields[HEAD_DEST2_LSB +: NODE_WIDTH] = destination;
    fields[HEAD_TYPE_LSB +: 3] = packet_type;
    fields[HEAD_POISON_BIT] = poison;
    fields[HEAD_TXN_LSB +: TXN_WIDTH] = txn;
    fields[HEAD_SOURCE_LSB +: NODE_WIDTH] = source;
    fields[HEAD_LA_LSB +: LA_WIDTH] = address;
    head_flit = {word_check(fields[WORD_WIDTH +: WORD_WIDTH]), word_check(fields[0 +: WORD_WIDTH]), fields};
  endfunction

  // Decode the handed-over job
  logic buffer_job;
  logic forward_job;
  logic [NODE_WIDTH-1:0] job_target;
  logic [NODE_WIDTH-1:0] job_read_target;

  assign buffer_job = job_valid && (job_kind == JOB_RESPONSE || job_kind == JOB_EVICT);
  assign forward_job = job_valid && job_kind == JOB_FORWARD;
  assign job_target = memory_target(job_address, memory_select, memory_node);
  assign job_read_target = memory_target(job_read_address, memory_select, memory_node);

  // Job records, one for each response line buffer and one for a forward
  logic [1:0] record_pending;
  logic [1:0] record_evict;
  logic [1:0][NODE_WIDTH-1:0] record_node;
  logic [1:0][TXN_WIDTH-1:0] record_txn;
  logic [1:0][LA_WIDTH-1:0] record_address;
  logic [1:0][NODE_WIDTH-1:0] record_read_node;
  logic [1:0][TXN_WIDTH-1:0] record_read_txn;
  logic [1:0][LA_WIDTH-1:0] record_read_address;
  logic older_buffer;
  logic forward_pending;
  logic [NODE_WIDTH-1:0] forward_node;
  logic [LA_WIDTH-1:0] forward_address;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_evict <= '0;
    end else if (buffer_job) begin
      record_evict[job_buffer] <= job_kind == JOB_EVICT;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_job) begin
      record_node[job_buffer] <= job_kind == JOB_EVICT ? job_target : job_node;
      record_txn[job_buffer] <= job_kind == JOB_EVICT ? '0 : job_txn;
      record_address[job_buffer] <= job_address;
      record_read_node[job_buffer] <= job_read_target;
      record_read_txn[job_buffer] <= job_read_txn;
      record_read_address[job_buffer] <= job_read_address;
    end
    if (forward_job) begin
      forward_node <= job_target;
      forward_address <= job_address;
    end
  end

  // Injector state
  logic active;
  packet_source source;
  logic source_buffer;
  logic [2:0] flit_index;
  logic read_phase;
  logic packet_queue;
  logic last_queue;
  logic memory_queue;
  logic send_turn;
  logic select_head;
  logic select_tail;
  logic [SEGMENTS-1:0] select_segment;
  logic [2:0] select_line;

  // Head register, loaded when a packet is chosen, with its type also kept
  // decoded in flops, because it steers the queue choice and the tail
  logic [NODE_WIDTH-1:0] head_node;
  logic [2:0] head_type;
  logic memory_packet;
  logic head_only;
  logic head_poison;
  logic [TXN_WIDTH-1:0] head_txn;
  logic [LA_WIDTH-1:0] head_address;

  // Write the current flit when its queue has room
  logic first_head;
  logic head_queue;
  logic job_continues;
  logic finishing;

  assign first_head = flit_index == 3'd0 && !read_phase;

  // Keep memory packets together in the queue that holds the last one,
  // and alternate otherwise
  assign head_queue = (memory_packet && inject_free[memory_queue] != COUNT_WIDTH'(BUFFER_DEPTH)) ?
                      memory_queue : !last_queue;

  assign inject_queue = first_head ? head_queue : packet_queue;
  assign inject_head = select_head;
  assign inject_tail = select_tail;
  assign inject_valid = active && inject_free[inject_queue] != '0;

  assign job_continues = source == SOURCE_BUFFER && record_evict[source_buffer] && !read_phase;
  assign finishing = inject_valid && inject_tail && !job_continues;

  assign response_done[0] = finishing && source == SOURCE_BUFFER && !source_buffer;
  assign response_done[1] = finishing && source == SOURCE_BUFFER && source_buffer;
  assign forward_done = finishing && source == SOURCE_FORWARD;

  assign read_sent = inject_valid && inject_head && head_type == TYPE_MEMORY_READ;
  assign read_sent_entry = head_txn[2:0];
  assign read_sent_node = head_node;

  // Build the flit from one-hot selects held in flops, so that no state
  // decoder fans out over the 576 bits of the line buffers
  logic [FLIT_WIDTH-1:0] segment_flit;

  always_comb begin
    segment_flit = '0;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      if (select_segment[segment]) begin
        segment_flit = segment_flit |
                       (select_line[0] ? response_line[0][FLIT_WIDTH*segment +: FLIT_WIDTH] : '0) |
                       (select_line[1] ? response_line[1][FLIT_WIDTH*segment +: FLIT_WIDTH] : '0) |
                       (select_line[2] ? writeback_line[FLIT_WIDTH*segment +: FLIT_WIDTH] : '0);
      end
    end
  end

  assign inject_flit = select_head ?
                       head_flit(head_node, head_type, head_poison, head_txn, {node_y, node_x}, head_address) :
                       segment_flit;

  // Choose the next packet: a forward first, then in turn the oldest buffer
  // job or the offered send. A job handed over in this cycle counts, so
  // that its head can be written in the next. The pick does not depend on
  // whether the injector is free, which only enables the load.
  //
  // A send is taken only by an idle injector, so that send_ready comes from
  // flops and the miss queue alone. When a packet ends on the send's turn,
  // the injector stays idle for a cycle to take it. Its head is written
  // from the head register after that.
  logic choose;
  logic forward_candidate;
  logic record_candidate;
  logic buffer_candidate;
  logic pick_forward;
  logic pick_buffer;
  logic pick_send;
  logic take_forward;
  logic take_buffer;
  logic take_send;
  logic chosen_buffer;
  logic [1:0] record_taken;
  logic incoming_taken;

  assign choose = !active || finishing;
  assign forward_candidate = forward_pending || forward_job;
  assign record_candidate = record_pending[older_buffer];
  assign buffer_candidate = record_candidate || buffer_job;

  assign pick_forward = forward_candidate;
  assign pick_buffer = !forward_candidate && buffer_candidate && (!send_valid || !send_turn);
  assign pick_send = !forward_candidate && send_valid && (!buffer_candidate || send_turn);

  assign take_forward = choose && pick_forward;
  assign take_buffer = choose && pick_buffer;
  assign take_send = !active && pick_send;
  assign send_ready = take_send;

  assign chosen_buffer = record_candidate ? older_buffer : job_buffer;
  assign record_taken[0] = take_buffer && record_candidate && !older_buffer;
  assign record_taken[1] = take_buffer && record_candidate && older_buffer;
  assign incoming_taken = take_buffer && !record_candidate;

  // Track pending jobs and their order
  logic [1:0] pending_next;

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      pending_next[buffer] = (record_pending[buffer] && !record_taken[buffer]) ||
                             (buffer_job && job_buffer == 1'(buffer) && !incoming_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_pending <= '0;
      older_buffer <= 1'b0;
      forward_pending <= 1'b0;
    end else begin
      record_pending <= pending_next;
      if (&pending_next) begin
        if (buffer_job) begin
          older_buffer <= !job_buffer;
        end
      end else begin
        older_buffer <= pending_next[1];
      end
      forward_pending <= forward_candidate && !take_forward;
    end
  end

  // Load the head register with the picked packet. Only the type flags are
  // reset.
  logic [NODE_WIDTH-1:0] picked_node;
  logic [2:0] picked_type;
  logic picked_poison;
  logic [TXN_WIDTH-1:0] picked_txn;
  logic [LA_WIDTH-1:0] picked_address;
  logic head_load;
  logic read_load;

  always_comb begin
    if (pick_forward) begin
      picked_node = forward_pending ? forward_node : job_target;
      picked_type = TYPE_MEMORY_WRITEBACK;
      picked_poison = writeback_poison;
      picked_txn = '0;
      picked_address = forward_pending ? forward_address : job_address;
    end else if (pick_buffer && record_candidate) begin
      picked_node = record_node[older_buffer];
      picked_type = record_evict[older_buffer] ? TYPE_MEMORY_WRITEBACK : TYPE_RESPONSE;
      picked_poison = 1'b0;
      picked_txn = record_txn[older_buffer];
      picked_address = record_address[older_buffer];
    end else if (pick_buffer) begin
      picked_node = job_kind == JOB_EVICT ? job_target : job_node;
      picked_type = job_kind == JOB_EVICT ? TYPE_MEMORY_WRITEBACK : TYPE_RESPONSE;
      picked_poison = 1'b0;
      picked_txn = job_kind == JOB_EVICT ? '0 : job_txn;
      picked_address = job_address;
    end else begin
      picked_node = send_poison || send_settle ? send_node : memory_target(send_address, memory_select, memory_node);
      picked_type = send_poison ? TYPE_RESPONSE : TYPE_MEMORY_READ;
      picked_poison = send_poison;
      picked_txn = send_txn;
      picked_address = send_address;
    end
  end

  assign head_load = take_forward || take_buffer || take_send;
  assign read_load = inject_valid && inject_tail && job_continues;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_type <= TYPE_RESPONSE;
      memory_packet <= 1'b0;
      head_only <= 1'b0;
    end else if (head_load) begin
      head_type <= picked_type;
      memory_packet <= picked_type != TYPE_RESPONSE;
      head_only <= picked_type == TYPE_MEMORY_READ;
    end else if (read_load) begin
      head_type <= TYPE_MEMORY_READ;
      memory_packet <= 1'b1;
      head_only <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_node <= picked_node;
      head_poison <= picked_poison;
      head_txn <= picked_txn;
      head_address <= picked_address;
    end else if (read_load) begin
      head_node <= record_read_node[source_buffer];
      head_poison <= 1'b0;
      head_txn <= record_read_txn[source_buffer];
      head_address <= record_read_address[source_buffer];
    end
  end

  // Advance the injector
  logic next_active;
  packet_source next_source;
  logic next_buffer;
  logic [2:0] next_index;
  logic next_read_phase;
  logic next_head_only;

  assign next_head_only = head_load ? picked_type == TYPE_MEMORY_READ : (read_load || head_only);

  always_comb begin
    next_active = active;
    next_source = source;
    next_buffer = source_buffer;
    next_index = flit_index;
    next_read_phase = read_phase;
    if (choose) begin
      next_active = head_load;
      next_index = '0;
      next_read_phase = 1'b0;
      if (take_forward) begin
        next_source = SOURCE_FORWARD;
      end else if (take_buffer) begin
        next_source = SOURCE_BUFFER;
        next_buffer = chosen_buffer;
      end else if (take_send) begin
        next_source = SOURCE_SEND;
      end
    end else if (inject_valid) begin
      if (inject_tail) begin
        next_read_phase = 1'b1;
        next_index = '0;
      end else begin
        next_index = flit_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      source <= SOURCE_BUFFER;
      source_buffer <= 1'b0;
      flit_index <= '0;
      read_phase <= 1'b0;
      select_head <= 1'b1;
      select_tail <= 1'b0;
      select_segment <= '0;
      select_line <= '0;
      packet_queue <= 1'b0;
      last_queue <= 1'b1;
      memory_queue <= 1'b0;
      send_turn <= 1'b0;
    end else begin
      active <= next_active;
      source <= next_source;
      source_buffer <= next_buffer;
      flit_index <= next_index;
      read_phase <= next_read_phase;
      select_head <= next_index == 3'd0;
      select_tail <= next_index == 3'(SEGMENTS) || (next_index == 3'd0 && next_head_only);
      for (int segment = 0; segment < SEGMENTS; segment++) begin
        select_segment[segment] <= next_index == 3'(segment + 1);
      end
      select_line[0] <= next_source == SOURCE_BUFFER && !next_buffer;
      select_line[1] <= next_source == SOURCE_BUFFER && next_buffer;
      select_line[2] <= next_source == SOURCE_FORWARD;
      if (take_buffer) begin
        send_turn <= 1'b1;
      end else if (take_send) begin
        send_turn <= 1'b0;
      end

      // Note the queues at every head
      if (inject_valid && inject_head) begin
        packet_queue <= inject_queue;
        last_queue <= inject_queue;
        if (memory_packet) begin
          memory_queue <= inject_queue;
        end
      end
    end
  end

endmodule
