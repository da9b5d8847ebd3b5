// Segment checker

module segment_checker
  import llc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  // Array reads, in the cycle of the bank's read data
  input  logic read_valid,
  input  logic [1:0] read_kind,
  input  logic [2:0] read_way,
  input  logic [SET_WIDTH-1:0] read_set,
  input  logic [LINE_WIDTH-1:0] read_line,

  // Incoming lines
  input  logic line_valid,
  input  logic line_kind,
  input  logic [LA_WIDTH-1:0] line_address,
  input  logic [LINE_WIDTH-1:0] line_data,

  // Scrub requests
  input  logic scrub_enable,
  output logic scrub_valid,
  output logic [2:0] scrub_way,
  output logic [SET_WIDTH-1:0] scrub_set,
  input  logic scrub_ready,
  input  logic scrub_drop_clear,
  output logic [7:0] scrub_drop_count,
  output logic scrub_uncorrectable,

  // Array read errors
  output logic array_error_valid,
  output logic [2:0] array_error_kind,
  output logic [1:0] array_error_segment,
  output logic array_error_word,
  output logic [2:0] array_error_way,
  output logic [SET_WIDTH-1:0] array_error_set,
  output logic [CHECK_WIDTH-1:0] array_error_syndrome,

  // Incoming line errors
  output logic line_error_valid,
  output logic line_error_uncorrectable,
  output logic [1:0] line_error_segment,
  output logic line_error_word,
  output logic [31:0] line_error_address,
  output logic [CHECK_WIDTH-1:0] line_error_syndrome
);

  localparam int CODEWORDS = 2 * SEGMENTS;

  localparam logic [2:0] KIND_CORRECTED = 3'd1;
  localparam logic [2:0] KIND_UNCORRECTED = 3'd2;
  localparam logic [2:0] KIND_HARD = 3'd3;

  // Syndromes of the eight codewords of a line
  function automatic logic [CODEWORDS-1:0][CHECK_WIDTH-1:0] line_syndromes(input logic [LINE_WIDTH-1:0] line);
    for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
      line_syndromes[codeword] =
        line[FLIT_WIDTH*(codeword / 2) + CHECK_BASE + CHECK_WIDTH*(codeword % 2) +: CHECK_WIDTH] ^
        word_check(line[FLIT_WIDTH*(codeword / 2) + WORD_WIDTH*(codeword % 2) +: WORD_WIDTH]);
    end
  endfunction

  // A single flipped bit gives its own column or a one-hot syndrome
  function automatic logic single_error(input logic [CHECK_WIDTH-1:0] syndrome);
    single_error = syndrome != '0 && (syndrome & (syndrome - 1'b1)) == '0;
    for (int bit_index = 0; bit_index < WORD_WIDTH; bit_index++) begin
      if (syndrome == WORD_COLUMN[CHECK_WIDTH*bit_index +: CHECK_WIDTH]) begin
        single_error = 1'b1;
      end
    end
  endfunction

  // Array path

  logic array_gated_clk;
  logic array_syndrome_clk;
  logic array_valid_0;
  logic [1:0] array_kind_0;
  logic [2:0] array_way_0;
  logic [SET_WIDTH-1:0] array_set_0;
  logic [LINE_WIDTH-1:0] array_line_0;
  logic array_valid_1;
  logic [1:0] array_kind_1;
  logic [2:0] array_way_1;
  logic [SET_WIDTH-1:0] array_set_1;
  logic [CODEWORDS-1:0][CHECK_WIDTH-1:0] array_syndrome_1;
  logic [CODEWORDS-1:0] array_failing;
  logic [CODEWORDS-1:0] array_single;
  logic array_any_error;
  logic array_any_uncorrectable;
  logic [2:0] array_first;
  logic array_report;
  logic [2:0] array_kind;
  logic array_scrub;
  logic scrub_push;
  logic [2:0] scrub_push_way;
  logic [SET_WIDTH-1:0] scrub_push_set;

  // Capture the read
  clock_gate u_array_capture_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(scan_en),
    .gated_clk(array_gated_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      array_valid_0 <= 1'b0;
      array_valid_1 <= 1'b0;
    end else begin
      array_valid_0 <= read_valid;
      array_valid_1 <= array_valid_0;
    end
  end

  always_ff @(posedge array_gated_clk) begin
    array_kind_0 <= read_kind;
    array_way_0 <= read_way;
    array_set_0 <= read_set;
    array_line_0 <= read_line;
  end

  // Compute the syndromes
  clock_gate u_array_syndrome_gate (
    .clk(clk),
    .enable(array_valid_0),
    .test_enable(scan_en),
    .gated_clk(array_syndrome_clk)
  );

  always_ff @(posedge array_syndrome_clk) begin
    array_kind_1 <= array_kind_0;
    array_way_1 <= array_way_0;
    array_set_1 <= array_set_0;
    array_syndrome_1 <= line_syndromes(array_line_0);
  end

  // Classify the codewords
  always_comb begin
    array_first = '0;
    for (int codeword = CODEWORDS - 1; codeword >= 0; codeword--) begin
      array_failing[codeword] = array_syndrome_1[codeword] != '0;
      array_single[codeword] = single_error(array_syndrome_1[codeword]);
      if (array_failing[codeword]) begin
        array_first = 3'(codeword);
      end
    end
    array_any_error = |array_failing;
    array_any_uncorrectable = |(array_failing & ~array_single);
  end

  // Apply the rules of each read kind
  always_comb begin
    array_report = 1'b0;
    array_kind = KIND_CORRECTED;
    array_scrub = 1'b0;
    case (array_kind_1)
      READ_RESPONSE, READ_VICTIM: begin
        array_report = array_any_error;
        array_kind = array_any_uncorrectable ? KIND_UNCORRECTED : KIND_CORRECTED;
        array_scrub = array_any_error && !array_any_uncorrectable && scrub_enable;
      end
      READ_VERIFY: begin
        array_report = array_any_error;
        array_kind = KIND_HARD;
      end
      default: begin
        array_report = 1'b0;
      end
    endcase
  end

  // Register the array event
  // A scrub reread that holds an uncorrectable codeword is flagged without an
  // event, so that the tag pipeline cancels a rewrite that could not correct it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      array_error_valid <= 1'b0;
      scrub_push <= 1'b0;
      scrub_uncorrectable <= 1'b0;
    end else begin
      array_error_valid <= array_valid_1 && array_report;
      scrub_push <= array_valid_1 && array_scrub;
      scrub_uncorrectable <= array_valid_1 && array_kind_1 == READ_SCRUB && array_any_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    if (array_valid_1) begin
      array_error_kind <= array_kind;
      array_error_segment <= array_first[2:1];
      array_error_word <= array_first[0];
      array_error_way <= array_way_1;
      array_error_set <= array_set_1;
      array_error_syndrome <= array_syndrome_1[array_first];
      scrub_push_way <= array_way_1;
      scrub_push_set <= array_set_1;
    end
  end

  scrub_queue u_scrub_queue (
    .clk(clk),
    .reset_n(reset_n),
    .push_valid(scrub_push),
    .push_way(scrub_push_way),
    .push_set(scrub_push_set),
    .pop_valid(scrub_valid),
    .pop_way(scrub_way),
    .pop_set(scrub_set),
    .pop_ready(scrub_ready),
    .drop_clear(scrub_drop_clear),
    .drop_count(scrub_drop_count)
  );

  // Incoming line path

  logic line_gated_clk;
  logic line_syndrome_clk;
  logic line_valid_0;
  logic [31:0] line_address_0;
  logic [LINE_WIDTH-1:0] line_data_0;
  logic line_valid_1;
  logic [31:0] line_address_1;
  logic [CODEWORDS-1:0][CHECK_WIDTH-1:0] line_syndrome_1;
  logic [CODEWORDS-1:0] line_failing;
  logic [CODEWORDS-1:0] line_single;
  logic line_any_error;
  logic line_any_uncorrectable;
  logic [2:0] line_first;

  // Capture the line. Its kind is not part of the record.
  clock_gate u_line_capture_gate (
    .clk(clk),
    .enable(line_valid),
    .test_enable(scan_en),
    .gated_clk(line_gated_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_valid_0 <= 1'b0;
      line_valid_1 <= 1'b0;
    end else begin
      line_valid_0 <= line_valid;
      line_valid_1 <= line_valid_0;
    end
  end

  always_ff @(posedge line_gated_clk) begin
    line_address_0 <= line_address[31:0];
    line_data_0 <= line_data;
  end

  // Compute the syndromes
  clock_gate u_line_syndrome_gate (
    .clk(clk),
    .enable(line_valid_0),
    .test_enable(scan_en),
    .gated_clk(line_syndrome_clk)
  );

  always_ff @(posedge line_syndrome_clk) begin
    line_address_1 <= line_address_0;
    line_syndrome_1 <= line_syndromes(line_data_0);
  end

  // Classify the codewords
  always_comb begin
    line_first = '0;
    for (int codeword = CODEWORDS - 1; codeword >= 0; codeword--) begin
      line_failing[codeword] = line_syndrome_1[codeword] != '0;
      line_single[codeword] = single_error(line_syndrome_1[codeword]);
      if (line_failing[codeword]) begin
        line_first = 3'(codeword);
      end
    end
    line_any_error = |line_failing;
    line_any_uncorrectable = |(line_failing & ~line_single);
  end

  // Register the line event
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_error_valid <= 1'b0;
    end else begin
      line_error_valid <= line_valid_1 && line_any_error;
    end
  end

  always_ff @(posedge clk) begin
    if (line_valid_1) begin
      line_error_uncorrectable <= line_any_uncorrectable;
      line_error_segment <= line_first[2:1];
      line_error_word <= line_first[0];
      line_error_address <= line_address_1;
      line_error_syndrome <= line_syndrome_1[line_first];
    end
  end

endmodule
