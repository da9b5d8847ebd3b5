// Network interface

module net_interface
  import llc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic [3:0] node_x,
  input  logic [3:0] node_y,

  // Configuration
  input  logic [5:0] memory_select,
  input  logic [63:0] memory_node,

  // Router ejection
  input  logic [FLIT_WIDTH-1:0] eject_flit,
  input  logic eject_valid,
  input  logic eject_vc,
  input  logic eject_head,
  input  logic eject_tail,
  output logic [1:0] eject_credit,

  // Router injection
  output logic inject_valid,
  output logic inject_queue,
  output logic inject_head,
  output logic inject_tail,
  output logic [FLIT_WIDTH-1:0] inject_flit,
  input  logic [1:0][COUNT_WIDTH-1:0] inject_free,

  // Requests to the tag pipeline
  output logic request_valid,
  output logic request_writeback,
  output logic [LA_WIDTH-1:0] request_address,
  output logic [NODE_WIDTH-1:0] request_source,
  output logic [TXN_WIDTH-1:0] request_txn,
  output logic [CLASS_WIDTH-1:0] request_class,
  input  logic request_ready,

  // Refills to the tag pipeline
  output logic refill_valid,
  output logic [LA_WIDTH-1:0] refill_address,
  output logic [TXN_WIDTH-1:0] refill_txn,
  output logic refill_poison,
  input  logic refill_ready,

  // Line buffer state
  output logic [1:0] buffer_free,
  output logic scrub_corrected,
  output logic writeback_poison,

  // Line buffer control from the tag pipeline
  input  logic load_valid,
  input  logic load_buffer,
  input  logic [1:0] line_select,
  input  logic line_release,

  // Packet jobs from the tag pipeline
  input  logic job_valid,
  input  logic [1:0] job_kind,
  input  logic job_buffer,
  input  logic [LA_WIDTH-1:0] job_address,
  input  logic [NODE_WIDTH-1:0] job_node,
  input  logic [TXN_WIDTH-1:0] job_txn,
  input  logic [LA_WIDTH-1:0] job_read_address,
  input  logic [TXN_WIDTH-1:0] job_read_txn,

  // Miss queue sends from the tag pipeline
  input  logic send_valid,
  input  logic send_poison,
  input  logic send_settle,
  input  logic [LA_WIDTH-1:0] send_address,
  input  logic [NODE_WIDTH-1:0] send_node,
  input  logic [TXN_WIDTH-1:0] send_txn,
  output logic send_ready,
  output logic read_sent,
  output logic [2:0] read_sent_entry,
  output logic [NODE_WIDTH-1:0] read_sent_node,

  // Data bank lines
  input  logic [LINE_WIDTH-1:0] read_line,
  output logic [LINE_WIDTH-1:0] write_line,

  // Incoming lines to the segment checker
  output logic line_valid,
  output logic line_kind,
  output logic [LA_WIDTH-1:0] line_address,
  output logic [LINE_WIDTH-1:0] line_data,

  // Head error events to the registers
  output logic head_error_valid,
  output logic head_error_fatal,
  output logic head_error_word,
  output logic [31:0] head_error_address,
  output logic [7:0] head_error_syndrome
);

  logic [LINE_WIDTH-1:0] writeback_line;
  logic [LINE_WIDTH-1:0] refill_line;
  logic [1:0][LINE_WIDTH-1:0] response_line;
  logic writeback_release;
  logic refill_release;
  logic [1:0] response_release;
  logic [1:0] response_done;
  logic forward_done;

  // Decode releases
  assign refill_release = line_release && line_select == LINE_REFILL_BUFFER;
  assign writeback_release = (line_release && line_select == LINE_WRITEBACK_BUFFER) || forward_done;
  assign response_release[0] = line_release && line_select == LINE_RESPONSE_BUFFER0;
  assign response_release[1] = line_release && line_select == LINE_RESPONSE_BUFFER1;

  // Receive side
  net_interface_receive u_receive (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .eject_flit(eject_flit),
    .eject_valid(eject_valid),
    .eject_vc(eject_vc),
    .eject_head(eject_head),
    .eject_tail(eject_tail),
    .eject_credit(eject_credit),
    .request_valid(request_valid),
    .request_writeback(request_writeback),
    .request_address(request_address),
    .request_source(request_source),
    .request_txn(request_txn),
    .request_class(request_class),
    .request_ready(request_ready),
    .refill_valid(refill_valid),
    .refill_address(refill_address),
    .refill_txn(refill_txn),
    .refill_poison(refill_poison),
    .refill_ready(refill_ready),
    .writeback_line(writeback_line),
    .writeback_poison(writeback_poison),
    .writeback_release(writeback_release),
    .refill_line(refill_line),
    .refill_release(refill_release),
    .line_valid(line_valid),
    .line_kind(line_kind),
    .line_address(line_address),
    .line_data(line_data),
    .head_error_valid(head_error_valid),
    .head_error_fatal(head_error_fatal),
    .head_error_word(head_error_word),
    .head_error_address(head_error_address),
    .head_error_syndrome(head_error_syndrome)
  );

  // Injector
  net_interface_inject u_inject (
    .clk(clk),
    .reset_n(reset_n),
    .node_x(node_x),
    .node_y(node_y),
    .memory_select(memory_select),
    .memory_node(memory_node),
    .inject_valid(inject_valid),
    .inject_queue(inject_queue),
    .inject_head(inject_head),
    .inject_tail(inject_tail),
    .inject_flit(inject_flit),
    .inject_free(inject_free),
    .job_valid(job_valid),
    .job_kind(job_kind),
    .job_buffer(job_buffer),
    .job_address(job_address),
    .job_node(job_node),
    .job_txn(job_txn),
    .job_read_address(job_read_address),
    .job_read_txn(job_read_txn),
    .send_valid(send_valid),
    .send_poison(send_poison),
    .send_settle(send_settle),
    .send_address(send_address),
    .send_node(send_node),
    .send_txn(send_txn),
    .send_ready(send_ready),
    .response_line(response_line),
    .writeback_line(writeback_line),
    .writeback_poison(writeback_poison),
    .response_done(response_done),
    .forward_done(forward_done),
    .read_sent(read_sent),
    .read_sent_entry(read_sent_entry),
    .read_sent_node(read_sent_node)
  );

  // Track which response line buffers hold a job
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_free <= '1;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (job_valid && job_kind != JOB_FORWARD && job_buffer == 1'(buffer)) begin
          buffer_free[buffer] <= 1'b0;
        end else if (response_done[buffer] || response_release[buffer]) begin
          buffer_free[buffer] <= 1'b1;
        end
      end
    end
  end

  // Scrub correction
  //
  // A scrub job arms the correction of its buffer, and the load that
  // follows starts it. Each segment is taken into a register one cycle
  // before its correction, segment 0 straight from read_line, so that the
  // decoder starts from a flop and segment s is still written back in the
  // cycle s+1 after the load.
  logic scrub_armed;
  logic scrub_buffer;
  logic scrub_start;
  logic scrub_correcting;
  logic [1:0] scrub_step;
  logic [1:0] scrub_following;
  logic scrub_take;
  logic scrub_clock;
  logic [LINE_WIDTH-1:0] scrub_line;
  logic [FLIT_WIDTH-1:0] scrub_next;
  logic [FLIT_WIDTH-1:0] scrub_held;
  logic [FLIT_WIDTH-1:0] scrub_fixed;

  assign scrub_start = scrub_armed && load_valid && load_buffer == scrub_buffer;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scrub_armed <= 1'b0;
      scrub_buffer <= 1'b0;
      scrub_correcting <= 1'b0;
      scrub_step <= '0;
      scrub_corrected <= 1'b0;
    end else begin
      if (job_valid && job_kind == JOB_SCRUB) begin
        scrub_armed <= 1'b1;
        scrub_buffer <= job_buffer;
      end else if (scrub_start) begin
        scrub_armed <= 1'b0;
        scrub_correcting <= 1'b1;
        scrub_step <= '0;
      end else if (scrub_correcting) begin
        scrub_step <= scrub_step + 1'b1;
        if (scrub_step == 2'd3) begin
          scrub_correcting <= 1'b0;
          scrub_corrected <= 1'b1;
        end
      end
      if (response_release[scrub_buffer]) begin
        scrub_corrected <= 1'b0;
      end
    end
  end

  // Take the next segment to correct
  assign scrub_take = scrub_start || (scrub_correcting && scrub_step != 2'd3);
  assign scrub_following = scrub_step + 2'd1;
  assign scrub_line = scrub_buffer ? response_line[1] : response_line[0];
  assign scrub_next = scrub_start ? read_line[FLIT_WIDTH-1:0] : scrub_line[FLIT_WIDTH*scrub_following +: FLIT_WIDTH];

  clock_gate u_scrub_gate (
    .clk(clk),
    .enable(scrub_take),
    .test_enable(scan_en),
    .gated_clk(scrub_clock)
  );

  always_ff @(posedge scrub_clock) begin
    scrub_held <= scrub_next;
  end

  net_interface_correction u_scrub_check (
    .flit(scrub_held),
    .syndrome(),
    .error(),
    .uncorrectable(),
    .corrected(scrub_fixed)
  );

  // Response line buffers
  //
  // read_line is loaded with only the correction multiplexer in front of
  // the flops, and its select comes from a flop.
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_response
    logic loading;
    logic correcting;

    assign loading = load_valid && load_buffer == 1'(buffer);
    assign correcting = scrub_correcting && scrub_buffer == 1'(buffer);

    for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
      logic segment_clock;
      logic [FLIT_WIDTH-1:0] stored;

      clock_gate u_gate (
        .clk(clk),
        .enable(loading || (correcting && scrub_step == 2'(segment))),
        .test_enable(scan_en),
        .gated_clk(segment_clock)
      );

      always_ff @(posedge segment_clock) begin
        stored <= correcting ? scrub_fixed : read_line[FLIT_WIDTH*segment +: FLIT_WIDTH];
      end

      assign response_line[buffer][FLIT_WIDTH*segment +: FLIT_WIDTH] = stored;
    end
  end

  // Drive the bank write line from the selected buffer
  always_comb begin
    case (line_select)
      LINE_REFILL_BUFFER: write_line = refill_line;
      LINE_WRITEBACK_BUFFER: write_line = writeback_line;
      LINE_RESPONSE_BUFFER0: write_line = response_line[0];
      default: write_line = response_line[1];
    endcase
  end

endmodule
