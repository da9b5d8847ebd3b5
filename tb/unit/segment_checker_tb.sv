// Segment checker testbench

`timescale 1ns/1ps

module segment_checker_tb;
  import llc_pkg::*;

  localparam int CODEWORDS = 8;
  localparam int LATENCY = 3;
  localparam int SLOTS = 16;
  localparam int QUEUE_ENTRIES = 4;

  // Fault classes of one codeword
  localparam int FAULT_NONE = 0;
  localparam int FAULT_DATA_WEIGHT3 = 1;
  localparam int FAULT_DATA_WEIGHT5 = 2;
  localparam int FAULT_CHECK = 3;
  localparam int FAULT_TWO_DATA = 4;
  localparam int FAULT_DATA_AND_CHECK = 5;
  localparam int FAULT_TWO_CHECK = 6;
  localparam int FAULT_ODD_NO_COLUMN = 7;
  localparam int FAULT_CLASSES = 8;

  logic clk = 1'b0;
  logic reset_n;
  logic read_valid;
  logic [1:0] read_kind;
  logic [2:0] read_way;
  logic [SET_WIDTH-1:0] read_set;
  logic [LINE_WIDTH-1:0] read_line;
  logic line_valid;
  logic line_kind;
  logic [LA_WIDTH-1:0] line_address;
  logic [LINE_WIDTH-1:0] line_data;
  logic scrub_enable;
  logic scrub_valid;
  logic [2:0] scrub_way;
  logic [SET_WIDTH-1:0] scrub_set;
  logic scrub_ready;
  logic scrub_drop_clear;
  logic [7:0] scrub_drop_count;
  logic array_error_valid;
  logic [2:0] array_error_kind;
  logic [1:0] array_error_segment;
  logic array_error_word;
  logic [2:0] array_error_way;
  logic [SET_WIDTH-1:0] array_error_set;
  logic [7:0] array_error_syndrome;
  logic line_error_valid;
  logic line_error_uncorrectable;
  logic [1:0] line_error_segment;
  logic line_error_word;
  logic [31:0] line_error_address;
  logic [7:0] line_error_syndrome;

  segment_checker dut (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(1'b0),
    .read_valid(read_valid),
    .read_kind(read_kind),
    .read_way(read_way),
    .read_set(read_set),
    .read_line(read_line),
    .line_valid(line_valid),
    .line_kind(line_kind),
    .line_address(line_address),
    .line_data(line_data),
    .scrub_enable(scrub_enable),
    .scrub_valid(scrub_valid),
    .scrub_way(scrub_way),
    .scrub_set(scrub_set),
    .scrub_ready(scrub_ready),
    .scrub_drop_clear(scrub_drop_clear),
    .scrub_drop_count(scrub_drop_count),
    .array_error_valid(array_error_valid),
    .array_error_kind(array_error_kind),
    .array_error_segment(array_error_segment),
    .array_error_word(array_error_word),
    .array_error_way(array_error_way),
    .array_error_set(array_error_set),
    .array_error_syndrome(array_error_syndrome),
    .line_error_valid(line_error_valid),
    .line_error_uncorrectable(line_error_uncorrectable),
    .line_error_segment(line_error_segment),
    .line_error_word(line_error_word),
    .line_error_address(line_error_address),
    .line_error_syndrome(line_error_syndrome)
  );

  always #0.5 clk = ~clk;

  // Stop a hung run
  initial begin
    #100000;
    $display("BENCH FAIL watchdog expired");
    $finish;
  end

  // Columns of the code, rebuilt here from the rule to cross-check the
  // package, and the data bits that feed each check bit
  logic [7:0] column [WORD_WIDTH];
  logic [63:0] check_row [8];

  initial begin
    int found;
    found = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int candidate = 0; candidate < 256; candidate++) begin
        if ($countones(candidate) == weight && found < WORD_WIDTH) begin
          column[found] = candidate[7:0];
          found++;
        end
      end
    end
    for (int check = 0; check < 8; check++) begin
      for (int bit_index = 0; bit_index < WORD_WIDTH; bit_index++) begin
        check_row[check][bit_index] = column[bit_index][check];
      end
    end
  end

  function automatic logic is_column(input logic [7:0] value);
    is_column = 1'b0;
    for (int bit_index = 0; bit_index < WORD_WIDTH; bit_index++) begin
      if (column[bit_index] == value) begin
        is_column = 1'b1;
      end
    end
  endfunction

  function automatic logic [7:0] encode(input logic [63:0] data);
    for (int check = 0; check < 8; check++) begin
      encode[check] = ^(data & check_row[check]);
    end
  endfunction

  function automatic logic [LINE_WIDTH-1:0] clean_line();
    logic [63:0] data;
    for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
      data = {$urandom, $urandom};
      clean_line[FLIT_WIDTH*(codeword / 2) + WORD_WIDTH*(codeword % 2) +: WORD_WIDTH] = data;
      clean_line[FLIT_WIDTH*(codeword / 2) + CHECK_BASE + 8*(codeword % 2) +: 8] = encode(data);
    end
  endfunction

  // Flip the bits of one fault class in one codeword and give the syndrome
  task automatic flip_data(inout logic [LINE_WIDTH-1:0] line, inout logic [7:0] syndrome,
                           input int codeword, input int bit_index);
    line[FLIT_WIDTH*(codeword / 2) + WORD_WIDTH*(codeword % 2) + bit_index] ^= 1'b1;
    syndrome ^= column[bit_index];
  endtask

  task automatic flip_check(inout logic [LINE_WIDTH-1:0] line, inout logic [7:0] syndrome,
                            input int codeword, input logic [7:0] pattern);
    line[FLIT_WIDTH*(codeword / 2) + CHECK_BASE + 8*(codeword % 2) +: 8] ^= pattern;
    syndrome ^= pattern;
  endtask

  task automatic inject(inout logic [LINE_WIDTH-1:0] line, output logic [7:0] syndrome,
                        input int codeword, input int fault);
    int first;
    int second;
    logic [7:0] pattern;
    syndrome = '0;
    case (fault)
      FAULT_DATA_WEIGHT3: flip_data(line, syndrome, codeword, $urandom_range(55));
      FAULT_DATA_WEIGHT5: flip_data(line, syndrome, codeword, $urandom_range(63, 56));
      FAULT_CHECK: flip_check(line, syndrome, codeword, 8'd1 << $urandom_range(7));
      FAULT_TWO_DATA: begin
        first = $urandom_range(63);
        second = (first + 1 + $urandom_range(62)) % 64;
        flip_data(line, syndrome, codeword, first);
        flip_data(line, syndrome, codeword, second);
      end
      FAULT_DATA_AND_CHECK: begin
        flip_data(line, syndrome, codeword, $urandom_range(63));
        flip_check(line, syndrome, codeword, 8'd1 << $urandom_range(7));
      end
      FAULT_TWO_CHECK: begin
        first = $urandom_range(7);
        second = (first + 1 + $urandom_range(6)) % 8;
        flip_check(line, syndrome, codeword, (8'd1 << first) | (8'd1 << second));
      end
      FAULT_ODD_NO_COLUMN: begin
        // Five or seven check bits whose pattern is no column
        pattern = 8'($urandom);
        while (!(($countones(pattern) == 5 || $countones(pattern) == 7) && !is_column(pattern))) begin
          pattern = 8'($urandom);
        end
        flip_check(line, syndrome, codeword, pattern);
      end
      default: begin
      end
    endcase
  endtask

  function automatic logic fault_correctable(input int fault);
    fault_correctable = fault == FAULT_DATA_WEIGHT3 || fault == FAULT_DATA_WEIGHT5 || fault == FAULT_CHECK;
  endfunction

  // Expected events, by the cycle in which they must appear
  int cycle = 0;
  logic expect_array [SLOTS];
  logic [2:0] expect_array_kind [SLOTS];
  logic [2:0] expect_array_first [SLOTS];
  logic [7:0] expect_array_syndrome [SLOTS];
  logic [2:0] expect_array_way [SLOTS];
  logic [7:0] expect_array_set [SLOTS];
  logic expect_scrub [SLOTS];
  logic expect_line [SLOTS];
  logic expect_line_uncorrectable [SLOTS];
  logic [2:0] expect_line_first [SLOTS];
  logic [7:0] expect_line_syndrome [SLOTS];
  logic [31:0] expect_line_address [SLOTS];

  // Reference scrub queue
  logic [10:0] queue [$];
  int expected_drops = 0;
  logic push_pending = 1'b0;
  logic [10:0] push_request;

  int errors = 0;
  int array_events = 0;
  int line_events = 0;
  int scrubs_popped = 0;
  int drops_seen = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // Check the outputs after each edge
  always @(posedge clk) begin
    int slot;
    logic pop;
    logic duplicate;
    #0.1;
    cycle++;
    slot = cycle % SLOTS;
    if (reset_n) begin
      if (array_error_valid !== expect_array[slot]) begin
        fail($sformatf("array event %b, expected %b", array_error_valid, expect_array[slot]));
      end else if (array_error_valid) begin
        array_events++;
        if (array_error_kind !== expect_array_kind[slot] ||
            {array_error_segment, array_error_word} !== expect_array_first[slot] ||
            array_error_syndrome !== expect_array_syndrome[slot] ||
            array_error_way !== expect_array_way[slot] || array_error_set !== expect_array_set[slot]) begin
          fail($sformatf("array event kind %0d word %0d syndrome %h way %0d set %0d, expected %0d %0d %h %0d %0d",
                         array_error_kind, {array_error_segment, array_error_word}, array_error_syndrome,
                         array_error_way, array_error_set, expect_array_kind[slot], expect_array_first[slot],
                         expect_array_syndrome[slot], expect_array_way[slot], expect_array_set[slot]));
        end
      end
      if (line_error_valid !== expect_line[slot]) begin
        fail($sformatf("line event %b, expected %b", line_error_valid, expect_line[slot]));
      end else if (line_error_valid) begin
        line_events++;
        if (line_error_uncorrectable !== expect_line_uncorrectable[slot] ||
            {line_error_segment, line_error_word} !== expect_line_first[slot] ||
            line_error_syndrome !== expect_line_syndrome[slot] ||
            line_error_address !== expect_line_address[slot]) begin
          fail($sformatf("line event %b word %0d syndrome %h address %h, expected %b %0d %h %h",
                         line_error_uncorrectable, {line_error_segment, line_error_word}, line_error_syndrome,
                         line_error_address, expect_line_uncorrectable[slot], expect_line_first[slot],
                         expect_line_syndrome[slot], expect_line_address[slot]));
        end
      end

      // Step the reference queue: pop, then the push registered an edge ago
      pop = queue.size() > 0 && scrub_ready;
      if (pop) begin
        scrubs_popped++;
      end
      if (scrub_drop_clear) begin
        expected_drops = 0;
      end
      if (push_pending) begin
        duplicate = 1'b0;
        foreach (queue[index]) begin
          if (queue[index] == push_request) begin
            duplicate = 1'b1;
          end
        end
        if (pop) begin
          void'(queue.pop_front());
        end
        if (!duplicate) begin
          if (queue.size() < QUEUE_ENTRIES) begin
            queue.push_back(push_request);
          end else begin
            drops_seen++;
            if (expected_drops < 255) begin
              expected_drops++;
            end
          end
        end
      end else if (pop) begin
        void'(queue.pop_front());
      end
      push_pending = expect_scrub[slot];
      push_request = {expect_array_way[slot], expect_array_set[slot]};

      if (scrub_valid !== (queue.size() > 0)) begin
        fail($sformatf("scrub valid %b with %0d queued", scrub_valid, queue.size()));
      end else if (scrub_valid && {scrub_way, scrub_set} !== queue[0]) begin
        fail($sformatf("scrub head %h, expected %h", {scrub_way, scrub_set}, queue[0]));
      end
      if (scrub_drop_count !== 8'(expected_drops)) begin
        fail($sformatf("drop count %0d, expected %0d", scrub_drop_count, expected_drops));
      end
    end
    expect_array[slot] = 1'b0;
    expect_scrub[slot] = 1'b0;
    expect_line[slot] = 1'b0;
  end

  // Drive one cycle of inputs, between edges
  task automatic drive_cycle(input logic array_valid, input logic [1:0] kind, input int array_fault_a,
                             input int array_word_a, input int array_fault_b, input int array_word_b,
                             input logic incoming_valid, input int line_fault_a, input int line_word_a,
                             input int line_fault_b, input int line_word_b);
    logic [LINE_WIDTH-1:0] line;
    logic [CODEWORDS-1:0][7:0] syndrome;
    logic [CODEWORDS-1:0] correctable;
    logic [7:0] fault_syndrome;
    int slot;
    logic any_error;
    logic any_uncorrectable;
    int first;

    // Keep two faults of one line in different codewords
    if (array_word_b == array_word_a) begin
      array_word_b = (array_word_a + 1) % CODEWORDS;
    end
    if (line_word_b == line_word_a) begin
      line_word_b = (line_word_a + 1) % CODEWORDS;
    end

    @(negedge clk);
    slot = (cycle + LATENCY) % SLOTS;

    read_valid = array_valid;
    read_kind = kind;
    read_way = 3'($urandom);
    read_set = 8'($urandom);
    line = clean_line();
    for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
      syndrome[codeword] = '0;
      correctable[codeword] = 1'b1;
    end
    inject(line, fault_syndrome, array_word_a, array_fault_a);
    syndrome[array_word_a] = fault_syndrome;
    correctable[array_word_a] = fault_correctable(array_fault_a);
    if (array_fault_b != FAULT_NONE) begin
      inject(line, fault_syndrome, array_word_b, array_fault_b);
      syndrome[array_word_b] = fault_syndrome;
      correctable[array_word_b] = fault_correctable(array_fault_b);
    end
    read_line = array_valid ? line : clean_line();
    any_error = 1'b0;
    any_uncorrectable = 1'b0;
    first = 0;
    for (int codeword = CODEWORDS - 1; codeword >= 0; codeword--) begin
      if (syndrome[codeword] != '0) begin
        any_error = 1'b1;
        any_uncorrectable |= !correctable[codeword];
        first = codeword;
      end
    end
    if (array_valid && any_error && kind != READ_SCRUB) begin
      expect_array[slot] = 1'b1;
      expect_array_kind[slot] = kind == READ_VERIFY ? 3'd3 : any_uncorrectable ? 3'd2 : 3'd1;
      expect_array_first[slot] = 3'(first);
      expect_array_syndrome[slot] = syndrome[first];
      expect_array_way[slot] = read_way;
      expect_array_set[slot] = read_set;
      expect_scrub[slot] = (kind == READ_RESPONSE || kind == READ_VICTIM) && !any_uncorrectable && scrub_enable;
    end

    line_valid = incoming_valid;
    line_kind = 1'($urandom);
    line_address = {14'($urandom), $urandom};
    line = clean_line();
    for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
      syndrome[codeword] = '0;
      correctable[codeword] = 1'b1;
    end
    inject(line, fault_syndrome, line_word_a, line_fault_a);
    syndrome[line_word_a] = fault_syndrome;
    correctable[line_word_a] = fault_correctable(line_fault_a);
    if (line_fault_b != FAULT_NONE) begin
      inject(line, fault_syndrome, line_word_b, line_fault_b);
      syndrome[line_word_b] = fault_syndrome;
      correctable[line_word_b] = fault_correctable(line_fault_b);
    end
    line_data = line;
    any_error = 1'b0;
    any_uncorrectable = 1'b0;
    first = 0;
    for (int codeword = CODEWORDS - 1; codeword >= 0; codeword--) begin
      if (syndrome[codeword] != '0) begin
        any_error = 1'b1;
        any_uncorrectable |= !correctable[codeword];
        first = codeword;
      end
    end
    if (incoming_valid && any_error) begin
      expect_line[slot] = 1'b1;
      expect_line_uncorrectable[slot] = any_uncorrectable;
      expect_line_first[slot] = 3'(first);
      expect_line_syndrome[slot] = syndrome[first];
      expect_line_address[slot] = line_address[31:0];
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      drive_cycle(1'b0, READ_RESPONSE, FAULT_NONE, 0, FAULT_NONE, 0, 1'b0, FAULT_NONE, 0, FAULT_NONE, 0);
    end
  endtask

  task automatic array_read(input logic [1:0] kind, input int fault, input int codeword);
    drive_cycle(1'b1, kind, fault, codeword, FAULT_NONE, 0, 1'b0, FAULT_NONE, 0, FAULT_NONE, 0);
  endtask

  task automatic incoming_line(input int fault, input int codeword);
    drive_cycle(1'b0, READ_RESPONSE, FAULT_NONE, 0, FAULT_NONE, 0, 1'b1, fault, codeword, FAULT_NONE, 0);
  endtask

  // Drive a correctable read of a chosen line for the queue tests
  task automatic scrub_read(input logic [2:0] way, input logic [7:0] set);
    logic [LINE_WIDTH-1:0] line;
    logic [7:0] syndrome;
    int slot;
    @(negedge clk);
    slot = (cycle + LATENCY) % SLOTS;
    line = clean_line();
    read_valid = 1'b1;
    read_kind = READ_RESPONSE;
    read_way = way;
    read_set = set;
    line_valid = 1'b0;
    expect_array[slot] = 1'b1;
    expect_array_kind[slot] = 3'd1;
    expect_array_first[slot] = 3'd5;
    inject(line, syndrome, 5, FAULT_DATA_WEIGHT3);
    expect_array_syndrome[slot] = syndrome;
    expect_array_way[slot] = way;
    expect_array_set[slot] = set;
    expect_scrub[slot] = scrub_enable;
    read_line = line;
  endtask

  // Drive scrub_ready from a ready rate, in percent
  int ready_percent = 50;

  always @(negedge clk) begin
    scrub_ready <= $urandom_range(99) < ready_percent;
  end

  initial begin
    logic [7:0] pattern;
    logic [1:0] kinds [4];
    kinds[0] = READ_RESPONSE;
    kinds[1] = READ_VICTIM;
    kinds[2] = READ_SCRUB;
    kinds[3] = READ_VERIFY;
    for (int slot = 0; slot < SLOTS; slot++) begin
      expect_array[slot] = 1'b0;
      expect_scrub[slot] = 1'b0;
      expect_line[slot] = 1'b0;
    end
    reset_n = 1'b0;
    read_valid = 1'b0;
    line_valid = 1'b0;
    scrub_enable = 1'b1;
    scrub_drop_clear = 1'b0;
    read_kind = '0;
    read_way = '0;
    read_set = '0;
    read_line = '0;
    line_kind = 1'b0;
    line_address = '0;
    line_data = '0;
    repeat (4) @(negedge clk);
    #0.2;

    // Cross-check the code against the package
    for (int bit_index = 0; bit_index < WORD_WIDTH; bit_index++) begin
      if (column[bit_index] !== WORD_COLUMN[8*bit_index +: 8]) begin
        fail($sformatf("column %0d is %h in the package, %h by the rule", bit_index,
                       WORD_COLUMN[8*bit_index +: 8], column[bit_index]));
      end
    end
    reset_n = 1'b1;

    // Every fault class in every codeword, for each read kind
    for (int kind_index = 0; kind_index < 4; kind_index++) begin
      $display("segment_checker_tb: read kind %0d, every codeword and fault class", kinds[kind_index]);
      for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
        for (int fault = 0; fault < FAULT_CLASSES; fault++) begin
          array_read(kinds[kind_index], fault, codeword);
          idle($urandom_range(1));
        end
      end
    end

    $display("segment_checker_tb: incoming lines, every codeword and fault class");
    for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
      for (int fault = 0; fault < FAULT_CLASSES; fault++) begin
        incoming_line(fault, codeword);
        idle($urandom_range(1));
      end
    end

    // Faults in two codewords, with reads and lines in the same cycles
    $display("segment_checker_tb: two faulty codewords, reads and lines together");
    for (int trial = 0; trial < 400; trial++) begin
      drive_cycle($urandom_range(3) != 0, kinds[$urandom_range(3)],
                  $urandom_range(FAULT_CLASSES - 1), $urandom_range(7),
                  $urandom_range(1) ? $urandom_range(FAULT_CLASSES - 1) : FAULT_NONE, $urandom_range(7),
                  $urandom_range(1), $urandom_range(FAULT_CLASSES - 1), $urandom_range(7),
                  $urandom_range(1) ? $urandom_range(FAULT_CLASSES - 1) : FAULT_NONE, $urandom_range(7));
    end
    idle(8);

    // Fill the queue with the head stalled, with duplicates and drops
    $display("segment_checker_tb: scrub queue duplicates and drops");
    ready_percent = 0;
    idle(12);
    scrub_read(3'd2, 8'd17);
    scrub_read(3'd2, 8'd17);
    idle(2);
    scrub_read(3'd2, 8'd17);
    scrub_read(3'd5, 8'd17);
    scrub_read(3'd2, 8'd18);
    scrub_read(3'd7, 8'd200);
    scrub_read(3'd0, 8'd0);
    scrub_read(3'd1, 8'd1);
    scrub_read(3'd5, 8'd17);
    scrub_read(3'd6, 8'd6);
    idle(6);
    if (queue.size() != QUEUE_ENTRIES || expected_drops != 3) begin
      fail($sformatf("queue test left %0d queued and %0d drops, expected 4 and 3", queue.size(), expected_drops));
    end

    // Clear the drop count
    @(negedge clk);
    scrub_drop_clear = 1'b1;
    @(negedge clk);
    scrub_drop_clear = 1'b0;
    idle(3);

    // Drain in order
    ready_percent = 100;
    idle(8);

    // Reads with scrubbing disabled queue nothing
    $display("segment_checker_tb: scrubbing disabled");
    scrub_enable = 1'b0;
    for (int trial = 0; trial < 20; trial++) begin
      scrub_read(3'($urandom), 8'($urandom));
    end
    idle(6);
    scrub_enable = 1'b1;

    // Random traffic with a slow scrub consumer
    $display("segment_checker_tb: random traffic with a slow consumer");
    ready_percent = 20;
    for (int trial = 0; trial < 600; trial++) begin
      if ($urandom_range(3) == 0) begin
        scrub_read(3'($urandom_range(3)), 8'($urandom_range(3)));
      end else begin
        drive_cycle($urandom_range(1), kinds[$urandom_range(3)], $urandom_range(3), $urandom_range(7),
                    FAULT_NONE, 0, $urandom_range(1), $urandom_range(FAULT_CLASSES - 1), $urandom_range(7),
                    FAULT_NONE, 0);
      end
    end
    ready_percent = 100;
    idle(12);

    // Reset with work in flight, then read in the first cycle after
    $display("segment_checker_tb: reset in mid-traffic");
    ready_percent = 0;
    for (int trial = 0; trial < 6; trial++) begin
      scrub_read(3'(trial), 8'd9);
    end
    @(negedge clk);
    reset_n = 1'b0;
    read_valid = 1'b0;
    line_valid = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      expect_array[slot] = 1'b0;
      expect_scrub[slot] = 1'b0;
      expect_line[slot] = 1'b0;
    end
    queue.delete();
    expected_drops = 0;
    push_pending = 1'b0;
    repeat (3) @(negedge clk);
    #0.2;
    if (scrub_valid !== 1'b0 || array_error_valid !== 1'b0 || line_error_valid !== 1'b0 || scrub_drop_count !== 8'd0) begin
      fail("outputs not cleared by reset");
    end
    reset_n = 1'b1;
    ready_percent = 100;
    scrub_read(3'd4, 8'd44);
    incoming_line(FAULT_TWO_DATA, 6);
    idle(10);

    $display("segment_checker_tb: %0d array events, %0d line events, %0d scrubs popped, %0d drops",
             array_events, line_events, scrubs_popped, drops_seen);
    if (array_events < 300 || line_events < 300 || scrubs_popped < 50 || drops_seen < 3) begin
      fail("too little was exercised");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
