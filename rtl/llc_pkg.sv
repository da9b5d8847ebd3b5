// LLC tile package

package llc_pkg;

  // Sizing
  localparam int BUFFER_DEPTH = 4;
  localparam int EJECT_DEPTH = 4;
  localparam int COUNT_WIDTH = $clog2(BUFFER_DEPTH + 1);
  localparam int EJECT_COUNT_WIDTH = $clog2(EJECT_DEPTH + 1);
  localparam int MISS_ENTRIES = 8;
  localparam int WAYS = 8;
  localparam int SETS = 256;
  localparam int CLASSES = 16;
  localparam int SCAN_CHAINS = 16;

  // Router ports
  localparam int PORTS = 5;
  localparam int LINKS = 4;
  localparam int PORT_NORTH = 0;
  localparam int PORT_SOUTH = 1;
  localparam int PORT_EAST = 2;
  localparam int PORT_WEST = 3;
  localparam int PORT_LOCAL = 4;
  localparam int VCS = 2;

  // Flit and segment
  localparam int FLIT_WIDTH = 144;
  localparam int WORD_WIDTH = 64;
  localparam int CHECK_WIDTH = 8;
  localparam int SEGMENT_DATA_WIDTH = 128;
  localparam int SEGMENT_CHECK_WIDTH = 16;
  localparam int SEGMENTS = 4;
  localparam int LINE_WIDTH = SEGMENTS * FLIT_WIDTH;

  // A flit or segment holds two (72,64) codewords. Data word k is
  // flit[64k+63:64k] and its check byte is flit[128+8k+7:128+8k].
  localparam int CHECK_BASE = 128;

  // Line address and cache indexing
  localparam int LA_WIDTH = 46;
  localparam int SET_LSB = 6;
  localparam int SET_WIDTH = 8;
  localparam int TAG_WIDTH = 38;
  localparam int NODE_WIDTH = 8;
  localparam int TXN_WIDTH = 8;
  localparam int CLASS_WIDTH = 4;

  // Head flit fields, bit positions in the 144-bit flit
  localparam int HEAD_DEST0_LSB = 0;
  localparam int HEAD_DEST1_LSB = 8;
  localparam int HEAD_TYPE_LSB = 16;
  localparam int HEAD_POISON_BIT = 19;
  localparam int HEAD_CLASS_LSB = 20;
  localparam int HEAD_TXN_LSB = 24;
  localparam int HEAD_SOURCE_LSB = 32;
  localparam int HEAD_DEST2_LSB = 64;
  localparam int HEAD_LA_LSB = 72;

  // Packet types
  localparam logic [2:0] TYPE_READ = 3'd0;
  localparam logic [2:0] TYPE_WRITEBACK = 3'd1;
  localparam logic [2:0] TYPE_RESPONSE = 3'd2;
  localparam logic [2:0] TYPE_MEMORY_READ = 3'd3;
  localparam logic [2:0] TYPE_MEMORY_WRITEBACK = 3'd4;
  localparam logic [2:0] TYPE_REFILL = 3'd5;

  // Tag slot, 64 bits, two slots to a tag macro word
  localparam int TAG_VALID_BIT = 38;
  localparam int TAG_DIRTY_BIT = 39;
  localparam int TAG_SPARE_LSB = 40;
  localparam int TAG_DATA_WIDTH = 44;
  localparam int TAG_CHECK_WIDTH = 7;
  localparam int TAG_SLOT_WIDTH = 64;

  // Array read kinds seen by the segment checker
  localparam logic [1:0] READ_RESPONSE = 2'd0;
  localparam logic [1:0] READ_VICTIM = 2'd1;
  localparam logic [1:0] READ_SCRUB = 2'd2;
  localparam logic [1:0] READ_VERIFY = 2'd3;

  // Incoming line kinds seen by the segment checker
  localparam logic LINE_WRITEBACK = 1'b0;
  localparam logic LINE_REFILL = 1'b1;

  // Packet jobs from the tag pipeline to the network interface
  localparam logic [1:0] JOB_RESPONSE = 2'd0;
  localparam logic [1:0] JOB_EVICT = 2'd1;
  localparam logic [1:0] JOB_FORWARD = 2'd2;
  localparam logic [1:0] JOB_SCRUB = 2'd3;

  // Line buffer that drives the data bank's write line
  localparam logic [1:0] LINE_REFILL_BUFFER = 2'd0;
  localparam logic [1:0] LINE_WRITEBACK_BUFFER = 2'd1;
  localparam logic [1:0] LINE_RESPONSE_BUFFER0 = 2'd2;
  localparam logic [1:0] LINE_RESPONSE_BUFFER1 = 2'd3;

  // Miss queue entry states
  localparam logic [2:0] MISS_FREE = 3'd0;
  localparam logic [2:0] MISS_SEND = 3'd1;
  localparam logic [2:0] MISS_WAIT = 3'd2;
  localparam logic [2:0] MISS_READY = 3'd3;
  localparam logic [2:0] MISS_PARKED = 3'd4;
  localparam logic [2:0] MISS_POISON = 3'd5;
  localparam logic [2:0] MISS_ISSUED = 3'd6;
  localparam logic [2:0] MISS_SETTLE = 3'd7;

  // Register word addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_MISS_TIMEOUT = 8'h02;
  localparam logic [7:0] REG_MEMORY_SELECT = 8'h03;
  localparam logic [7:0] REG_MEMORY_NODE_LOW = 8'h04;
  localparam logic [7:0] REG_MEMORY_NODE_HIGH = 8'h05;
  localparam logic [7:0] REG_ERROR_COUNTS = 8'h10;
  localparam logic [7:0] REG_ERROR_STATUS = 8'h11;
  localparam logic [7:0] REG_ERROR_ADDRESS = 8'h12;
  localparam logic [7:0] REG_ERROR_SYNDROME = 8'h13;
  localparam logic [7:0] REG_ERROR_CLEAR = 8'h14;
  localparam logic [7:0] REG_SCRUB_DROPS = 8'h15;
  localparam logic [7:0] REG_LINK_STATUS = 8'h18;
  localparam logic [7:0] REG_CLASS_MASK_BASE = 8'h40;
  localparam logic [7:0] REG_CLASS_COUNT_BASE = 8'h50;
  localparam logic [31:0] TILE_ID = 32'h4C4C_0001;

  // Cycles of silence on the links after the main reset ends
  localparam int RESET_QUIET_CYCLES = 4;

  // Check-bit columns of the (72,64) code. The column of data bit i is the
  // i-th value of weight 3, then of weight 5, in ascending order.
  function automatic logic [511:0] word_columns();
    int found;
    found = 0;
    word_columns = '0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int candidate = 0; candidate < 256; candidate++) begin
        if ($countones(candidate[7:0]) == weight && found < 64) begin
          word_columns[8*found +: 8] = candidate[7:0];
          found++;
        end
      end
    end
  endfunction

  localparam logic [511:0] WORD_COLUMN = word_columns();

  // Check-bit columns of the (51,44) tag code, by the same rule on 7 bits
  function automatic logic [307:0] tag_columns();
    int found;
    found = 0;
    tag_columns = '0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int candidate = 0; candidate < 128; candidate++) begin
        if ($countones(candidate[6:0]) == weight && found < 44) begin
          tag_columns[7*found +: 7] = candidate[6:0];
          found++;
        end
      end
    end
  endfunction

  localparam logic [307:0] TAG_COLUMN = tag_columns();

  // Encode one 64-bit word
  function automatic logic [7:0] word_check(input logic [63:0] data);
    word_check = '0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (data[bit_index]) begin
        word_check = word_check ^ WORD_COLUMN[8*bit_index +: 8];
      end
    end
  endfunction

  // Encode one 44-bit tag slot
  function automatic logic [6:0] tag_check(input logic [43:0] data);
    tag_check = '0;
    for (int bit_index = 0; bit_index < 44; bit_index++) begin
      if (data[bit_index]) begin
        tag_check = tag_check ^ TAG_COLUMN[7*bit_index +: 7];
      end
    end
  endfunction

  // Index of the memory controller that serves a line
  // The index is an AND-OR over the decoded select, which is static, so that
  // the address passes a shallow tree and not a six-level shifter.
  function automatic logic [2:0] memory_index(input logic [LA_WIDTH-1:0] address, input logic [5:0] select);
    logic [LA_WIDTH+1:0] padded;
    padded = {2'b00, address};
    memory_index = '0;
    for (int position = 0; position < LA_WIDTH; position++) begin
      memory_index = memory_index | (select == 6'(position) ? padded[position +: 3] : 3'b000);
    end
  endfunction

  // Majority of the three destination copies
  function automatic logic [7:0] head_destination(input logic [FLIT_WIDTH-1:0] flit);
    logic [7:0] first;
    logic [7:0] second;
    logic [7:0] third;
    first = flit[HEAD_DEST0_LSB +: 8];
    second = flit[HEAD_DEST1_LSB +: 8];
    third = flit[HEAD_DEST2_LSB +: 8];
    head_destination = (first & second) | (first & third) | (second & third);
  endfunction

endpackage
