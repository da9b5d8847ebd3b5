// Miss queue

module miss_queue
  import llc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  // Timeout
  input  logic timeout_enable,
  input  logic [15:0] miss_timeout,

  // Search (request address in stage 0, result in stage 1)
  input  logic [SET_WIDTH-1:0] search_set,
  input  logic [TAG_WIDTH-1:0] search_tag,
  input  logic search_replay,
  input  logic [2:0] search_index,
  output logic [WAYS-1:0] pending_ways,
  output logic line_busy,
  output logic [2:0] free_index,
  output logic [3:0] free_count,
  output logic [4:0] free_generation,

  // Entry read port (stage 1)
  input  logic [2:0] read_index,
  output logic [2:0] read_state,
  output logic [4:0] read_generation,
  output logic [SET_WIDTH-1:0] read_set,
  output logic [TAG_WIDTH-1:0] read_tag,
  output logic [2:0] read_way,

  // Entry write port (end of stage 1)
  input  logic write_valid,
  input  logic write_repair,
  input  logic write_refill,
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

  // Refill that matched no entry (end of stage 1)
  input  logic late_valid,
  input  logic [2:0] late_index,
  input  logic [4:0] late_generation,

  // Replay (stage 0)
  output logic replay_valid,
  output logic [2:0] replay_index,
  output logic replay_writeback,
  output logic [LA_WIDTH-1:0] replay_address,
  output logic [NODE_WIDTH-1:0] replay_source,
  output logic [TXN_WIDTH-1:0] replay_txn,
  output logic [CLASS_WIDTH-1:0] replay_class,
  input  logic replay_take,
  input  logic first_valid,
  input  logic [2:0] first_index,

  // Sends to the network interface
  output logic send_valid,
  output logic send_poison,
  output logic send_settle,
  output logic [LA_WIDTH-1:0] send_address,
  output logic [NODE_WIDTH-1:0] send_node,
  output logic [TXN_WIDTH-1:0] send_txn,
  input  logic send_ready,

  // Memory read heads as the network interface writes them
  input  logic read_sent,
  input  logic [2:0] read_sent_entry,
  input  logic [NODE_WIDTH-1:0] read_sent_node,

  // Timeout event
  output logic timeout_valid,
  output logic [LA_WIDTH-1:0] timeout_address
);

  localparam int ENTRIES = MISS_ENTRIES;
  localparam int RECORD_WIDTH = 1 + LA_WIDTH + NODE_WIDTH + TXN_WIDTH + CLASS_WIDTH;
  localparam int SEND_WIDTH = LA_WIDTH + NODE_WIDTH + TXN_WIDTH + 6;
  localparam int TAG_PARTS = (TAG_WIDTH + 7) / 8;

  // Entry fields
  logic [ENTRIES-1:0][2:0] state;
  logic [ENTRIES-1:0][4:0] generation;
  logic [ENTRIES-1:0][4:0] stored_generation;
  logic [ENTRIES-1:0] generation_step;
  logic [ENTRIES-1:0][15:0] waited;
  logic [ENTRIES-1:0] miss;
  logic [ENTRIES-1:0] writeback;
  logic [ENTRIES-1:0][SET_WIDTH-1:0] set;
  logic [ENTRIES-1:0][TAG_WIDTH-1:0] tag;
  logic [ENTRIES-1:0][2:0] way;
  logic [ENTRIES-1:0][NODE_WIDTH-1:0] source;
  logic [ENTRIES-1:0][TXN_WIDTH-1:0] txn;
  logic [ENTRIES-1:0][CLASS_WIDTH-1:0] class_of_service;
  logic [ENTRIES-1:0] sent;
  logic [ENTRIES-1:0][NODE_WIDTH-1:0] sent_node;
  logic [ENTRIES-1:0] owe;
  logic [ENTRIES-1:0][4:0] owed_generation;
  logic [ENTRIES-1:0] owed;
  logic [ENTRIES-1:0] settle_offer;
  logic [ENTRIES-1:0] settle_wait;
  logic [ENTRIES-1:0] settle_refill;
  logic [ENTRIES-1:0] settle_answered;
  logic [ENTRIES-1:0] settle_shared;
  logic [ENTRIES-1:0] settle_advance;
  logic [ENTRIES-1:0] settle_again;
  logic [ENTRIES-1:0] settle_repeat;
  logic [ENTRIES-1:0] owed_shared;
  logic late_seen;

  // Row f, bit e is set when entry f was allocated before entry e
  logic [ENTRIES-1:0] older [ENTRIES];

  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] pending;
  logic [ENTRIES-1:0] ready;
  logic [ENTRIES-1:0] ready_miss;
  logic [ENTRIES-1:0] sendable;
  logic [ENTRIES-1:0] poisoned;
  logic [ENTRIES-1:0] expired;
  logic [ENTRIES-1:0] oldest_ready;
  logic [ENTRIES-1:0] oldest_ready_miss;
  logic [ENTRIES-1:0] first_select;
  logic first_ready;
  logic [ENTRIES-1:0] replay_pick;
  logic [ENTRIES-1:0][RECORD_WIDTH-1:0] record;
  logic [ENTRIES-1:0][LA_WIDTH-1:0] address_record;
  logic [ENTRIES-1:0][SEND_WIDTH-1:0] send_record;
  logic [ENTRIES-1:0] oldest_sendable;
  logic [ENTRIES-1:0] send_taken;
  logic [ENTRIES-1:0] timeout_pick;
  logic [ENTRIES-1:0] write_target;
  logic [ENTRIES-1:0] wake_match;
  logic [ENTRIES-1:0] write_match;
  logic [ENTRIES-1:0] same_set [ENTRIES];
  logic [ENTRIES-1:0] same_line [ENTRIES];
  logic [ENTRIES-1:0] request_set_match;
  logic [ENTRIES-1:0][TAG_PARTS-1:0] request_tag_parts;
  logic written;
  logic [2:0] written_index;
  logic written_set_match;
  logic [TAG_PARTS-1:0] written_tag_parts;
  logic [ENTRIES-1:0] lookup_set_match;
  logic [ENTRIES-1:0] lookup_line_match;
  logic [ENTRIES-1:0] search_set_match;
  logic [ENTRIES-1:0] search_line_match;
  logic [2:0] next_state [2][ENTRIES];

  logic send_locked;
  logic [ENTRIES-1:0] send_locked_select;
  logic [ENTRIES-1:0] send_pick;
  logic [ENTRIES-1:0] send_select;
  logic [2:0] send_index;
  logic [TXN_WIDTH-1:0] send_txn_poisoned;
  logic [4:0] send_generation;
  logic send_step;
  logic send_free;
  logic timeout_fire;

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

  function automatic logic [SEND_WIDTH-1:0] select_send(input logic [ENTRIES-1:0] pick,
                                                       input logic [ENTRIES-1:0][SEND_WIDTH-1:0] records);
    select_send = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (pick[e]) begin
        select_send = select_send | records[e];
      end
    end
  endfunction

  function automatic logic [TAG_PARTS-1:0] tag_parts(input logic [TAG_WIDTH-1:0] left,
                                                    input logic [TAG_WIDTH-1:0] right);
    logic [8*TAG_PARTS-1:0] same;
    same = {{(8*TAG_PARTS-TAG_WIDTH){1'b1}}, ~(left ^ right)};
    for (int part = 0; part < TAG_PARTS; part++) begin
      tag_parts[part] = &same[8*part +: 8];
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
      free[e] = state[e] == MISS_FREE;
      pending[e] = (state[e] == MISS_SEND || state[e] == MISS_WAIT) && miss[e];
      ready[e] = state[e] == MISS_READY;
      ready_miss[e] = ready[e] && miss[e];
      settle_offer[e] = state[e] == MISS_SETTLE && !settle_wait[e];
      sendable[e] = state[e] == MISS_SEND || state[e] == MISS_POISON || settle_offer[e];
      poisoned[e] = state[e] == MISS_POISON;
      expired[e] = timeout_enable && pending[e] && waited[e] >= miss_timeout
                   && (state[e] != MISS_WAIT || sent[e]);
    end
  end

  // Compare the request of stage 0 with every entry in parts
  // Stage 1 only joins the registered parts, which keeps the address compare
  // off the lookup decision, and parts of eight bits keep the compare short
  // behind the late request address. The fields that stage 1 writes in this
  // cycle are compared as well, and in the next cycle they stand in for the
  // compare of their entry.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      request_set_match[e] <= set[e] == search_set;
      request_tag_parts[e] <= tag_parts(tag[e], search_tag);
    end
    written <= write_new;
    written_index <= write_index;
    written_set_match <= write_set == search_set;
    written_tag_parts <= tag_parts(write_tag, search_tag);
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (written && written_index == 3'(e)) begin
        lookup_set_match[e] = written_set_match;
        lookup_line_match[e] = written_set_match && &written_tag_parts;
      end else begin
        lookup_set_match[e] = request_set_match[e];
        lookup_line_match[e] = request_set_match[e] && &request_tag_parts[e];
      end
    end
  end

  // Keep the line match of every pair of entries
  // A new request's fields are written in the cycle in which stage 1 holds
  // its compare, so that compare becomes its row and column. A replay then
  // searches with its own column and needs no compare.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (write_new && write_target[e]) begin
        for (int f = 0; f < ENTRIES; f++) begin
          same_line[e][f] <= lookup_line_match[f];
          same_line[f][e] <= lookup_line_match[f];
        end
      end
    end
  end

  // Search the set and line of stage 1
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      search_set_match[e] = search_replay ? same_set[e][search_index] : lookup_set_match[e];
      search_line_match[e] = search_replay ? same_line[e][search_index] : lookup_line_match[e];
    end
  end

  always_comb begin
    pending_ways = '0;
    line_busy = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (pending[e] && search_set_match[e]) begin
        pending_ways[way[e]] = 1'b1;
      end
      if (!free[e] && state[e] != MISS_POISON && state[e] != MISS_SETTLE
          && (!search_replay || (3'(e) != search_index && older[e][search_index]))
          && search_line_match[e]) begin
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
  assign free_generation = generation[free_index];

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

  // Offer the entry of a held tag repair ahead of the others
  assign first_select = ENTRIES'(1) << first_index;
  assign first_ready = first_valid && |(first_select & ready);
  assign replay_pick = first_ready ? first_select : |ready_miss ? oldest_ready_miss : oldest_ready;
  assign replay_valid = |ready;
  assign replay_index = encode(replay_pick);

  // Select the offered entry with the one-hot pick, which reaches the tag
  // macro address in stage 0
  for (genvar e = 0; e < ENTRIES; e++) begin : g_record
    assign address_record[e] = line_address(set[e], tag[e]);
    assign record[e] = {writeback[e], address_record[e], source[e], txn[e], class_of_service[e]};
    assign send_record[e] = {address_record[e], settle_offer[e] ? sent_node[e] : source[e], txn[e], generation[e],
                             !(settle_offer[e] && settle_repeat[e])};
  end

  assign {replay_writeback, replay_address, replay_source, replay_txn, replay_class} = select_record(replay_pick, record);

  // Hold an offered send until the injector takes it
  // Entry 0 is shown while nothing is offered.
  assign send_pick = |sendable ? oldest_sendable : ENTRIES'(1);
  assign send_select = send_locked ? send_locked_select : send_pick;
  assign send_index = encode(send_select);
  assign send_valid = send_locked || |sendable;
  assign send_poison = |(send_select & poisoned);
  assign send_settle = |(send_select & settle_offer);
  assign {send_address, send_node, send_txn_poisoned, send_generation, send_step} = select_send(send_select, send_record);
  assign send_txn = send_poison ? send_txn_poisoned : {send_generation + 5'(send_step), send_index};
  assign send_free = send_valid && send_ready && send_poison;
  assign send_taken = send_valid && send_ready ? send_select : '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      send_locked <= 1'b0;
    end else begin
      send_locked <= send_valid && !send_ready;
    end
    send_locked_select <= send_select;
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

  // Let a refill's write or a send of the same entry win over the timeout
  // Only a refill writes an entry that is waiting for memory, so the late
  // lookup outcomes of stage 1 are left out of the retirement.
  assign timeout_fire = |expired && !(|(timeout_pick & (send_taken | (write_refill ? write_target : '0))));

  // Compare the sets of every pair of entries, and of each entry and stage 1
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      write_target[e] = write_index == 3'(e);
      wake_match[e] = set[e] == wake_set;
      write_match[e] = set[e] == write_set;
      for (int f = 0; f < ENTRIES; f++) begin
        same_set[e][f] = set[e] == set[f];
      end
    end
  end

  // Find the next state of every entry for both outcomes of stage 1
  // A tag repair in stage 1 settles last in the cycle. Both outcomes are
  // therefore worked out in full, and write_repair selects one at the flops.
  // Outcome 0 takes the write port as given, outcome 1 is the repair, which
  // writes entry write_index as READY and wakes nothing itself.
  always_comb begin
    for (int outcome = 0; outcome < 2; outcome++) begin
      logic valid;
      logic [2:0] new_state;
      logic wake;
      valid = outcome == 1 || write_valid;
      new_state = outcome == 1 ? MISS_READY : write_state;
      wake = outcome == 0 && wake_valid;

      for (int e = 0; e < ENTRIES; e++) begin
        logic written;
        logic woken;
        logic write_woken;
        logic [2:0] kept;
        written = valid && write_target[e];

        // Wake parked entries of the sets that stage 1, a timeout or a poisoned send released
        woken = (wake && wake_match[e])
                || (timeout_fire && |(timeout_pick & same_set[e]))
                || (send_free && |(send_select & same_set[e]));

        // A park that meets a wake of its own set replays instead, so that it
        // cannot miss the event it parks for
        write_woken = written && new_state == MISS_PARKED
                      && ((wake && write_set == wake_set)
                          || (timeout_fire && |(timeout_pick & write_match))
                          || (send_free && |(send_select & write_match)));

        kept = state[e];
        if (replay_take && replay_pick[e]) begin
          kept = MISS_ISSUED;
        end else if (send_taken[e] && state[e] == MISS_SEND) begin
          kept = MISS_WAIT;
        end else if (send_taken[e] && state[e] == MISS_POISON) begin
          kept = owed[e] ? MISS_SETTLE : MISS_FREE;
        end else if (timeout_pick[e] && timeout_fire) begin
          kept = MISS_POISON;
        end else if (settle_answered[e]) begin
          kept = MISS_FREE;
        end else if (state[e] == MISS_PARKED && woken) begin
          kept = MISS_READY;
        end

        if (write_woken) begin
          next_state[outcome][e] = MISS_READY;
        end else if (written) begin
          next_state[outcome][e] = new_state;
        end else begin
          next_state[outcome][e] = kept;
        end
      end
    end
  end


  // Update entry state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int e = 0; e < ENTRIES; e++) begin
        state[e] <= MISS_FREE;
        stored_generation[e] <= '0;
        generation_step[e] <= 1'b0;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        state[e] <= write_repair ? next_state[1][e] : next_state[0][e];
        stored_generation[e] <= generation[e];

        // Advance the generation when a memory read's transaction id is fixed
        generation_step[e] <= (write_valid && !write_repair && write_target[e] && write_state == MISS_WAIT && write_miss)
                              || (send_taken[e] && (state[e] == MISS_SEND || (state[e] == MISS_SETTLE && !settle_repeat[e])));
      end
    end
  end

  // Add the advance one cycle late
  // The advance settles last in stage 1, so only its flop waits for it, and
  // the sum is read from the next cycle on as before.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_generation
    assign generation[e] = stored_generation[e] + 5'(generation_step[e]);
  end

  // Note which memory reads have left, and to which node
  // A miss in WAIT retires only after its memory read has left the slice,
  // so the node of its owed read is known at the timeout.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      sent[e] <= state[e] == MISS_WAIT && (sent[e] || (read_sent && read_sent_entry == 3'(e)));
      if (read_sent && read_sent_entry == 3'(e)) begin
        sent_node[e] <= read_sent_node;
      end
    end
  end

  // Settle the read of a miss that times out in WAIT
  // Memory may still answer that read, so its id {generation, entry} must
  // not be sent again until the refill has arrived or never can. After its
  // poisoned response the entry sends settle reads of the same line to the
  // same node, and it stays out of use until no read that it sent can still
  // be answered. The node serves the slice in order and VC1 keeps the order
  // between two nodes, so the refill of any of these reads shows that every
  // read sent before it has been answered or lost.
  //
  // owed_generation holds the oldest generation that may still be answered,
  // and generation the last one sent; a settle read's refill is never taken
  // as data. A settle read that waits longer than the timeout is given up
  // and the next one takes the next generation, unless that generation is
  // the oldest that may still be answered: the read is then sent again with
  // its own generation (settle_repeat), until a refill of that generation
  // shows every other generation free. owed_shared marks an oldest
  // generation that may still be answered a second time. The entry frees
  // only on the refill of its last generation sent once, after all others.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic [4:0] refill_age;
      logic [4:0] sent_span;
      refill_age = late_generation - owed_generation[e];
      sent_span = generation[e] - owed_generation[e];
      owe[e] = timeout_fire && timeout_pick[e] && state[e] == MISS_WAIT;
      settle_refill[e] = settle_wait[e] && late_valid && late_index == 3'(e);
      settle_answered[e] = settle_refill[e] && late_generation == generation[e] && !settle_repeat[e];
      settle_shared[e] = settle_refill[e] && late_generation == generation[e] && settle_repeat[e];
      settle_advance[e] = settle_refill[e] && late_generation != generation[e] && refill_age <= sent_span
                          && !(refill_age == '0 && owed_shared[e]);
      settle_again[e] = timeout_enable && settle_wait[e] && !settle_answered[e] && !settle_shared[e]
                        && waited[e] >= miss_timeout;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      owed <= '0;
      settle_wait <= '0;
      settle_repeat <= '0;
      late_seen <= 1'b0;
    end else begin
      late_seen <= late_valid;
      for (int e = 0; e < ENTRIES; e++) begin
        if (owe[e]) begin
          owed[e] <= 1'b1;
        end else if (settle_answered[e]) begin
          owed[e] <= 1'b0;
        end
        if (send_taken[e] && settle_offer[e]) begin
          settle_wait[e] <= 1'b1;
        end else if (settle_answered[e] || settle_shared[e] || settle_again[e]) begin
          settle_wait[e] <= 1'b0;
        end
        if (owe[e] || settle_shared[e]) begin
          settle_repeat[e] <= 1'b0;
        end else if (settle_again[e] && generation[e] + 5'd1 == owed_generation[e]) begin
          settle_repeat[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (owe[e]) begin
        owed_generation[e] <= generation[e];
        owed_shared[e] <= 1'b0;
      end else if (settle_shared[e]) begin
        owed_generation[e] <= generation[e];
        owed_shared[e] <= 1'b1;
      end else if (settle_advance[e]) begin
        owed_generation[e] <= late_generation + 5'd1;
        owed_shared[e] <= 1'b0;
      end
    end
  end

  // Count the cycles since allocation
  // An entry becomes pending only through a write from a state that is not
  // pending. Restarting the count in every cycle outside SEND and WAIT
  // therefore gives the same count as restarting it at that write, and it
  // keeps the late stage 1 decision off the 128 count flops.
  //
  // A settling entry restarts its count after every late refill, one cycle
  // late. Refills arrive in order, so while late refills keep coming the
  // reads sent before the settle read are still being answered, and a new
  // settle read would only lengthen the queue ahead of it. With eight
  // entries settling at one node and a timeout shorter than that queue, the
  // settle reads otherwise arrived faster than the slice took in refills.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!pending[e] && (!settle_wait[e] || late_seen)) begin
        waited[e] <= 16'd1;
      end else if (waited[e] != '1) begin
        waited[e] <= waited[e] + 16'd1;
      end
    end
  end

  // Store entry fields
  // A new request's fields and age are written into the free entry whether or
  // not stage 1 allocates it. A free entry's fields are never read, and this
  // keeps the late stage 1 decision off the enables of about 900 flops.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (write_new && write_target[e]) begin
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
      if ((write_valid || write_repair) && write_target[e]) begin
        // A ready write keeps the miss bit, so a refilled miss that is sent
        // back for a tag repair is still offered first.
        if (write_new || (!write_repair && write_state != MISS_READY)) begin
          miss[e] <= write_miss && !write_repair;
        end
        way[e] <= write_way;
      end
    end
  end

  // Report a retired miss in the cycle it retires
  // The address is chosen by halves, each select high when the lower half
  // holds an expired entry, so that no priority chain lies between the
  // count compare and the output. Entry 0 is shown when none has expired.
  always_comb begin
    logic [3:0][LA_WIDTH-1:0] pair_address;
    logic [3:0] pair_expired;
    logic [1:0][LA_WIDTH-1:0] quad_address;
    logic [1:0] quad_expired;
    for (int pair = 0; pair < 4; pair++) begin
      pair_address[pair] = expired[2*pair] || !expired[2*pair+1] ? address_record[2*pair] : address_record[2*pair+1];
      pair_expired[pair] = expired[2*pair] || expired[2*pair+1];
    end
    for (int quad = 0; quad < 2; quad++) begin
      quad_address[quad] = pair_expired[2*quad] || !pair_expired[2*quad+1] ? pair_address[2*quad] : pair_address[2*quad+1];
      quad_expired[quad] = pair_expired[2*quad] || pair_expired[2*quad+1];
    end
    timeout_address = quad_expired[0] || !quad_expired[1] ? quad_address[0] : quad_address[1];
  end

  assign timeout_valid = timeout_fire;

endmodule
