// Error counts and record

module error_log
  import llc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  // Array read errors
  input  logic array_error_valid,
  input  logic [2:0] array_error_kind,
  input  logic [1:0] array_error_segment,
  input  logic array_error_word,
  input  logic [2:0] array_error_way,
  input  logic [SET_WIDTH-1:0] array_error_set,
  input  logic [CHECK_WIDTH-1:0] array_error_syndrome,

  // Incoming line errors
  input  logic line_error_valid,
  input  logic line_error_uncorrectable,
  input  logic [1:0] line_error_segment,
  input  logic line_error_word,
  input  logic [31:0] line_error_address,
  input  logic [CHECK_WIDTH-1:0] line_error_syndrome,

  // Head errors found at the local port
  input  logic head_error_valid,
  input  logic head_error_fatal,
  input  logic head_error_word,
  input  logic [CHECK_WIDTH-1:0] head_error_syndrome,
  input  logic [31:0] head_error_address,

  // Tag slot errors
  input  logic tag_error_valid,
  input  logic tag_error_fatal,
  input  logic tag_error_hard,
  input  logic [2:0] tag_error_way,
  input  logic [SET_WIDTH-1:0] tag_error_set,
  input  logic [TAG_CHECK_WIDTH-1:0] tag_error_syndrome,

  // Miss timeouts
  input  logic timeout_valid,
  input  logic [31:0] timeout_address,

  // Link parity errors, held by the router until reset
  input  logic [LINKS-1:0] link_error,

  input  logic clear_record,
  input  logic clear_counts,
  output logic [31:0] error_counts,
  output logic [31:0] error_status,
  output logic [31:0] error_address,
  output logic [31:0] error_syndrome,
  output logic [4:0] link_status
);

  // Register the events, so that the tag and checker decodes stay out of the count adders
  logic array_error_event_valid;
  logic [2:0] array_error_event_kind;
  logic [1:0] array_error_event_segment;
  logic array_error_event_word;
  logic [2:0] array_error_event_way;
  logic [SET_WIDTH-1:0] array_error_event_set;
  logic [CHECK_WIDTH-1:0] array_error_event_syndrome;
  logic line_error_event_valid;
  logic line_error_event_uncorrectable;
  logic [1:0] line_error_event_segment;
  logic line_error_event_word;
  logic [31:0] line_error_event_address;
  logic [CHECK_WIDTH-1:0] line_error_event_syndrome;
  logic head_error_event_valid;
  logic head_error_event_fatal;
  logic head_error_event_word;
  logic [CHECK_WIDTH-1:0] head_error_event_syndrome;
  logic [31:0] head_error_event_address;
  logic tag_error_event_valid;
  logic tag_error_event_fatal;
  logic tag_error_event_hard;
  logic [2:0] tag_error_event_way;
  logic [SET_WIDTH-1:0] tag_error_event_set;
  logic [TAG_CHECK_WIDTH-1:0] tag_error_event_syndrome;
  logic timeout_event_valid;
  logic [31:0] timeout_event_address;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      array_error_event_valid <= 1'b0;
      line_error_event_valid <= 1'b0;
      head_error_event_valid <= 1'b0;
      tag_error_event_valid <= 1'b0;
      timeout_event_valid <= 1'b0;
    end else begin
      array_error_event_valid <= array_error_valid;
      line_error_event_valid <= line_error_valid;
      head_error_event_valid <= head_error_valid;
      tag_error_event_valid <= tag_error_valid;
      timeout_event_valid <= timeout_valid;
    end
  end

  always_ff @(posedge clk) begin
    array_error_event_kind <= array_error_kind;
    array_error_event_segment <= array_error_segment;
    array_error_event_word <= array_error_word;
    array_error_event_way <= array_error_way;
    array_error_event_set <= array_error_set;
    array_error_event_syndrome <= array_error_syndrome;
    line_error_event_uncorrectable <= line_error_uncorrectable;
    line_error_event_segment <= line_error_segment;
    line_error_event_word <= line_error_word;
    line_error_event_address <= line_error_address;
    line_error_event_syndrome <= line_error_syndrome;
    head_error_event_fatal <= head_error_fatal;
    head_error_event_word <= head_error_word;
    head_error_event_syndrome <= head_error_syndrome;
    head_error_event_address <= head_error_address;
    tag_error_event_fatal <= tag_error_fatal;
    tag_error_event_hard <= tag_error_hard;
    tag_error_event_way <= tag_error_way;
    tag_error_event_set <= tag_error_set;
    tag_error_event_syndrome <= tag_error_syndrome;
    timeout_event_address <= timeout_address;
  end

  localparam logic [2:0] KIND_CORRECTED = 3'd1;
  localparam logic [2:0] KIND_UNCORRECTED = 3'd2;
  localparam logic [2:0] KIND_HARD = 3'd3;
  localparam logic [2:0] KIND_LINE = 3'd4;
  localparam logic [2:0] KIND_HEAD = 3'd5;
  localparam logic [2:0] KIND_TIMEOUT = 3'd6;
  localparam logic [2:0] KIND_LINK = 3'd7;

  logic [LINKS-1:0] link_error_seen;
  logic [LINKS-1:0] link_error_new;
  logic head_error_seen;

  logic [7:0] corrected_count;
  logic [7:0] uncorrected_count;
  logic [7:0] hard_count;
  logic [7:0] fatal_count;
  logic [2:0] corrected_increment;
  logic [2:0] uncorrected_increment;
  logic [2:0] hard_increment;
  logic [2:0] fatal_increment;

  logic event_valid;
  logic [2:0] event_kind;
  logic [1:0] event_segment;
  logic event_word;
  logic [2:0] event_way;
  logic [31:0] event_address;
  logic [CHECK_WIDTH-1:0] event_syndrome;
  logic [7:0] event_port;
  logic event_tag;

  logic record_valid;
  logic [2:0] record_kind;
  logic [1:0] record_segment;
  logic record_word;
  logic [2:0] record_way;
  logic [31:0] record_address;
  logic [CHECK_WIDTH-1:0] record_syndrome;
  logic [7:0] record_port;
  logic record_tag;

  // Add an increment to a count, holding at 255
  function automatic logic [7:0] saturating_add(input logic [7:0] count, input logic [2:0] increment);
    logic [8:0] sum;
    sum = {1'b0, count} + {6'd0, increment};
    saturating_add = sum[8] ? 8'hFF : sum[7:0];
  endfunction

  // Find links that have just failed
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_error_seen <= '0;
    end else begin
      link_error_seen <= link_error;
    end
  end

  assign link_error_new = link_error & ~link_error_seen;

  // Sort the events by severity
  always_comb begin
    corrected_increment = 3'd0;
    uncorrected_increment = 3'd0;
    hard_increment = 3'd0;
    fatal_increment = 3'd0;
    if (array_error_event_valid) begin
      corrected_increment += {2'd0, array_error_event_kind == KIND_CORRECTED};
      uncorrected_increment += {2'd0, array_error_event_kind == KIND_UNCORRECTED};
      hard_increment += {2'd0, array_error_event_kind == KIND_HARD};
    end
    if (line_error_event_valid) begin
      corrected_increment += {2'd0, !line_error_event_uncorrectable};
      uncorrected_increment += {2'd0, line_error_event_uncorrectable};
    end
    if (tag_error_event_valid) begin
      corrected_increment += {2'd0, !tag_error_event_fatal && !tag_error_event_hard};
      uncorrected_increment += {2'd0, tag_error_event_fatal};
      hard_increment += {2'd0, tag_error_event_hard};
    end
    if (head_error_event_valid) begin
      corrected_increment += {2'd0, !head_error_event_fatal};
      fatal_increment += {2'd0, head_error_event_fatal};
    end
    if (timeout_event_valid) begin
      fatal_increment += 3'd1;
    end
    for (int port = 0; port < LINKS; port++) begin
      fatal_increment += {2'd0, link_error_new[port]};
    end
  end

  // Count the events. An event in the cycle of a clear is counted after it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      corrected_count <= '0;
      uncorrected_count <= '0;
      hard_count <= '0;
      fatal_count <= '0;
    end else if (clear_counts) begin
      corrected_count <= {5'd0, corrected_increment};
      uncorrected_count <= {5'd0, uncorrected_increment};
      hard_count <= {5'd0, hard_increment};
      fatal_count <= {5'd0, fatal_increment};
    end else begin
      corrected_count <= saturating_add(corrected_count, corrected_increment);
      uncorrected_count <= saturating_add(uncorrected_count, uncorrected_increment);
      hard_count <= saturating_add(hard_count, hard_increment);
      fatal_count <= saturating_add(fatal_count, fatal_increment);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_error_seen <= 1'b0;
    end else begin
      head_error_seen <= (head_error_seen && !clear_counts) || head_error_event_valid;
    end
  end

  // Choose the event to record, the most severe source first
  always_comb begin
    event_valid = 1'b1;
    event_kind = KIND_LINK;
    event_segment = '0;
    event_word = 1'b0;
    event_way = '0;
    event_address = '0;
    event_syndrome = '0;
    event_port = '0;
    event_tag = 1'b0;
    if (|link_error_new) begin
      for (int port = LINKS - 1; port >= 0; port--) begin
        if (link_error_new[port]) begin
          event_port = 8'(port);
        end
      end
    end else if (head_error_event_valid && head_error_event_fatal) begin
      event_kind = KIND_HEAD;
      event_word = head_error_event_word;
      event_address = head_error_event_address;
      event_syndrome = head_error_event_syndrome;
      event_port = PORT_LOCAL[7:0];
    end else if (timeout_event_valid) begin
      event_kind = KIND_TIMEOUT;
      event_address = timeout_event_address;
    end else if (tag_error_event_valid) begin
      event_kind = tag_error_event_fatal ? KIND_UNCORRECTED : tag_error_event_hard ? KIND_HARD : KIND_CORRECTED;
      event_way = tag_error_event_way;
      event_address = {21'd0, tag_error_event_way, tag_error_event_set};
      event_syndrome = {{(CHECK_WIDTH - TAG_CHECK_WIDTH){1'b0}}, tag_error_event_syndrome};
      event_tag = 1'b1;
    end else if (array_error_event_valid) begin
      event_kind = array_error_event_kind;
      event_segment = array_error_event_segment;
      event_word = array_error_event_word;
      event_way = array_error_event_way;
      event_address = {21'd0, array_error_event_way, array_error_event_set};
      event_syndrome = array_error_event_syndrome;
    end else if (line_error_event_valid) begin
      event_kind = KIND_LINE;
      event_segment = line_error_event_segment;
      event_word = line_error_event_word;
      event_address = line_error_event_address;
      event_syndrome = line_error_event_syndrome;
    end else begin
      event_valid = 1'b0;
    end
  end

  // Keep the first record after a clear
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_valid <= 1'b0;
    end else if (clear_record || !record_valid) begin
      record_valid <= event_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (event_valid && (clear_record || !record_valid)) begin
      record_kind <= event_kind;
      record_segment <= event_segment;
      record_word <= event_word;
      record_way <= event_way;
      record_address <= event_address;
      record_syndrome <= event_syndrome;
      record_port <= event_port;
      record_tag <= event_tag;
    end
  end

  // Format the registers
  assign error_counts = {fatal_count, hard_count, uncorrected_count, corrected_count};
  assign error_status = record_valid ? {21'd0, record_way, record_tag, record_word, record_segment, record_kind, 1'b1} : '0;
  assign error_address = record_valid ? record_address : '0;
  assign error_syndrome = record_valid ? {16'd0, record_port, record_syndrome} : '0;
  assign link_status = {head_error_seen, link_error};

endmodule
