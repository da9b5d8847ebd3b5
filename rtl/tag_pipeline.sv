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
  input  logic scrub_uncorrectable,
  input  logic writeback_poison,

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
  output logic send_settle,
  output logic [LA_WIDTH-1:0] send_address,
  output logic [NODE_WIDTH-1:0] send_node,
  output logic [TXN_WIDTH-1:0] send_txn,
  input  logic send_ready,
  input  logic read_sent,
  input  logic [2:0] read_sent_entry,
  input  logic [NODE_WIDTH-1:0] read_sent_node,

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
  output logic tag_error_hard,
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
  logic s1_address_loaded;
  logic s1_fields_loaded;
  logic [LA_WIDTH-1:0] s1_kept_address;
  logic [NODE_WIDTH-1:0] s1_kept_source;
  logic [TXN_WIDTH-1:0] s1_kept_txn;
  logic [CLASS_WIDTH-1:0] s1_kept_class;
  logic [LA_WIDTH-1:0] last_address;
  logic [NODE_WIDTH-1:0] last_source;
  logic [TXN_WIDTH-1:0] last_txn;
  logic [CLASS_WIDTH-1:0] last_class;
  logic s1_claim;
  logic s1_held;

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
  logic [CODEWORD_WIDTH-1:0] s2_slot_word [WAYS];
  logic [WAYS-1:0] s2_slot_clear;
  logic [WAYS-1:0] s2_slot_flip;
  logic [TAG_SLOT_WIDTH-1:0] s2_slot [WAYS];
  logic s2_job_valid;
  logic [WAYS-1:0] s2_slot_error;
  logic [WAYS-1:0] s2_slot_fatal;
  logic [WAYS-1:0] s2_slot_hard;
  logic [TAG_CHECK_WIDTH-1:0] s2_slot_syndrome [WAYS];
  logic s2_repair;
  logic s2_held;
  logic [2:0] s2_entry;
  logic [1:0] s2_job_kind;
  logic s2_job_evict;
  logic [LA_WIDTH-1:0] s2_victim_address;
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

  // Repair hold
  logic held_valid;
  logic [2:0] held_entry;
  logic [SET_WIDTH-1:0] held_set;
  logic [MACROS-1:0] held_macros;
  logic [CODEWORD_WIDTH-1:0] held_slot [WAYS];
  logic [WAYS-1:0] held_error;
  logic [MACROS-1:0] held_load;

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
  logic [4:0] free_generation;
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
  logic [2:0] victim;
  logic [WAYS-1:0] victim_select;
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
  logic scrub_write_ready;
  logic scrub_verify_ready;
  logic replay_wants;
  logic request_wants;
  logic issue_open;
  logic [SET_WIDTH-1:0] issue_set;
  logic [SET_WIDTH-1:0] other_set;
  logic request_addressed;

  // Tag macros
  logic [MACROS-1:0] macro_enable;
  logic [MACROS-1:0] macro_write;
  logic [SET_WIDTH-1:0] macro_address;
  logic [2*TAG_SLOT_WIDTH-1:0] macro_write_data [MACROS];
  logic [2*TAG_SLOT_WIDTH-1:0] macro_read_data [MACROS];

  // Stage 1 lookup
  logic [SET_WIDTH-1:0] s1_set;
  logic [TAG_WIDTH-1:0] s1_tag;
  logic [SET_WIDTH-1:0] s1_macro_address;
  logic [MACROS-1:0] write_bypass;
  logic [MACROS-1:0] held_bypass;
  logic [MACROS-1:0] bypass;
  logic [TAG_SLOT_WIDTH-1:0] slot [WAYS];
  logic [TAG_CHECK_WIDTH-1:0] read_syndrome [WAYS];
  logic [WAYS-1:0] slot_error;
  logic [WAYS-1:0] slot_fatal;
  logic [WAYS-1:0] slot_hard;
  logic [CODEWORD_WIDTH-1:0] slot_corrected [WAYS];
  logic [WAYS-1:0] hit_ways;
  logic [WAYS-1:0] hit_first;
  logic poisoned_writeback;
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
  logic hold_busy;
  logic repair;
  logic park;
  logic refill_match;
  logic scrub_stale_now;
  logic [1:0] buffer_open;
  logic buffer_choice;
  logic [2:0] entry_index;

  // Stage 1 decision
  logic [CODEWORD_WIDTH-1:0] refill_codeword;
  logic sweep_next;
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
  logic n_tag_error;
  logic normal_read;
  logic [1:0] normal_read_kind;
  logic normal_load;
  logic normal_write;
  logic [1:0] normal_line_select;
  logic normal_release;
  logic [2:0] normal_way;
  logic [MACROS-1:0] normal_tag_enable;
  logic normal_job_valid;
  logic [1:0] normal_job_kind;
  logic normal_tag_error;
  logic normal_touch;
  logic [2:0] normal_touch_way;

  // Issue in priority order: refill, scrub rewrite and verify, replay, new
  // request, new scrub. Nothing issues while stage 2 writes the tag macros.
  assign tag_port_busy = s2_tag_write || sweeping;
  assign free_buffers = 2'(buffer_free[0]) + 2'(buffer_free[1]);
  assign claims = 2'(s1_claim) + 2'(s2_load);

  // Hold reads for one cycle behind a refill, so that no read can choose
  // the refilled way as its victim before the refilled miss replays.
  assign read_ok = free_buffers > claims && s1_op != OP_REFILL;

  assign scrub_write_ready = scrub_state == SCRUB_LOADED && scrub_corrected;
  assign scrub_verify_ready = scrub_state == SCRUB_REWRITTEN;
  assign replay_wants = replay_valid && (replay_writeback || read_ok);
  assign request_wants = request_valid && free_count > 4'(s1_op == OP_LOOKUP) && (request_writeback || read_ok);
  assign issue_open = !tag_port_busy && !refill_valid && !scrub_write_ready && !scrub_verify_ready;

  assign refill_issue = !tag_port_busy && refill_valid;
  assign scrub_write_issue = !tag_port_busy && !refill_valid && scrub_write_ready;
  assign scrub_verify_issue = !tag_port_busy && !refill_valid && !scrub_write_ready && scrub_verify_ready;
  assign replay_issue = issue_open && replay_wants;
  assign request_issue = issue_open && !replay_wants && request_wants;
  assign scrub_read_issue = issue_open && !replay_wants && !request_wants
                            && scrub_state == SCRUB_IDLE && scrub_valid && read_ok;

  assign request_ready = request_issue;
  assign refill_ready = refill_issue;
  assign scrub_ready = scrub_read_issue;

  // Address the tag macros and pseudo-LRU
  // The request address comes last through a single select, because it
  // arrives late from the network interface.
  assign issue_set = refill_issue ? set_of(refill_address) : set_of(replay_address);
  assign other_set = sweeping ? sweep_set : s2_tag_write ? s2_set : issue_set;
  assign request_addressed = !sweeping && !s2_tag_write && !refill_issue && !replay_issue;
  assign macro_address = request_addressed ? set_of(request_address) : other_set;

  // Read the macros in every cycle without a tag write, whether or not a
  // lookup issues, so that the late request valid stays off their enables.
  // A read changes no state, and the result of an unused one is never acted on.
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    assign macro_write[macro] = sweeping || (s2_tag_write && s2_tag_enable[macro]);
    assign macro_enable[macro] = macro_write[macro] || !s2_tag_write;
    assign macro_write_data[macro] = {s2_slot[2*macro+1], s2_slot[2*macro]};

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
      s1_held <= 1'b0;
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

      // The held entry is offered ahead of every other replay, so a replay
      // that issues while the hold waits is the held one, unless the held
      // replay is already in stage 1.
      s1_held <= replay_issue && held_valid && !s1_held;
    end
  end

  // Load the fields of the issued operation in every cycle
  // Stage 1 works on these, which leaves the late request valid off the
  // enables of 66 flops. The stage 2 outputs show the fields of the last
  // operation that issued, so they are kept apart and chosen by a
  // registered select.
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
    end else begin
      s1_writeback <= request_writeback;
      s1_address <= request_address;
    end

    s1_source <= replay_issue ? replay_source : request_source;
    s1_txn <= replay_issue ? replay_txn : request_txn;
    s1_class <= replay_issue ? replay_class : request_class;
    s1_address_loaded <= refill_issue || replay_issue || request_issue;
    s1_fields_loaded <= replay_issue || request_issue;
    s1_kept_address <= last_address;
    s1_kept_source <= last_source;
    s1_kept_txn <= last_txn;
    s1_kept_class <= last_class;
  end

  assign last_address = s1_address_loaded ? s1_address : s1_kept_address;
  assign last_source = s1_fields_loaded ? s1_source : s1_kept_source;
  assign last_txn = s1_fields_loaded ? s1_txn : s1_kept_txn;
  assign last_class = s1_fields_loaded ? s1_class : s1_kept_class;

  // Read the set in stage 1
  // A stage 1 lookup read its macros before the stage 2 write of the same
  // set landed, so it takes the written word from stage 2 instead. The set
  // compare is made here between flops, and not on the late macro address.
  assign s1_set = set_of(s1_address);
  assign s1_tag = tag_of(s1_address);

  always_ff @(posedge clk) begin
    s1_macro_address <= macro_address;
  end

  // Take the held words for the replay of a repair, and a stage 2 write of
  // the same macro ahead of them, since it is newer
  assign write_bypass = s2_tag_enable & {MACROS{s2_set == s1_macro_address}};
  assign held_bypass = held_macros & {MACROS{s1_held}};
  assign bypass = write_bypass | held_bypass;

  // Check and compare the macro output directly, and apply the bypass to the
  // results. Every word that stage 2 writes or the hold keeps is a valid
  // codeword, so a bypassed slot has a zero syndrome and needs no check of
  // its own.
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    localparam int MACRO = way / 2;
    localparam int BASE = TAG_SLOT_WIDTH * (way % 2);

    logic [TAG_SLOT_WIDTH-1:0] read_slot;
    logic [TAG_SLOT_WIDTH-1:0] written_slot;
    logic read_error;
    logic read_fatal;
    logic [CODEWORD_WIDTH-1:0] read_corrected;
    logic read_hit;
    logic stage_hit;
    logic held_hit;
    logic written_hit;

    assign read_slot = macro_read_data[MACRO][BASE +: TAG_SLOT_WIDTH];
    assign written_slot = write_bypass[MACRO] ? s2_slot[way]
                          : {{(TAG_SLOT_WIDTH-CODEWORD_WIDTH){1'b0}}, held_slot[way]};

    tag_secded u_check (
      .codeword(read_slot[CODEWORD_WIDTH-1:0]),
      .syndrome(read_syndrome[way]),
      .error(read_error),
      .uncorrectable(read_fatal),
      .corrected(read_corrected)
    );

    assign slot[way] = bypass[MACRO] ? written_slot : read_slot;
    assign slot_error[way] = !bypass[MACRO] && read_error;
    assign slot_fatal[way] = !bypass[MACRO] && read_fatal;
    assign slot_corrected[way] = bypass[MACRO] ? written_slot[CODEWORD_WIDTH-1:0] : read_corrected;

    // Find a slot that fails again right after its repair rewrote it
    assign slot_hard[way] = held_bypass[MACRO] && held_error[way] && read_error;

    // Compare the raw tag, and leave correction to the rewrite
    // The stage 2 dirty bit leaves tag and valid as registered, so the
    // written slot is compared before its clear and dirty bit are applied.
    assign read_hit = read_slot[TAG_VALID_BIT] && read_slot[TAG_WIDTH-1:0] == s1_tag;
    assign stage_hit = !s2_slot_clear[way] && s2_slot_word[way][TAG_VALID_BIT]
                       && s2_slot_word[way][TAG_WIDTH-1:0] == s1_tag;
    assign held_hit = held_slot[way][TAG_VALID_BIT] && held_slot[way][TAG_WIDTH-1:0] == s1_tag;
    assign written_hit = write_bypass[MACRO] ? stage_hit : held_hit;
    assign hit_ways[way] = lookup && (bypass[MACRO] ? written_hit : read_hit);
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro_error
    assign macro_error[macro] = slot_error[2*macro] || slot_error[2*macro+1];
  end

  // Take the dirty bit of the first hit way and of the victim with one-hot selects
  assign hit = |hit_ways;
  assign hit_way = first_way(hit_ways);
  assign hit_first = hit_ways & ~(hit_ways - WAYS'(1));
  assign hit_macro = MACROS'(1) << hit_way[2:1];
  assign refill_macro = MACROS'(1) << read_way[2:1];

  always_comb begin
    hit_dirty = 1'b0;
    victim_slot = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (hit_first[way]) begin
        hit_dirty = hit_dirty | slot[way][TAG_DIRTY_BIT];
      end
      if (victim_select[way]) begin
        victim_slot = victim_slot | slot[way];
      end
    end
  end

  assign victim_dirty = victim_slot[TAG_VALID_BIT] && victim_slot[TAG_DIRTY_BIT];
  assign victim_address = {victim_slot[TAG_WIDTH-1:SET_LSB], s1_set, victim_slot[SET_LSB-1:0]};

  // Search the miss queue and pseudo-LRU
  assign lookup = s1_op == OP_LOOKUP || s1_op == OP_REPLAY;
  assign replay = s1_op == OP_REPLAY;
  assign entry_index = s1_op == OP_LOOKUP ? free_index : s1_entry;
  assign tag_error = lookup && |slot_error;

  // Send a lookup back without a write while another repair holds its words
  assign hold_busy = (held_valid && !s1_held) || s2_repair;
  assign repair = tag_error && !hold_busy;
  assign poisoned_writeback = s1_writeback && writeback_poison;
  assign park = line_busy || |(hit_ways & pending_ways) || (!hit && !s1_writeback && !victim_found);
  assign refill_match = read_state == MISS_WAIT && read_generation == s1_generation
                        && read_set == s1_set && read_tag == s1_tag;
  assign lookup_class = last_class;

  // Cancel the scrub's rewrite and verify after a newer write to its line,
  // or when its reread could not be corrected
  assign scrub_stale_now = scrub_stale
                           || (s2_write && (s2_line_select == LINE_WRITEBACK_BUFFER || s2_line_select == LINE_REFILL_BUFFER)
                               && s2_way == scrub_target_way && s2_set == scrub_target_set);

  // Choose a response line buffer not taken by stage 2
  assign buffer_open = buffer_free & ~(s2_load ? (2'b01 << s2_buffer) : 2'b00);
  assign buffer_choice = !buffer_open[0];

  // Encode the refill's slot
  assign refill_codeword = {tag_check({4'b0000, 1'b0, 1'b1, s1_tag}), 4'b0000, 1'b0, 1'b1, s1_tag};

  // Decide the operation in stage 1 as if no slot had a tag error
  always_comb begin
    normal_read = 1'b0;
    normal_read_kind = READ_RESPONSE;
    normal_load = 1'b0;
    normal_write = 1'b0;
    normal_line_select = LINE_REFILL_BUFFER;
    normal_release = 1'b0;
    normal_way = hit_way;
    n_set = set_of(last_address);
    n_scrub_loaded = 1'b0;
    n_release_scrub = 1'b0;
    n_verify = 1'b0;
    normal_tag_enable = '0;
    normal_job_valid = 1'b0;
    normal_job_kind = JOB_RESPONSE;
    normal_tag_error = 1'b0;
    write_valid = 1'b0;
    write_state = MISS_FREE;
    write_new = 1'b0;
    write_miss = 1'b0;
    write_way = victim;
    wake_valid = 1'b0;
    normal_touch = 1'b0;
    normal_touch_way = hit_way;

    case (s1_op)
      OP_LOOKUP, OP_REPLAY: begin
        write_new = !replay;
        if (park) begin
          write_valid = 1'b1;
          write_state = MISS_PARKED;
        end else if (hit) begin
          normal_touch = !poisoned_writeback;

          // A tag slot has no room for the poison bit, so a poisoned
          // writeback invalidates the line and goes on to memory.
          if (poisoned_writeback) begin
            normal_tag_enable = hit_macro;
            normal_job_valid = 1'b1;
            normal_job_kind = JOB_FORWARD;
          end else if (s1_writeback) begin
            normal_write = 1'b1;
            normal_line_select = LINE_WRITEBACK_BUFFER;
            normal_release = 1'b1;
            normal_tag_enable = hit_dirty ? '0 : hit_macro;
          end else begin
            normal_read = 1'b1;
            normal_read_kind = READ_RESPONSE;
            normal_load = 1'b1;
            normal_job_valid = 1'b1;
            normal_job_kind = JOB_RESPONSE;
          end
          write_valid = replay;
          write_state = MISS_FREE;
          wake_valid = replay;
        end else if (s1_writeback) begin
          normal_job_valid = 1'b1;
          normal_job_kind = JOB_FORWARD;
          write_valid = replay;
          write_state = MISS_FREE;
          wake_valid = replay;
        end else begin
          normal_touch = 1'b1;
          normal_touch_way = victim;
          write_valid = 1'b1;
          write_miss = 1'b1;
          write_way = victim;
          normal_way = victim;
          if (victim_dirty) begin
            write_state = MISS_WAIT;
            normal_read = 1'b1;
            normal_read_kind = READ_VICTIM;
            normal_load = 1'b1;
            normal_job_valid = 1'b1;
            normal_job_kind = JOB_EVICT;
          end else begin
            write_state = MISS_SEND;
          end
        end
      end

      OP_REFILL: begin
        normal_line_select = LINE_REFILL_BUFFER;
        normal_release = 1'b1;
        normal_way = read_way;
        if (refill_match) begin
          write_valid = 1'b1;
          write_miss = 1'b1;
          write_way = read_way;
          wake_valid = 1'b1;
          if (s1_poison) begin
            write_state = MISS_POISON;
          end else begin
            write_state = MISS_READY;
            normal_write = 1'b1;
            normal_tag_error = |macro_error;
            normal_tag_enable = macro_error | refill_macro;
          end
        end
      end

      OP_SCRUB_READ: begin
        normal_read = 1'b1;
        normal_read_kind = READ_SCRUB;
        normal_load = 1'b1;
        normal_way = scrub_target_way;
        n_set = scrub_target_set;
        n_scrub_loaded = 1'b1;
        normal_job_valid = 1'b1;
        normal_job_kind = JOB_SCRUB;
      end

      OP_SCRUB_WRITE: begin
        normal_way = scrub_target_way;
        n_set = scrub_target_set;
        normal_line_select = scrub_buffer ? LINE_RESPONSE_BUFFER1 : LINE_RESPONSE_BUFFER0;
        normal_release = 1'b1;
        normal_write = !scrub_stale_now;
        n_release_scrub = 1'b1;
      end

      OP_SCRUB_VERIFY: begin
        normal_way = scrub_target_way;
        n_set = scrub_target_set;
        normal_read = !scrub_stale_now;
        normal_read_kind = READ_VERIFY;
        n_verify = 1'b1;
      end

      default: begin
      end
    endcase
  end

  // Apply a tag repair, which settles last
  // A lookup that finds a tag error rewrites the corrected words and goes
  // back to the miss queue, which takes tag_error as write_repair. A
  // deferred one goes back the same way and writes nothing.
  assign n_read = normal_read && !tag_error;
  assign n_read_kind = tag_error ? READ_RESPONSE : normal_read_kind;
  assign n_load = normal_load && !tag_error;
  assign n_write = normal_write && !tag_error;
  assign n_line_select = tag_error ? LINE_REFILL_BUFFER : normal_line_select;
  assign n_release = normal_release && !tag_error;
  assign n_way = tag_error ? hit_way : normal_way;
  assign n_tag_enable = tag_error ? macro_error & {MACROS{!hold_busy}} : normal_tag_enable;
  assign n_job_valid = normal_job_valid && !tag_error;
  assign n_job_kind = tag_error ? JOB_RESPONSE : normal_job_kind;
  assign n_tag_error = repair || normal_tag_error;
  assign touch = normal_touch && !tag_error;
  assign touch_way = normal_touch_way;

  miss_queue u_miss_queue (
    .clk(clk),
    .reset_n(reset_n),
    .timeout_enable(timeout_enable),
    .miss_timeout(miss_timeout),
    .search_set(set_of(request_address)),
    .search_tag(tag_of(request_address)),
    .search_replay(replay),
    .search_index(s1_entry),
    .pending_ways(pending_ways),
    .line_busy(line_busy),
    .free_index(free_index),
    .free_count(free_count),
    .free_generation(free_generation),
    .read_index(s1_entry),
    .read_state(read_state),
    .read_generation(read_generation),
    .read_set(read_set),
    .read_tag(read_tag),
    .read_way(read_way),
    .write_valid(write_valid),
    .write_repair(tag_error),
    .write_refill(s1_op == OP_REFILL && refill_match),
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
    .late_valid(s1_op == OP_REFILL && !refill_match),
    .late_index(s1_entry),
    .late_generation(s1_generation),
    .replay_valid(replay_valid),
    .replay_index(replay_index),
    .replay_writeback(replay_writeback),
    .replay_address(replay_address),
    .replay_source(replay_source),
    .replay_txn(replay_txn),
    .replay_class(replay_class),
    .replay_take(replay_issue),
    .first_valid(held_valid),
    .first_index(held_entry),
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
    .timeout_valid(timeout_valid),
    .timeout_address(timeout_line)
  );

  assign timeout_address = timeout_line[31:0];

  plru_array u_plru (
    .clk(clk),
    .read_set(issue_set),
    .request_set(set_of(request_address)),
    .read_request(!refill_issue && !replay_issue),
    .set(s1_set),
    .clear_set(sweep_set),
    .eligible(~pending_ways & way_mask),
    .victim(victim),
    .victim_select(victim_select),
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
      s2_repair <= 1'b0;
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
      s2_repair <= repair;
      tag_error_valid <= n_tag_error || |slot_hard;
    end
  end

  always_ff @(posedge clk) begin
    s2_read_kind <= n_read_kind;
    s2_buffer <= buffer_choice;
    s2_line_select <= n_line_select;
    s2_way <= n_way;
    s2_set <= n_set;
    s2_tag_enable <= n_tag_enable;
    for (int way = 0; way < WAYS; way++) begin
      s2_slot_word[way] <= s1_op == OP_REFILL && read_way == 3'(way) ? refill_codeword : slot_corrected[way];
      s2_slot_clear[way] <= sweep_next || (slot_fatal[way] && !(s1_op == OP_REFILL && read_way == 3'(way)))
                            || (poisoned_writeback && hit_ways[way] && !macro_error[way/2]);
      s2_slot_flip[way] <= hit_ways[way] && !macro_error[way/2];
    end
    s2_job_kind <= n_job_kind;
    s2_job_evict <= n_job_kind == JOB_EVICT;
    s2_victim_address <= victim_address;
    s2_job_node <= last_source;
    s2_job_txn <= last_txn;
    s2_job_read_address <= last_address;
    // Carry the generation that the miss queue advances with this allocation
    s2_job_read_txn <= {(s1_op == OP_LOOKUP ? free_generation : read_generation) + 5'd1, entry_index};
    s2_slot_error <= slot_error;
    s2_slot_fatal <= slot_fatal;
    s2_slot_hard <= slot_hard;
    for (int way = 0; way < WAYS; way++) begin
      s2_slot_syndrome[way] <= read_syndrome[way];
    end
    s2_held <= s1_held;
    s2_entry <= entry_index;
  end

  // Finish the tag words in stage 2
  // Stage 1 registers each slot corrected, or the refill's new slot, and
  // leaves the clear of an uncorrectable slot or of a poisoned writeback's
  // hit, and the dirty bit of a writeback hit, to this stage. The dirty bit
  // and the poisoned clear are held back by an error in their own macro
  // rather than by tag_error, because only the words of written macros are
  // used. The sweep writes its zeros through the clear.
  assign sweep_next = !reset_n || (sweeping && sweep_set != SET_WIDTH'(SETS - 1));

  for (genvar way = 0; way < WAYS; way++) begin : g_slot
    assign s2_slot[way] = s2_slot_clear[way] ? '0
                          : {{(TAG_SLOT_WIDTH-CODEWORD_WIDTH){1'b0}},
                             s2_slot_word[way] ^ (s2_slot_flip[way] ? DIRTY_FLIP[CODEWORD_WIDTH-1:0] : CODEWORD_WIDTH'(0))};
  end

  // Report the repair from stage 2
  // An uncorrectable slot is reported ahead of a repeated error, and that
  // ahead of a corrected one, so that no cleared line goes uncounted. The
  // choice is made here, off the stage 1 path.
  assign error_way = |s2_slot_fatal ? first_way(s2_slot_fatal)
                     : |s2_slot_hard ? first_way(s2_slot_hard)
                     : first_way(s2_slot_error);
  assign tag_error_fatal = s2_slot_fatal[error_way];
  assign tag_error_hard = !(|s2_slot_fatal) && |s2_slot_hard;
  assign tag_error_way = error_way;
  assign tag_error_set = s2_set;
  assign tag_error_syndrome = s2_slot_syndrome[error_way];

  // Hold the words of a lookup repair until its replay has passed stage 1
  // Every later tag write of the held set updates the held words of its
  // macros, so the hold always matches what those macros should contain. A
  // held replay that repairs another macro keeps the macros already held.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
    end else if (s2_repair) begin
      held_valid <= 1'b1;
    end else if (s1_held) begin
      held_valid <= 1'b0;
    end
  end

  assign held_load = s2_tag_enable & {MACROS{s2_repair || (held_valid && s2_set == held_set)}};

  always_ff @(posedge clk) begin
    if (s2_repair) begin
      held_entry <= s2_entry;
      held_set <= s2_set;
      held_macros <= s2_tag_enable | (s2_held ? held_macros : '0);
      for (int way = 0; way < WAYS; way++) begin
        held_error[way] <= s2_tag_enable[way/2] ? s2_slot_error[way] || s2_slot_fatal[way]
                           : s2_held && held_error[way];
      end
    end
    for (int way = 0; way < WAYS; way++) begin
      if (held_load[way/2]) begin
        held_slot[way] <= s2_slot[way][CODEWORD_WIDTH-1:0];
      end
    end
  end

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
  assign job_address = s2_job_evict ? s2_victim_address : s2_job_read_address;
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
      end else if ((scrub_state != SCRUB_READING && scrub_stale_now) || scrub_uncorrectable) begin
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
