// LLC tile reference model

package llc_reference;
  import llc_pkg::*;

  typedef logic [FLIT_WIDTH-1:0] flit_t;
  typedef logic [LINE_WIDTH-1:0] line_t;
  typedef logic [LA_WIDTH-1:0] address_t;
  typedef logic [NODE_WIDTH-1:0] node_t;

  typedef enum int {
    WORD_CLEAN = 0,
    WORD_CORRECTED = 1,
    WORD_UNCORRECTABLE = 2
  } word_status_e;

  typedef struct {
    word_status_e status;
    logic [63:0] data;
    logic [7:0] syndrome;
  } word_result_t;

  typedef struct {
    word_status_e status;
    logic [127:0] data;
    logic [7:0] first_syndrome;
    int first_word;
  } segment_result_t;

  typedef struct {
    node_t destination;
    node_t source;
    logic [2:0] kind;
    logic [TXN_WIDTH-1:0] txn;
    address_t address;
    logic [CLASS_WIDTH-1:0] class_of_service;
    logic poison;
  } head_t;

  // ------------------------------------------------------------------
  // (72,64) code

  // The code functions carry a pragma that keeps them out of line. Inlined at every call, they
  // made the testbench too large for the C++ compiler.

  function automatic int ones(input logic [7:0] value);
    ones = 0;
    for (int position = 0; position < 8; position++) begin
      ones += int'(value[position]);
    end
  endfunction

  // List the odd-weight columns, weight 3 first, each group ascending
  function automatic logic [511:0] data_columns();
    int next;
    logic [7:0] candidate;
    next = 0;
    data_columns = '0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 256; value++) begin
        candidate = value[7:0];
        if (next < 64 && ones(candidate) == weight) begin
          data_columns[next*8 +: 8] = candidate;
          next++;
        end
      end
    end
  endfunction

  localparam logic [511:0] COLUMN_TABLE = data_columns();

  function automatic logic [7:0] column(input int data_bit);
    /* verilator no_inline_task */
    return COLUMN_TABLE[data_bit*8 +: 8];
  endfunction

  function automatic logic [7:0] encode_word(input logic [63:0] data);
    /* verilator no_inline_task */
    logic [7:0] check;
    check = 8'h00;
    for (int data_bit = 0; data_bit < 64; data_bit++) begin
      if (data[data_bit]) begin
        check = check ^ column(data_bit);
      end
    end
    return check;
  endfunction

  function automatic word_result_t decode_word(input logic [63:0] data, input logic [7:0] check);
    /* verilator no_inline_task */
    word_result_t result;
    result.data = data;
    result.syndrome = check ^ encode_word(data);
    result.status = WORD_CLEAN;
    if (result.syndrome != 8'h00) begin
      result.status = WORD_UNCORRECTABLE;

      // Flip the data bit whose column matches, or accept a check-bit error
      if (ones(result.syndrome) == 1) begin
        result.status = WORD_CORRECTED;
      end else begin
        for (int data_bit = 0; data_bit < 64; data_bit++) begin
          if (column(data_bit) == result.syndrome) begin
            result.data[data_bit] = ~data[data_bit];
            result.status = WORD_CORRECTED;
          end
        end
      end
    end
    return result;
  endfunction

  // ------------------------------------------------------------------
  // Segments and lines

  function automatic flit_t encode_segment(input logic [127:0] data);
    /* verilator no_inline_task */
    flit_t segment;
    segment[127:0] = data;
    segment[CHECK_BASE +: 8] = encode_word(data[63:0]);
    segment[CHECK_BASE+8 +: 8] = encode_word(data[127:64]);
    return segment;
  endfunction

  function automatic segment_result_t decode_segment(input flit_t segment);
    /* verilator no_inline_task */
    segment_result_t result;
    word_result_t word;
    result.status = WORD_CLEAN;
    result.first_syndrome = 8'h00;
    result.first_word = -1;
    for (int index = 0; index < 2; index++) begin
      word = decode_word(segment[64*index +: 64], segment[CHECK_BASE+8*index +: 8]);
      result.data[64*index +: 64] = word.data;
      if (word.status != WORD_CLEAN && result.first_word < 0) begin
        result.first_word = index;
        result.first_syndrome = word.syndrome;
      end
      if (word.status > result.status) begin
        result.status = word.status;
      end
    end
    return result;
  endfunction

  function automatic line_t encode_line(input logic [511:0] data);
    /* verilator no_inline_task */
    line_t line;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      line[FLIT_WIDTH*segment +: FLIT_WIDTH] = encode_segment(data[128*segment +: 128]);
    end
    return line;
  endfunction

  function automatic flit_t line_segment(input line_t line, input int segment);
    /* verilator no_inline_task */
    return line[FLIT_WIDTH*segment +: FLIT_WIDTH];
  endfunction

  // Return the corrected data and the worst word status of a line
  function automatic logic [511:0] line_data(input line_t line, output word_status_e worst);
    /* verilator no_inline_task */
    segment_result_t result;
    worst = WORD_CLEAN;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      result = decode_segment(line[FLIT_WIDTH*segment +: FLIT_WIDTH]);
      line_data[128*segment +: 128] = result.data;
      if (result.status > worst) begin
        worst = result.status;
      end
    end
  endfunction

  // Flip one stored bit of a line, data or check, counted across the line
  function automatic line_t flip_line_bit(input line_t line, input int segment, input int position);
    /* verilator no_inline_task */
    line_t flipped;
    flipped = line;
    flipped[FLIT_WIDTH*segment + position] = ~line[FLIT_WIDTH*segment + position];
    return flipped;
  endfunction

  // Give each line of memory its own pattern before any write
  function automatic logic [511:0] memory_pattern(input address_t address, input int generation);
    /* verilator no_inline_task */
    logic [63:0] state;
    logic [511:0] data;
    state = {18'h2c1b3, address} ^ (64'h9E37_79B9_7F4A_7C15 * 64'(generation + 1));
    for (int word = 0; word < 8; word++) begin
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      data[64*word +: 64] = state;
    end
    return data;
  endfunction

  // ------------------------------------------------------------------
  // Head flits

  function automatic flit_t encode_head(input head_t head);
    /* verilator no_inline_task */
    logic [127:0] fields;
    fields = '0;
    fields[HEAD_DEST0_LSB +: 8] = head.destination;
    fields[HEAD_DEST1_LSB +: 8] = head.destination;
    fields[HEAD_DEST2_LSB +: 8] = head.destination;
    fields[HEAD_TYPE_LSB +: 3] = head.kind;
    fields[HEAD_POISON_BIT] = head.poison;
    fields[HEAD_CLASS_LSB +: CLASS_WIDTH] = head.class_of_service;
    fields[HEAD_TXN_LSB +: TXN_WIDTH] = head.txn;
    fields[HEAD_SOURCE_LSB +: NODE_WIDTH] = head.source;
    fields[HEAD_LA_LSB +: LA_WIDTH] = head.address;
    return encode_segment(fields);
  endfunction

  // Read the fields of a head after correction
  function automatic head_t decode_head(input flit_t flit, output word_status_e status);
    /* verilator no_inline_task */
    segment_result_t result;
    head_t head;
    result = decode_segment(flit);
    status = result.status;
    head.destination = result.data[HEAD_DEST0_LSB +: 8];
    head.source = result.data[HEAD_SOURCE_LSB +: NODE_WIDTH];
    head.kind = result.data[HEAD_TYPE_LSB +: 3];
    head.poison = result.data[HEAD_POISON_BIT];
    head.class_of_service = result.data[HEAD_CLASS_LSB +: CLASS_WIDTH];
    head.txn = result.data[HEAD_TXN_LSB +: TXN_WIDTH];
    head.address = result.data[HEAD_LA_LSB +: LA_WIDTH];
    return head;
  endfunction

  // Bitwise vote of the three raw destination copies, as a router sees them
  function automatic node_t voted_destination(input flit_t flit);
    /* verilator no_inline_task */
    node_t copy [3];
    copy[0] = flit[HEAD_DEST0_LSB +: 8];
    copy[1] = flit[HEAD_DEST1_LSB +: 8];
    copy[2] = flit[HEAD_DEST2_LSB +: 8];
    for (int position = 0; position < 8; position++) begin
      voted_destination[position] = (copy[0][position] + copy[1][position] + copy[2][position]) >= 2;
    end
  endfunction

  // ------------------------------------------------------------------
  // Address map

  function automatic int set_of(input address_t address);
    /* verilator no_inline_task */
    return int'(address[SET_LSB +: SET_WIDTH]);
  endfunction

  function automatic logic [TAG_WIDTH-1:0] tag_of(input address_t address);
    /* verilator no_inline_task */
    return {address[LA_WIDTH-1:SET_LSB+SET_WIDTH], address[SET_LSB-1:0]};
  endfunction

  function automatic node_t memory_node(input address_t address, input int select, input logic [63:0] table_value);
    /* verilator no_inline_task */
    int index;
    index = int'((address >> select) & 46'h7);
    return table_value[8*index +: 8];
  endfunction

  // ------------------------------------------------------------------
  // Cache contents as seen at the ports

  // A way keeps its line until a refill replaces it, and is pending while a miss holds it
  typedef struct {
    bit valid;
    bit dirty;
    address_t address;
    line_t line;
    bit pending;
    address_t miss_address;
  } way_state_t;

  typedef enum int {
    LOOKUP_HIT = 0,
    LOOKUP_MISS = 1,
    LOOKUP_PARK = 2,
    LOOKUP_FORWARD = 3
  } outcome_e;

  typedef struct {
    outcome_e outcome;
    int way;
    bit victim_valid;
    bit victim_dirty;
    address_t victim_address;
    line_t victim_line;
  } lookup_t;

  function automatic bit any_set(input logic [WAYS-1:0] mask, input int low, input int span);
    /* verilator no_inline_task */
    any_set = 0;
    for (int way = low; way < low + span; way++) begin
      any_set |= mask[way];
    end
  endfunction

  class cache_model;
    way_state_t ways [SETS][WAYS];
    logic [6:0] plru [SETS];

    function new();
      reset();
    endfunction

    // Clear every way and the pseudo-LRU bits, as the post-reset sweep does
    function void reset();
      for (int set = 0; set < SETS; set++) begin
        plru[set] = 7'd0;
        for (int way = 0; way < WAYS; way++) begin
          ways[set][way].valid = 0;
          ways[set][way].dirty = 0;
          ways[set][way].address = '0;
          ways[set][way].line = '0;
          ways[set][way].pending = 0;
          ways[set][way].miss_address = '0;
        end
      end
    endfunction

    function int find(input address_t address);
      int set;
      set = set_of(address);
      for (int way = 0; way < WAYS; way++) begin
        if (ways[set][way].valid && ways[set][way].address == address) begin
          return way;
        end
      end
      return -1;
    endfunction

    // Way that an outstanding miss of this line holds, else -1
    function int find_miss(input address_t address);
      int set;
      set = set_of(address);
      for (int way = 0; way < WAYS; way++) begin
        if (ways[set][way].pending && ways[set][way].miss_address == address) begin
          return way;
        end
      end
      return -1;
    endfunction

    // Point the three tree bits on the way's path away from it
    function void touch(input int set, input int way);
      int node;
      node = 0;
      for (int level = 2; level >= 0; level--) begin
        plru[set][node] = ~way[level];
        node = 2 * node + 1 + way[level];
      end
    endfunction

    // Walk from the root, following each bit unless its side has no eligible way
    function int victim(input int set, input logic [WAYS-1:0] allowed);
      logic [WAYS-1:0] eligible;
      int node;
      int low;
      int span;
      bit go_high;
      for (int way = 0; way < WAYS; way++) begin
        eligible[way] = allowed[way] && !ways[set][way].pending;
      end
      if (eligible == '0) begin
        return -1;
      end
      node = 0;
      low = 0;
      span = WAYS;
      while (span > 1) begin
        span = span / 2;
        go_high = plru[set][node];
        if (go_high && !any_set(eligible, low + span, span)) begin
          go_high = 0;
        end else if (!go_high && !any_set(eligible, low, span)) begin
          go_high = 1;
        end
        if (go_high) begin
          low = low + span;
        end
        node = 2 * node + 1 + int'(go_high);
      end
      return low;
    endfunction

    // Park a read behind a miss of its line or a pending hit, else hit or allocate
    function lookup_t read_lookup(input address_t address, input logic [WAYS-1:0] allowed = '1);
      lookup_t result;
      int set;
      set = set_of(address);
      result.outcome = LOOKUP_PARK;
      result.victim_valid = 0;
      result.victim_dirty = 0;
      result.victim_address = '0;
      result.victim_line = '0;
      result.way = find_miss(address);
      if (result.way >= 0) begin
        return result;
      end
      result.way = find(address);
      if (result.way >= 0) begin
        if (!ways[set][result.way].pending) begin
          result.outcome = LOOKUP_HIT;
          touch(set, result.way);
        end
        return result;
      end
      result.way = victim(set, allowed);
      if (result.way < 0) begin
        return result;
      end
      result.outcome = LOOKUP_MISS;
      result.victim_valid = ways[set][result.way].valid;
      result.victim_dirty = ways[set][result.way].valid && ways[set][result.way].dirty;
      result.victim_address = ways[set][result.way].address;
      result.victim_line = ways[set][result.way].line;
      ways[set][result.way].pending = 1;
      ways[set][result.way].miss_address = address;
      touch(set, result.way);
      return result;
    endfunction

    // Park a writeback like a read, write a hit, and send a miss around to memory. A poisoned
    // writeback is never kept, and its hit invalidates the way and goes to memory like a miss.
    function lookup_t writeback_lookup(input address_t address, input line_t line, input bit poison = 0);
      lookup_t result;
      int set;
      set = set_of(address);
      result.outcome = LOOKUP_PARK;
      result.victim_valid = 0;
      result.victim_dirty = 0;
      result.victim_address = '0;
      result.victim_line = '0;
      result.way = find_miss(address);
      if (result.way >= 0) begin
        return result;
      end
      result.way = find(address);
      if (result.way < 0) begin
        result.outcome = LOOKUP_FORWARD;
        return result;
      end
      if (ways[set][result.way].pending) begin
        return result;
      end
      if (poison) begin
        result.outcome = LOOKUP_FORWARD;
        ways[set][result.way].valid = 0;
        ways[set][result.way].dirty = 0;
        return result;
      end
      result.outcome = LOOKUP_HIT;
      ways[set][result.way].dirty = 1;
      ways[set][result.way].line = line;
      touch(set, result.way);
      return result;
    endfunction

    // Install a refill in the way that its miss holds, without a touch. A poisoned refill writes
    // nothing and retires its miss.
    function int refill(input address_t address, input line_t line, input bit poison = 0);
      int set;
      int way;
      set = set_of(address);
      way = find_miss(address);
      if (way >= 0) begin
        ways[set][way].pending = 0;
        if (!poison) begin
          ways[set][way].valid = 1;
          ways[set][way].dirty = 0;
          ways[set][way].address = address;
          ways[set][way].line = line;
        end
      end
      return way;
    endfunction

    // Retire a miss without data, leaving its way with the old line and no longer pending
    function void retire(input address_t address);
      int way;
      way = find_miss(address);
      if (way >= 0) begin
        ways[set_of(address)][way].pending = 0;
      end
    endfunction

    // Replace the stored value of a line, as a scrub does
    function void store(input address_t address, input line_t line);
      int way;
      way = find(address);
      if (way >= 0) begin
        ways[set_of(address)][way].line = line;
      end
    endfunction

    function bit read_line(input address_t address, output line_t line);
      int way;
      way = find(address);
      line = '0;
      if (way < 0) begin
        return 0;
      end
      line = ways[set_of(address)][way].line;
      return 1;
    endfunction
  endclass

  // ------------------------------------------------------------------
  // Self-test of the code and the replacement order

  function automatic int self_test();
    int failures;
    logic [63:0] data;
    logic [7:0] check;
    logic [71:0] word;
    logic [71:0] twice;
    word_result_t result;
    failures = 0;

    // Check that the columns are distinct and odd
    for (int first = 0; first < 64; first++) begin
      if (ones(column(first)) % 2 == 0) failures++;
      for (int second = first + 1; second < 64; second++) begin
        if (column(first) == column(second)) failures++;
      end
    end

    // Match the specification's encoder vectors
    if (encode_word(64'h0000_0000_0000_0001) != 8'h07) failures++;
    if (encode_word(64'h8000_0000_0000_0000) != 8'h57) failures++;
    if (encode_word(64'h0123_4567_89AB_CDEF) != 8'h42) failures++;
    if (encode_word(64'hFFFF_FFFF_FFFF_FFFF) != 8'hD8) failures++;

    // Correct every single flip and detect double flips of one word
    data = 64'hDEAD_BEEF_0123_4567;
    check = encode_word(data);
    result = decode_word(data, check);
    if (result.status != WORD_CLEAN) failures++;
    for (int first = 0; first < 72; first++) begin
      word = {check, data};
      word[first] = ~word[first];
      result = decode_word(word[63:0], word[71:64]);
      if (result.status != WORD_CORRECTED || result.data != data) failures++;
      for (int second = first + 1; second < 72; second += 7) begin
        twice = word;
        twice[second] = ~twice[second];
        result = decode_word(twice[63:0], twice[71:64]);
        if (result.status != WORD_UNCORRECTABLE) failures++;
      end
    end
    failures += replacement_test();
    return failures;
  endfunction

  // Eight misses fill a swept set, and a second miss steers around a pending way
  function automatic int replacement_test();
    cache_model model;
    lookup_t result;
    int failures;
    logic [WAYS-1:0] used;
    address_t address;
    int expected_order [8];
    int victim_way;
    failures = 0;
    model = new();
    expected_order = '{0, 4, 2, 6, 1, 5, 3, 7};
    used = '0;
    for (int miss = 0; miss < WAYS; miss++) begin
      address = '0;
      address[SET_LSB +: SET_WIDTH] = 8'd3;
      address[LA_WIDTH-1:20] = 26'(miss + 1);
      result = model.read_lookup(address);
      if (result.outcome != LOOKUP_MISS || result.way != expected_order[miss]) failures++;
      used[result.way] = 1;
    end
    if (used != '1) failures++;

    // Allocate way 4, hit ways 5, 6 and 0, then miss again
    model.reset();
    for (int way = 0; way < WAYS; way++) begin
      model.ways[3][way].valid = 1;
      model.ways[3][way].address = 46'(way + 100);
    end
    model.plru[3] = 7'b0000001;
    victim_way = model.victim(3, '1);
    if (victim_way != 4) failures++;
    model.ways[3][4].pending = 1;
    model.ways[3][4].miss_address = 46'h1;
    model.touch(3, 4);
    model.touch(3, 5);
    model.touch(3, 6);
    model.touch(3, 0);
    model.ways[3][4].pending = 0;
    if (model.victim(3, '1) != 4) failures++;
    model.ways[3][4].pending = 1;
    if (model.victim(3, '1) == 4) failures++;

    // A poisoned writeback hit leaves the line absent, and a poisoned refill installs nothing
    model.reset();
    address = '0;
    address[SET_LSB +: SET_WIDTH] = 8'd5;
    result = model.read_lookup(address);
    void'(model.refill(address, '1));
    result = model.writeback_lookup(address, '0, 1);
    if (result.outcome != LOOKUP_FORWARD || model.find(address) >= 0) failures++;
    result = model.read_lookup(address);
    if (result.outcome != LOOKUP_MISS) failures++;
    void'(model.refill(address, '1, 1));
    if (model.find(address) >= 0 || model.find_miss(address) >= 0) failures++;
    return failures;
  endfunction

endpackage
