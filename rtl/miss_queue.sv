// Miss queue

module miss_queue
  import llc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  // Timeout
  input  logic timeout_enable,
  input  logic [15:0] miss_timeout,

  // Search (stage 1)
  input  logic [SET_WIDTH-1:0] search_set,
  input  logic [TAG_WIDTH-1:0] search_tag,
  input  logic search_replay,
  input  logic [2:0] search_index,
  output logic [WAYS-1:0] pending_ways,
  output logic line_busy,
  output logic [2:0] free_index,
  output logic [3:0] free_count,

  // Entry read port (stage 1)
  input  logic [2:0] read_index,
  output logic [2:0] read_state,
  output logic [4:0] read_generation,
  output logic [SET_WIDTH-1:0] read_set,
  output logic [TAG_WIDTH-1:0] read_tag,
  output logic [2:0] read_way,

  // Entry write port (end of stage 1)
  input  logic write_valid,
  input  logic [2:0] write_index,
  input  logic [2:0] write_state,
  input  logic write_new,
  input  logic write_miss,
  input  logic write_writeback,
  input  logic [SET_WIDTH-1:0] write_set,
  input  logic [TAG_WIDTH-1:0] write_tag,
  input  logic [2:0] write_way,
  input  logic [NODE_WIDTH-1:0] write_source,
  input  logic [TXN_WIDTH-1:0] write_txn,
  input  logic [CLASS_WIDTH-1:0] write_class,

  // Wake the parked entries of a set (end of stage 1)
  input  logic wake_valid,
  input  logic [SET_WIDTH-1:0] wake_set,

  // Replay (stage 0)
  output logic replay_valid,
  output logic [2:0] replay_index,
  output logic replay_writeback,
  output logic [LA_WIDTH-1:0] replay_address,
  output logic [NODE_WIDTH-1:0] replay_source,
  output logic [TXN_WIDTH-1:0] replay_txn,
  output logic [CLASS_WIDTH-1:0] replay_class,
  input  logic replay_take,

  // Sends to the network interface
  output logic send_valid,
  output logic send_poison,
  output logic [LA_WIDTH-1:0] send_address,
  output logic [NODE_WIDTH-1:0] send_node,
  output logic [TXN_WIDTH-1:0] send_txn,
  input  logic send_ready,

  // Timeout event
  output logic timeout_valid,
  output logic [LA_WIDTH-1:0] timeout_address
);

  localparam int ENTRIES = MISS_ENTRIES;
  localparam int RECORD_WIDTH = 1 + LA_WIDTH + NODE_WIDTH + TXN_WIDTH + CLASS_WIDTH;

  // Entry states, shared with the tag pipeline
  localparam logic [2:0] STATE_FREE = 3'd0;
  localparam logic [2:0] STATE_SEND = 3'd1;
  localparam logic [2:0] STATE_WAIT = 3'd2;
  localparam logic [2:0] STATE_READY = 3'd3;
  localparam logic [2:0] STATE_PARKED = 3'd4;
  localparam logic [2:0] STATE_POISON = 3'd5;
  localparam logic [2:0] STATE_ISSUED = 3'd6;

  // Entry fields
  logic [ENTRIES-1:0][2:0] state;
  logic [ENTRIES-1:0][4:0] generation;
  logic [ENTRIES-1:0][15:0] waited;
  logic [ENTRIES-1:0] miss;
  logic [ENTRIES-1:0] writeback;
  logic [ENTRIES-1:0][SET_WIDTH-1:0] set;
  logic [ENTRIES-1:0][TAG_WIDTH-1:0] tag;
  logic [ENTRIES-1:0][2:0] way;
  logic [ENTRIES-1:0][NODE_WIDTH-1:0] source;
  logic [ENTRIES-1:0][TXN_WIDTH-1:0] txn;
  logic [ENTRIES-1:0][CLASS_WIDTH-1:0] class_of_service;

  // Row f, bit e is set when entry f was allocated before entry e
  logic [ENTRIES-1:0] older [ENTRIES];

  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] pending;
  logic [ENTRIES-1:0] ready;
  logic [ENTRIES-1:0] ready_miss;
  logic [ENTRIES-1:0] sendable;
  logic [ENTRIES-1:0] expired;
  logic [ENTRIES-1:0] oldest_ready;
  logic [ENTRIES-1:0] oldest_ready_miss;
  logic [ENTRIES-1:0] replay_pick;
  logic [ENTRIES-1:0][RECORD_WIDTH-1:0] record;
  logic [ENTRIES-1:0] oldest_sendable;
  logic [ENTRIES-1:0] written;
  logic [ENTRIES-1:0] woken;
  logic [ENTRIES-1:0] write_woken;
  logic [ENTRIES-1:0] send_taken;
  logic [ENTRIES-1:0] timeout_pick;
  logic [ENTRIES-1:0][2:0] kept_state;

  logic send_locked;
  logic [2:0] send_locked_index;
  logic [2:0] send_pick_index;
  logic [2:0] send_index;
  logic send_free;
  logic timeout_fire;
  logic [2:0] timeout_index;

  function automatic logic [LA_WIDTH-1:0] line_address(input logic [SET_WIDTH-1:0] index, input logic [TAG_WIDTH-1:0] value);
    line_address = {value[TAG_WIDTH-1:SET_LSB], index, value[SET_LSB-1:0]};
  endfunction

  function automatic logic [RECORD_WIDTH-1:0] select_record(input logic [ENTRIES-1:0] pick,
                                                           input logic [ENTRIES-1:0][RECORD_WIDTH-1:0] records);
    select_record = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (pick[e]) begin
        select_record = select_record | records[e];
      end
    end
  endfunction

  function automatic logic [2:0] encode(input logic [ENTRIES-1:0] onehot);
    encode = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (onehot[e]) begin
        encode = encode | 3'(e);
      end
    end
  endfunction

  // Classify entries
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      free[e] = state[e] == STATE_FREE;
      pending[e] = (state[e] == STATE_SEND || state[e] == STATE_WAIT) && miss[e];
      ready[e] = state[e] == STATE_READY;
      ready_miss[e] = ready[e] && miss[e];
      sendable[e] = state[e] == STATE_SEND || state[e] == STATE_POISON;
      expired[e] = timeout_enable && pending[e] && waited[e] >= miss_timeout;
    end
  end

  // Search the set and line of stage 1
  always_comb begin
    pending_ways = '0;
    line_busy = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (pending[e] && set[e] == search_set) begin
        pending_ways[way[e]] = 1'b1;
      end
      if (!free[e] && state[e] != STATE_POISON
          && (!search_replay || (3'(e) != search_index && older[e][search_index]))
          && set[e] == search_set && tag[e] == search_tag) begin
        line_busy = 1'b1;
      end
    end
  end

  // Find a free entry
  always_comb begin
    free_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (free[e]) begin
        free_index = 3'(e);
      end
    end
  end

  assign free_count = 4'($countones(free));

  // Read one entry
  assign read_state = state[read_index];
  assign read_generation = generation[read_index];
  assign read_set = set[read_index];
  assign read_tag = tag[read_index];
  assign read_way = way[read_index];

  // Pick the oldest refilled miss, else the oldest ready entry
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      oldest_ready[e] = ready[e];
      oldest_ready_miss[e] = ready_miss[e];
      oldest_sendable[e] = sendable[e];
      for (int f = 0; f < ENTRIES; f++) begin
        if (f != e && older[f][e]) begin
          if (ready[f]) begin
            oldest_ready[e] = 1'b0;
          end
          if (ready_miss[f]) begin
            oldest_ready_miss[e] = 1'b0;
          end
          if (sendable[f]) begin
            oldest_sendable[e] = 1'b0;
          end
        end
      end
    end
  end

  assign replay_pick = |ready_miss ? oldest_ready_miss : oldest_ready;
  assign replay_valid = |ready;
  assign replay_index = encode(replay_pick);

  // Select the offered entry with the one-hot pick, which reaches the tag
  // macro address in stage 0
  for (genvar e = 0; e < ENTRIES; e++) begin : g_record
    assign record[e] = {writeback[e], line_address(set[e], tag[e]), source[e], txn[e], class_of_service[e]};
  end

  assign {replay_writeback, replay_address, replay_source, replay_txn, replay_class} = select_record(replay_pick, record);

  // Hold an offered send until the injector takes it
  assign send_pick_index = encode(oldest_sendable);
  assign send_index = send_locked ? send_locked_index : send_pick_index;
  assign send_valid = send_locked || |sendable;
  assign send_poison = state[send_index] == STATE_POISON;
  assign send_address = line_address(set[send_index], tag[send_index]);
  assign send_node = source[send_index];
  assign send_txn = send_poison ? txn[send_index] : {generation[send_index] + 5'd1, send_index};
  assign send_free = send_valid && send_ready && send_poison;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      send_locked <= 1'b0;
    end else begin
      send_locked <= send_valid && !send_ready;
    end
    send_locked_index <= send_index;
  end

  // Retire one expired miss a cycle, the lowest entry first
  always_comb begin
    timeout_pick = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (expired[e]) begin
        timeout_pick = '0;
        timeout_pick[e] = 1'b1;
      end
    end
  end

  // A stage 1 write or a send of the same entry in this cycle wins over the timeout
  assign timeout_index = encode(timeout_pick);
  assign timeout_fire = |expired && !(|(timeout_pick & (written | send_taken)));

  // Wake parked entries of the sets that stage 1, a timeout or a poisoned send released
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      written[e] = write_valid && write_index == 3'(e);
      send_taken[e] = send_valid && send_ready && send_index == 3'(e);
      woken[e] = (wake_valid && set[e] == wake_set)
                 || (timeout_fire && set[e] == set[timeout_index])
                 || (send_free && set[e] == set[send_index]);
      write_woken[e] = written[e] && write_state == STATE_PARKED
                       && ((wake_valid && write_set == wake_set)
                           || (timeout_fire && write_set == set[timeout_index])
                           || (send_free && write_set == set[send_index]));
    end
  end

  // Find each entry's next state without stage 1, whose write arrives last
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      kept_state[e] = state[e];
      if (replay_take && replay_pick[e]) begin
        kept_state[e] = STATE_ISSUED;
      end else if (send_taken[e]) begin
        kept_state[e] = state[e] == STATE_POISON ? STATE_FREE : STATE_WAIT;
      end else if (timeout_pick[e] && timeout_fire) begin
        kept_state[e] = STATE_POISON;
      end else if (state[e] == STATE_PARKED && woken[e]) begin
        kept_state[e] = STATE_READY;
      end
    end
  end

  // Update entry state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int e = 0; e < ENTRIES; e++) begin
        state[e] <= STATE_FREE;
        generation[e] <= '0;
        waited[e] <= '0;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        // A park that meets a wake of its own set replays instead, so that it
        // cannot miss the event it parks for
        if (write_woken[e]) begin
          state[e] <= STATE_READY;
        end else begin
          state[e] <= written[e] ? write_state : kept_state[e];
        end

        // Advance the generation when a memory read's transaction id is fixed
        if ((written[e] && write_state == STATE_WAIT && write_miss) || (send_taken[e] && state[e] == STATE_SEND)) begin
          generation[e] <= generation[e] + 5'd1;
        end

        // Count the cycles since allocation
        if (written[e]) begin
          waited[e] <= 16'd1;
        end else if (pending[e] && waited[e] != '1) begin
          waited[e] <= waited[e] + 16'd1;
        end
      end
    end
  end

  // Store entry fields
  // A new request's fields and age are written into the free entry whether or
  // not stage 1 allocates it. A free entry's fields are never read, and this
  // keeps the late stage 1 decision off the enables of about 900 flops.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (write_new && write_index == 3'(e)) begin
        writeback[e] <= write_writeback;
        set[e] <= write_set;
        tag[e] <= write_tag;
        source[e] <= write_source;
        txn[e] <= write_txn;
        class_of_service[e] <= write_class;
        for (int f = 0; f < ENTRIES; f++) begin
          older[e][f] <= 1'b0;
          older[f][e] <= 1'b1;
        end
      end
      if (written[e]) begin
        // A ready write keeps the miss bit, so a refilled miss that is sent
        // back for a tag repair is still offered first.
        if (write_new || write_state != STATE_READY) begin
          miss[e] <= write_miss;
        end
        way[e] <= write_way;
      end
    end
  end

  // Report a retired miss in the cycle it retires
  assign timeout_valid = timeout_fire;
  assign timeout_address = line_address(set[timeout_index], tag[timeout_index]);

endmodule
