// Tag pipeline

module tag_pipeline
  import llc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  // Configuration
  input  logic timeout_enable,
  input  logic [15:0] miss_timeout,
  input  logic [WAYS-1:0] way_mask,
  output logic [CLASS_WIDTH-1:0] lookup_class,

  // Requests from the network interface
  input  logic request_valid,
  input  logic request_writeback,
  input  logic [LA_WIDTH-1:0] request_address,
  input  logic [NODE_WIDTH-1:0] request_source,
  input  logic [TXN_WIDTH-1:0] request_txn,
  input  logic [CLASS_WIDTH-1:0] request_class,
  output logic request_ready,

  // Refills from the network interface
  input  logic refill_valid,
  input  logic [LA_WIDTH-1:0] refill_address,
  input  logic [TXN_WIDTH-1:0] refill_txn,
  input  logic refill_poison,
  output logic refill_ready,

  // Line buffer state
  input  logic [1:0] buffer_free,
  input  logic scrub_corrected,

  // Line buffer control
  output logic load_valid,
  output logic load_buffer,
  output logic [1:0] line_select,
  output logic line_release,

  // Packet jobs
  output logic job_valid,
  output logic [1:0] job_kind,
  output logic job_buffer,
  output logic [LA_WIDTH-1:0] job_address,
  output logic [NODE_WIDTH-1:0] job_node,
  output logic [TXN_WIDTH-1:0] job_txn,
  output logic [LA_WIDTH-1:0] job_read_address,
  output logic [TXN_WIDTH-1:0] job_read_txn,

  // Miss queue sends
  output logic send_valid,
  output logic send_poison,
  output logic [LA_WIDTH-1:0] send_address,
  output logic [NODE_WIDTH-1:0] send_node,
  output logic [TXN_WIDTH-1:0] send_txn,
  input  logic send_ready,

  // Data bank commands
  output logic bank_read_enable,
  output logic [2:0] bank_read_way,
  output logic [SET_WIDTH-1:0] bank_read_set,
  output logic bank_write_enable,
  output logic [2:0] bank_write_way,
  output logic [SET_WIDTH-1:0] bank_write_set,

  // Array reads to the segment checker
  output logic check_valid,
  output logic [1:0] check_kind,
  output logic [2:0] check_way,
  output logic [SET_WIDTH-1:0] check_set,

  // Scrub requests from the segment checker
  input  logic scrub_valid,
  input  logic [2:0] scrub_way,
  input  logic [SET_WIDTH-1:0] scrub_set,
  output logic scrub_ready,

  // Events to the registers
  output logic timeout_valid,
  output logic [31:0] timeout_address,
  output logic tag_error_valid,
  output logic tag_error_fatal,
  output logic [2:0] tag_error_way,
  output logic [SET_WIDTH-1:0] tag_error_set,
  output logic [TAG_CHECK_WIDTH-1:0] tag_error_syndrome
);

  localparam int MACROS = WAYS / 2;
  localparam int CODEWORD_WIDTH = TAG_DATA_WIDTH + TAG_CHECK_WIDTH;

  // Setting the dirty bit flips it and its check-bit column
  localparam logic [TAG_SLOT_WIDTH-1:0] DIRTY_FLIP =
    (TAG_SLOT_WIDTH'(1) << TAG_DIRTY_BIT)
    | (TAG_SLOT_WIDTH'(TAG_COLUMN[TAG_CHECK_WIDTH*TAG_DIRTY_BIT +: TAG_CHECK_WIDTH]) << TAG_DATA_WIDTH);

  // Miss queue entry states
  localparam logic [2:0] STATE_FREE = 3'd0;
  localparam logic [2:0] STATE_SEND = 3'd1;
  localparam logic [2:0] STATE_WAIT = 3'd2;
  localparam logic [2:0] STATE_READY = 3'd3;
  localparam logic [2:0] STATE_PARKED = 3'd4;
  localparam logic [2:0] STATE_POISON = 3'd5;

  // Operations in stage 1
  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_LOOKUP = 3'd1;
  localparam logic [2:0] OP_REPLAY = 3'd2;
  localparam logic [2:0] OP_REFILL = 3'd3;
  localparam logic [2:0] OP_SCRUB_READ = 3'd4;
  localparam logic [2:0] OP_SCRUB_WRITE = 3'd5;
  localparam logic [2:0] OP_SCRUB_VERIFY = 3'd6;

  // Scrub progress
  localparam logic [2:0] SCRUB_IDLE = 3'd0;
  localparam logic [2:0] SCRUB_READING = 3'd1;
  localparam logic [2:0] SCRUB_LOADED = 3'd2;
  localparam logic [2:0] SCRUB_WRITING = 3'd3;
  localparam logic [2:0] SCRUB_REWRITTEN = 3'd4;
  localparam logic [2:0] SCRUB_VERIFYING = 3'd5;

  function automatic logic [SET_WIDTH-1:0] set_of(input logic [LA_WIDTH-1:0] address);
    set_of = address[SET_LSB +: SET_WIDTH];
  endfunction

  function automatic logic [TAG_WIDTH-1:0] tag_of(input logic [LA_WIDTH-1:0] address);
    tag_of = {address[LA_WIDTH-1:SET_LSB+SET_WIDTH], address[SET_LSB-1:0]};
  endfunction

  function automatic logic [2:0] first_way(input logic [WAYS-1:0] ways);
    first_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (ways[way]) begin
        first_way = 3'(way);
      end
    end
  endfunction

  // Post-reset sweep
  logic sweeping;
  logic [SET_WIDTH-1:0] sweep_set;

  // Stage 1 registers
  logic [2:0] s1_op;
  logic s1_writeback;
  logic [LA_WIDTH-1:0] s1_address;
  logic [2:0] s1_entry;
  logic [4:0] s1_generation;
  logic s1_poison;
  logic [NODE_WIDTH-1:0] s1_source;
  logic [TXN_WIDTH-1:0] s1_txn;
  logic [CLASS_WIDTH-1:0] s1_class;
  logic s1_claim;

  // Stage 2 registers
  logic s2_read;
  logic [1:0] s2_read_kind;
  logic s2_load;
  logic s2_buffer;
  logic s2_write;
  logic [1:0] s2_line_select;
  logic s2_release;
  logic [2:0] s2_way;
  logic [SET_WIDTH-1:0] s2_set;
  logic s2_scrub_loaded;
  logic s2_release_scrub;
  logic s2_verify;
  logic s2_tag_write;
  logic [MACROS-1:0] s2_tag_enable;
  logic [2*TAG_SLOT_WIDTH-1:0] s2_tag_word [MACROS];
  logic s2_job_valid;
  logic [WAYS-1:0] s2_slot_error;
  logic [WAYS-1:0] s2_slot_fatal;
  logic [TAG_CHECK_WIDTH-1:0] s2_slot_syndrome [WAYS];
  logic [1:0] s2_job_kind;
  logic [LA_WIDTH-1:0] s2_job_address;
  logic [NODE_WIDTH-1:0] s2_job_node;
  logic [TXN_WIDTH-1:0] s2_job_txn;
  logic [LA_WIDTH-1:0] s2_job_read_address;
  logic [TXN_WIDTH-1:0] s2_job_read_txn;

  // Stage 3 registers
  logic s3_read;
  logic [1:0] s3_read_kind;
  logic s3_load;
  logic s3_buffer;
  logic [2:0] s3_way;
  logic [SET_WIDTH-1:0] s3_set;

  // Scrub registers
  logic [2:0] scrub_state;
  logic [2:0] scrub_target_way;
  logic [SET_WIDTH-1:0] scrub_target_set;
  logic scrub_buffer;
  logic scrub_stale;

  // Miss queue connections
  logic [WAYS-1:0] pending_ways;
  logic line_busy;
  logic [2:0] free_index;
  logic [3:0] free_count;
  logic [2:0] read_index;
  logic [2:0] read_state;
  logic [4:0] read_generation;
  logic [SET_WIDTH-1:0] read_set;
  logic [TAG_WIDTH-1:0] read_tag;
  logic [2:0] read_way;
  logic write_valid;
  logic [2:0] write_state;
  logic write_new;
  logic write_miss;
  logic [2:0] write_way;
  logic wake_valid;
  logic replay_valid;
  logic [2:0] replay_index;
  logic replay_writeback;
  logic [LA_WIDTH-1:0] replay_address;
  logic [NODE_WIDTH-1:0] replay_source;
  logic [TXN_WIDTH-1:0] replay_txn;
  logic [CLASS_WIDTH-1:0] replay_class;
  logic [LA_WIDTH-1:0] timeout_line;

  // Pseudo-LRU connections
  logic [SET_WIDTH-1:0] plru_set;
  logic [2:0] victim;
  logic victim_found;
  logic touch;
  logic [2:0] touch_way;

  // Stage 0 issue
  logic tag_port_busy;
  logic [1:0] free_buffers;
  logic [1:0] claims;
  logic read_ok;
  logic refill_issue;
  logic scrub_write_issue;
  logic scrub_verify_issue;
  logic replay_issue;
  logic request_issue;
  logic scrub_read_issue;
  logic lookup_issue;
  logic [SET_WIDTH-1:0] issue_set;

  // Tag macros
  logic [MACROS-1:0] macro_enable;
  logic [MACROS-1:0] macro_write;
  logic [SET_WIDTH-1:0] macro_address;
  logic [2*TAG_SLOT_WIDTH-1:0] macro_write_data [MACROS];
  logic [2*TAG_SLOT_WIDTH-1:0] macro_read_data [MACROS];

  // Stage 1 lookup
  logic [SET_WIDTH-1:0] s1_set;
  logic [TAG_WIDTH-1:0] s1_tag;
  logic [MACROS-1:0] bypass;
  logic [2*TAG_SLOT_WIDTH-1:0] word [MACROS];
  logic [TAG_SLOT_WIDTH-1:0] slot [WAYS];
  logic [TAG_CHECK_WIDTH-1:0] slot_syndrome [WAYS];
  logic [WAYS-1:0] slot_error;
  logic [WAYS-1:0] slot_fatal;
  logic [CODEWORD_WIDTH-1:0] slot_corrected [WAYS];
  logic [WAYS-1:0] hit_ways;
  logic hit;
  logic [2:0] hit_way;
  logic hit_dirty;
  logic [2:0] error_way;
  logic [TAG_SLOT_WIDTH-1:0] victim_slot;
  logic victim_dirty;
  logic [LA_WIDTH-1:0] victim_address;
  logic lookup;
  logic replay;
  logic tag_error;
  logic park;
  logic refill_match;
  logic scrub_stale_now;
  logic [1:0] buffer_open;
  logic buffer_choice;
  logic [2:0] entry_index;

  // Stage 1 decision
  logic [TAG_SLOT_WIDTH-1:0] kept_slot [WAYS];
  logic [TAG_SLOT_WIDTH-1:0] new_slot [WAYS];
  logic [TAG_SLOT_WIDTH-1:0] refill_slot;
  logic n_read;
  logic [1:0] n_read_kind;
  logic n_load;
  logic n_write;
  logic [1:0] n_line_select;
  logic n_release;
  logic [2:0] n_way;
  logic [SET_WIDTH-1:0] n_set;
  logic n_scrub_loaded;
  logic n_release_scrub;
  logic n_verify;
  logic [MACROS-1:0] n_tag_enable;
  logic [MACROS-1:0] macro_error;
  logic [MACROS-1:0] hit_macro;
  logic [MACROS-1:0] refill_macro;
  logic n_job_valid;
  logic [1:0] n_job_kind;
  logic [LA_WIDTH-1:0] n_job_address;
  logic n_tag_error;

  // Issue in priority order: refill, scrub rewrite and verify, replay, new
  // request, new scrub. Nothing issues while stage 2 writes the tag macros.
  assign tag_port_busy = s2_tag_write || sweeping;
  assign free_buffers = 2'(buffer_free[0]) + 2'(buffer_free[1]);
  assign claims = 2'(s1_claim) + 2'(s2_load);

  // Hold reads for one cycle behind a refill, so that no read can choose
  // the refilled way as its victim before the refilled miss replays.
  assign read_ok = free_buffers > claims && s1_op != OP_REFILL;

  assign refill_issue = !tag_port_busy && refill_valid;
  assign scrub_write_issue = !tag_port_busy && !refill_issue
                             && scrub_state == SCRUB_LOADED && scrub_corrected;
  assign scrub_verify_issue = !tag_port_busy && !refill_issue && scrub_state == SCRUB_REWRITTEN;
  assign replay_issue = !tag_port_busy && !refill_issue && !scrub_write_issue && !scrub_verify_issue
                        && replay_valid && (replay_writeback || read_ok);
  assign request_issue = !tag_port_busy && !refill_issue && !scrub_write_issue && !scrub_verify_issue
                         && !replay_issue && request_valid
                         && free_count > 4'(s1_op == OP_LOOKUP)
                         && (request_writeback || read_ok);
  assign scrub_read_issue = !tag_port_busy && !refill_issue && !scrub_write_issue && !scrub_verify_issue
                            && !replay_issue && !request_issue
                            && scrub_state == SCRUB_IDLE && scrub_valid && read_ok;
  assign lookup_issue = refill_issue || replay_issue || request_issue;

  assign request_ready = request_issue;
  assign refill_ready = refill_issue;
  assign scrub_ready = scrub_read_issue;

  // Address the tag macros
  // The request address comes last through a single select, because it
  // arrives late from the head correction in the network interface.
  assign issue_set = refill_issue ? set_of(refill_address) : set_of(replay_address);

  assign macro_address = sweeping ? sweep_set
                         : s2_tag_write ? s2_set
                         : refill_issue || replay_issue ? issue_set
                         : set_of(request_address);

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    assign macro_write[macro] = sweeping || (s2_tag_write && s2_tag_enable[macro]);
    assign macro_enable[macro] = macro_write[macro] || (!s2_tag_write && lookup_issue);
    assign macro_write_data[macro] = sweeping ? '0 : s2_tag_word[macro];

    sram_256x128 u_tags (
      .clk(clk),
      .enable(macro_enable[macro]),
      .write_enable(macro_write[macro]),
      .address(macro_address),
      .write_data(macro_write_data[macro]),
      .read_data(macro_read_data[macro])
    );
  end

  // Load stage 1
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_op <= OP_NONE;
      s1_claim <= 1'b0;
    end else begin
      if (refill_issue) begin
        s1_op <= OP_REFILL;
      end else if (scrub_write_issue) begin
        s1_op <= OP_SCRUB_WRITE;
      end else if (scrub_verify_issue) begin
        s1_op <= OP_SCRUB_VERIFY;
      end else if (replay_issue) begin
        s1_op <= OP_REPLAY;
      end else if (request_issue) begin
        s1_op <= OP_LOOKUP;
      end else if (scrub_read_issue) begin
        s1_op <= OP_SCRUB_READ;
      end else begin
        s1_op <= OP_NONE;
      end
      s1_claim <= (replay_issue && !replay_writeback) || (request_issue && !request_writeback)
                  || scrub_read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (refill_issue) begin
      s1_writeback <= 1'b0;
      s1_address <= refill_address;
      s1_entry <= refill_txn[2:0];
      s1_generation <= refill_txn[7:3];
      s1_poison <= refill_poison;
    end else if (replay_issue) begin
      s1_writeback <= replay_writeback;
      s1_address <= replay_address;
      s1_entry <= replay_index;
      s1_source <= replay_source;
      s1_txn <= replay_txn;
      s1_class <= replay_class;
    end else if (request_issue) begin
      s1_writeback <= request_writeback;
      s1_address <= request_address;
      s1_source <= request_source;
      s1_txn <= request_txn;
      s1_class <= request_class;
    end
  end

  // Read the set in stage 1
  // A stage 1 lookup read its macros before the stage 2 write of the same
  // set landed, so it takes the written word from stage 2 instead. The
  // select is registered at the end of stage 0, because it drives 512 bits
  // and must settle before the macro data.
  assign s1_set = set_of(s1_address);
  assign s1_tag = tag_of(s1_address);

  always_ff @(posedge clk) begin
    bypass <= n_tag_enable & {MACROS{s1_set == macro_address}};
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_bypass
    assign word[macro] = bypass[macro] ? s2_tag_word[macro] : macro_read_data[macro];
    assign macro_error[macro] = slot_error[2*macro] || slot_error[2*macro+1];
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    assign slot[way] = word[way/2][TAG_SLOT_WIDTH*(way%2) +: TAG_SLOT_WIDTH];

    tag_secded u_check (
      .codeword(slot[way][CODEWORD_WIDTH-1:0]),
      .syndrome(slot_syndrome[way]),
      .error(slot_error[way]),
      .uncorrectable(slot_fatal[way]),
      .corrected(slot_corrected[way])
    );

    // Compare the raw tag, and leave correction to the rewrite
    assign hit_ways[way] = lookup && slot[way][TAG_VALID_BIT] && slot[way][TAG_WIDTH-1:0] == s1_tag;
  end

  assign hit = |hit_ways;
  assign hit_way = first_way(hit_ways);
  assign hit_dirty = slot[hit_way][TAG_DIRTY_BIT];
  assign hit_macro = MACROS'(1) << hit_way[2:1];
  assign refill_macro = MACROS'(1) << read_way[2:1];
  assign victim_slot = slot[victim];
  assign victim_dirty = victim_slot[TAG_VALID_BIT] && victim_slot[TAG_DIRTY_BIT];
  assign victim_address = {victim_slot[TAG_WIDTH-1:SET_LSB], s1_set, victim_slot[SET_LSB-1:0]};

  // Search the miss queue and pseudo-LRU
  assign lookup = s1_op == OP_LOOKUP || s1_op == OP_REPLAY;
  assign replay = s1_op == OP_REPLAY;
  assign entry_index = s1_op == OP_LOOKUP ? free_index : s1_entry;
  assign read_index = entry_index;
  assign tag_error = lookup && |slot_error;
  assign park = line_busy || |(hit_ways & pending_ways) || (!hit && !s1_writeback && !victim_found);
  assign refill_match = read_state == STATE_WAIT && read_generation == s1_generation
                        && read_set == s1_set && read_tag == s1_tag;
  assign lookup_class = s1_class;
  assign plru_set = sweeping ? sweep_set : s1_set;

  // Cancel the scrub's rewrite and verify after a newer write to its line
  assign scrub_stale_now = scrub_stale
                           || (s2_write && (s2_line_select == LINE_WRITEBACK_BUFFER || s2_line_select == LINE_REFILL_BUFFER)
                               && s2_way == scrub_target_way && s2_set == scrub_target_set);

  // Choose a response line buffer not taken by stage 2
  assign buffer_open = buffer_free & ~(s2_load ? (2'b01 << s2_buffer) : 2'b00);
  assign buffer_choice = !buffer_open[0];

  // Build the rewritten tag slots
  assign refill_slot = {{(TAG_SLOT_WIDTH-CODEWORD_WIDTH){1'b0}},
                        tag_check({4'b0000, 1'b0, 1'b1, s1_tag}), 4'b0000, 1'b0, 1'b1, s1_tag};

  // Repair every slot on the way: correct it, or clear it when it cannot be corrected
  for (genvar way = 0; way < WAYS; way++) begin : g_rewrite
    assign kept_slot[way] = slot_fatal[way] ? '0 : {{(TAG_SLOT_WIDTH-CODEWORD_WIDTH){1'b0}}, slot_corrected[way]};
    assign new_slot[way] = s1_op == OP_REFILL && read_way == 3'(way) ? refill_slot
                           : hit_ways[way] && !tag_error ? kept_slot[way] ^ DIRTY_FLIP
                           : kept_slot[way];
  end

  // Decide the operation in stage 1
  always_comb begin
    n_read = 1'b0;
    n_read_kind = READ_RESPONSE;
    n_load = 1'b0;
    n_write = 1'b0;
    n_line_select = LINE_REFILL_BUFFER;
    n_release = 1'b0;
    n_way = hit_way;
    n_set = s1_set;
    n_scrub_loaded = 1'b0;
    n_release_scrub = 1'b0;
    n_verify = 1'b0;
    n_tag_enable = '0;
    n_job_valid = 1'b0;
    n_job_kind = JOB_RESPONSE;
    n_job_address = s1_address;
    n_tag_error = 1'b0;
    write_valid = 1'b0;
    write_state = STATE_FREE;
    write_new = 1'b0;
    write_miss = 1'b0;
    write_way = victim;
    wake_valid = 1'b0;
    touch = 1'b0;
    touch_way = hit_way;

    case (s1_op)
      OP_LOOKUP, OP_REPLAY: begin
        write_new = !replay;
        if (tag_error) begin
          // Rewrite the corrected words, then look up again
          n_tag_error = 1'b1;
          n_tag_enable = macro_error;
          write_valid = 1'b1;
          write_state = STATE_READY;
        end else if (park) begin
          write_valid = 1'b1;
          write_state = STATE_PARKED;
        end else if (hit) begin
          touch = 1'b1;
          if (s1_writeback) begin
            n_write = 1'b1;
            n_line_select = LINE_WRITEBACK_BUFFER;
            n_release = 1'b1;
            n_tag_enable = hit_dirty ? '0 : hit_macro;
          end else begin
            n_read = 1'b1;
            n_read_kind = READ_RESPONSE;
            n_load = 1'b1;
            n_job_valid = 1'b1;
            n_job_kind = JOB_RESPONSE;
          end
          write_valid = replay;
          write_state = STATE_FREE;
          wake_valid = replay;
        end else if (s1_writeback) begin
          n_job_valid = 1'b1;
          n_job_kind = JOB_FORWARD;
          write_valid = replay;
          write_state = STATE_FREE;
          wake_valid = replay;
        end else begin
          touch = 1'b1;
          touch_way = victim;
          write_valid = 1'b1;
          write_miss = 1'b1;
          write_way = victim;
          n_way = victim;
          if (victim_dirty) begin
            write_state = STATE_WAIT;
            n_read = 1'b1;
            n_read_kind = READ_VICTIM;
            n_load = 1'b1;
            n_job_valid = 1'b1;
            n_job_kind = JOB_EVICT;
            n_job_address = victim_address;
          end else begin
            write_state = STATE_SEND;
          end
        end
      end

      OP_REFILL: begin
        n_line_select = LINE_REFILL_BUFFER;
        n_release = 1'b1;
        n_way = read_way;
        if (refill_match) begin
          write_valid = 1'b1;
          write_miss = 1'b1;
          write_way = read_way;
          wake_valid = 1'b1;
          if (s1_poison) begin
            write_state = STATE_POISON;
          end else begin
            write_state = STATE_READY;
            n_write = 1'b1;
            n_tag_error = |macro_error;
            n_tag_enable = macro_error | refill_macro;
          end
        end
      end

      OP_SCRUB_READ: begin
        n_read = 1'b1;
        n_read_kind = READ_SCRUB;
        n_load = 1'b1;
        n_way = scrub_target_way;
        n_set = scrub_target_set;
        n_scrub_loaded = 1'b1;
        n_job_valid = 1'b1;
        n_job_kind = JOB_SCRUB;
      end

      OP_SCRUB_WRITE: begin
        n_way = scrub_target_way;
        n_set = scrub_target_set;
        n_line_select = scrub_buffer ? LINE_RESPONSE_BUFFER1 : LINE_RESPONSE_BUFFER0;
        n_release = 1'b1;
        n_write = !scrub_stale_now;
        n_release_scrub = 1'b1;
      end

      OP_SCRUB_VERIFY: begin
        n_way = scrub_target_way;
        n_set = scrub_target_set;
        n_read = !scrub_stale_now;
        n_read_kind = READ_VERIFY;
        n_verify = 1'b1;
      end

      default: begin
      end
    endcase
  end

  miss_queue u_miss_queue (
    .clk(clk),
    .reset_n(reset_n),
    .timeout_enable(timeout_enable),
    .miss_timeout(miss_timeout),
    .search_set(s1_set),
    .search_tag(s1_tag),
    .search_replay(replay),
    .search_index(s1_entry),
    .pending_ways(pending_ways),
    .line_busy(line_busy),
    .free_index(free_index),
    .free_count(free_count),
    .read_index(read_index),
    .read_state(read_state),
    .read_generation(read_generation),
    .read_set(read_set),
    .read_tag(read_tag),
    .read_way(read_way),
    .write_valid(write_valid),
    .write_index(entry_index),
    .write_state(write_state),
    .write_new(write_new),
    .write_miss(write_miss),
    .write_writeback(s1_writeback),
    .write_set(s1_set),
    .write_tag(s1_tag),
    .write_way(write_way),
    .write_source(s1_source),
    .write_txn(s1_txn),
    .write_class(s1_class),
    .wake_valid(wake_valid),
    .wake_set(s1_set),
    .replay_valid(replay_valid),
    .replay_index(replay_index),
    .replay_writeback(replay_writeback),
    .replay_address(replay_address),
    .replay_source(replay_source),
    .replay_txn(replay_txn),
    .replay_class(replay_class),
    .replay_take(replay_issue),
    .send_valid(send_valid),
    .send_poison(send_poison),
    .send_address(send_address),
    .send_node(send_node),
    .send_txn(send_txn),
    .send_ready(send_ready),
    .timeout_valid(timeout_valid),
    .timeout_address(timeout_line)
  );

  assign timeout_address = timeout_line[31:0];

  plru_array u_plru (
    .clk(clk),
    .set(plru_set),
    .eligible(~pending_ways & way_mask),
    .victim(victim),
    .victim_found(victim_found),
    .touch(touch),
    .touch_way(touch_way),
    .clear(sweeping)
  );

  // Load stage 2
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_read <= 1'b0;
      s2_load <= 1'b0;
      s2_write <= 1'b0;
      s2_release <= 1'b0;
      s2_scrub_loaded <= 1'b0;
      s2_release_scrub <= 1'b0;
      s2_verify <= 1'b0;
      s2_tag_write <= 1'b0;
      s2_job_valid <= 1'b0;
      tag_error_valid <= 1'b0;
    end else begin
      s2_read <= n_read;
      s2_load <= n_load;
      s2_write <= n_write;
      s2_release <= n_release;
      s2_scrub_loaded <= n_scrub_loaded;
      s2_release_scrub <= n_release_scrub;
      s2_verify <= n_verify;
      s2_tag_write <= |n_tag_enable;
      s2_job_valid <= n_job_valid;
      tag_error_valid <= n_tag_error;
    end
  end

  always_ff @(posedge clk) begin
    s2_read_kind <= n_read_kind;
    s2_buffer <= buffer_choice;
    s2_line_select <= n_line_select;
    s2_way <= n_way;
    s2_set <= n_set;
    s2_tag_enable <= n_tag_enable;
    for (int macro = 0; macro < MACROS; macro++) begin
      s2_tag_word[macro] <= {new_slot[2*macro+1], new_slot[2*macro]};
    end
    s2_job_kind <= n_job_kind;
    s2_job_address <= n_job_address;
    s2_job_node <= s1_source;
    s2_job_txn <= s1_txn;
    s2_job_read_address <= s1_address;
    // Carry the generation that the miss queue advances with this allocation
    s2_job_read_txn <= {read_generation + 5'd1, entry_index};
    s2_slot_error <= slot_error;
    s2_slot_fatal <= slot_fatal;
    for (int way = 0; way < WAYS; way++) begin
      s2_slot_syndrome[way] <= slot_syndrome[way];
    end
  end

  // Report the repair from stage 2
  // An uncorrectable slot is reported ahead of a corrected one, so that no
  // cleared line goes uncounted. The choice is made here, off the stage 1 path.
  assign error_way = |s2_slot_fatal ? first_way(s2_slot_fatal) : first_way(s2_slot_error);
  assign tag_error_fatal = s2_slot_fatal[error_way];
  assign tag_error_way = error_way;
  assign tag_error_set = s2_set;
  assign tag_error_syndrome = s2_slot_syndrome[error_way];

  // Drive the data bank and the line buffers from stage 2
  assign bank_read_enable = s2_read;
  assign bank_read_way = s2_way;
  assign bank_read_set = s2_set;
  assign bank_write_enable = s2_write;
  assign bank_write_way = s2_way;
  assign bank_write_set = s2_set;
  assign line_select = s2_line_select;
  assign line_release = s2_release;
  assign job_valid = s2_job_valid;
  assign job_kind = s2_job_kind;
  assign job_buffer = s2_buffer;
  assign job_address = s2_job_address;
  assign job_node = s2_job_node;
  assign job_txn = s2_job_txn;
  assign job_read_address = s2_job_read_address;
  assign job_read_txn = s2_job_read_txn;

  // Load stage 3 with the read data
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s3_read <= 1'b0;
      s3_load <= 1'b0;
    end else begin
      s3_read <= s2_read;
      s3_load <= s2_load;
    end
    s3_read_kind <= s2_read_kind;
    s3_buffer <= s2_buffer;
    s3_way <= s2_way;
    s3_set <= s2_set;
  end

  assign load_valid = s3_load;
  assign load_buffer = s3_buffer;
  assign check_valid = s3_read;
  assign check_kind = s3_read_kind;
  assign check_way = s3_way;
  assign check_set = s3_set;

  // Track the scrub
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scrub_state <= SCRUB_IDLE;
      scrub_stale <= 1'b0;
    end else begin
      if (scrub_read_issue) begin
        scrub_state <= SCRUB_READING;
      end else if (s2_scrub_loaded) begin
        scrub_state <= SCRUB_LOADED;
      end else if (scrub_write_issue) begin
        scrub_state <= SCRUB_WRITING;
      end else if (s2_release_scrub) begin
        scrub_state <= scrub_stale ? SCRUB_IDLE : SCRUB_REWRITTEN;
      end else if (scrub_verify_issue) begin
        scrub_state <= SCRUB_VERIFYING;
      end else if (s1_op == OP_SCRUB_VERIFY && scrub_stale_now) begin
        scrub_state <= SCRUB_IDLE;
      end else if (s2_verify) begin
        scrub_state <= SCRUB_IDLE;
      end

      if (s2_scrub_loaded || scrub_state == SCRUB_IDLE) begin
        scrub_stale <= 1'b0;
      end else if (scrub_state != SCRUB_READING && scrub_stale_now) begin
        scrub_stale <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scrub_read_issue) begin
      scrub_target_way <= scrub_way;
      scrub_target_set <= scrub_set;
    end
    if (s2_scrub_loaded) begin
      scrub_buffer <= s2_buffer;
    end
  end

  // Sweep the tag macros and pseudo-LRU after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweeping <= 1'b1;
      sweep_set <= '0;
    end else if (sweeping) begin
      sweep_set <= sweep_set + 1'b1;
      sweeping <= sweep_set != SET_WIDTH'(SETS - 1);
    end
  end

endmodule
