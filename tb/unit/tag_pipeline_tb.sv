// Tag pipeline testbench

`timescale 1ns/1ps

module tag_pipeline_tb;
  import llc_pkg::*;

  localparam int SWEEP_CYCLES = 256;
  localparam int RANDOM_REQUESTS = 3000;
  localparam int QUIET_LIMIT = 20000;

  typedef struct {
    logic writeback;
    logic poison;
    logic [LA_WIDTH-1:0] address;
    logic [NODE_WIDTH-1:0] source;
    logic [TXN_WIDTH-1:0] txn;
    logic [LINE_WIDTH-1:0] data;
  } request_t;

  typedef struct {
    logic [LA_WIDTH-1:0] address;
    logic [TXN_WIDTH-1:0] txn;
    logic poison;
    logic [LINE_WIDTH-1:0] data;
  } refill_t;

  typedef struct {
    logic read;
    logic [LA_WIDTH-1:0] address;
    logic [TXN_WIDTH-1:0] txn;
    logic [LINE_WIDTH-1:0] data;
  } memory_packet_t;

  typedef struct {
    logic [1:0] kind;
    logic buffer;
    logic [LA_WIDTH-1:0] address;
    logic [NODE_WIDTH-1:0] node;
    logic [TXN_WIDTH-1:0] txn;
    logic [LA_WIDTH-1:0] read_address;
    logic [TXN_WIDTH-1:0] read_txn;
    int handed;
  } job_t;

  typedef struct {
    logic [LA_WIDTH-1:0] address;
    logic [NODE_WIDTH-1:0] source;
    logic [LINE_WIDTH-1:0] data;
    int issued;
  } read_record_t;

  // One logged event of the pipeline's ports
  typedef struct {
    int cycle;
    logic [2:0] way;
    logic [SET_WIDTH-1:0] set;
    logic [1:0] kind;
    logic flag;
    logic buffer;
    logic [LA_WIDTH-1:0] address;
    logic [NODE_WIDTH-1:0] node;
    logic [TXN_WIDTH-1:0] txn;
    logic [SET_WIDTH-1:0] extra;
  } event_t;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  // Pipeline ports
  logic timeout_enable;
  logic [15:0] miss_timeout;
  logic [WAYS-1:0] way_mask;
  logic [CLASS_WIDTH-1:0] lookup_class;
  logic request_valid;
  logic request_writeback;
  logic [LA_WIDTH-1:0] request_address;
  logic [NODE_WIDTH-1:0] request_source;
  logic [TXN_WIDTH-1:0] request_txn;
  logic [CLASS_WIDTH-1:0] request_class;
  logic request_ready;
  logic refill_valid;
  logic [LA_WIDTH-1:0] refill_address;
  logic [TXN_WIDTH-1:0] refill_txn;
  logic refill_poison;
  logic refill_ready;
  logic [1:0] buffer_free;
  logic scrub_corrected;
  logic writeback_poison;
  logic load_valid;
  logic load_buffer;
  logic [1:0] line_select;
  logic line_release;
  logic job_valid;
  logic [1:0] job_kind;
  logic job_buffer;
  logic [LA_WIDTH-1:0] job_address;
  logic [NODE_WIDTH-1:0] job_node;
  logic [TXN_WIDTH-1:0] job_txn;
  logic [LA_WIDTH-1:0] job_read_address;
  logic [TXN_WIDTH-1:0] job_read_txn;
  logic send_valid;
  logic send_poison;
  logic send_settle;
  logic [LA_WIDTH-1:0] send_address;
  logic [NODE_WIDTH-1:0] send_node;
  logic [TXN_WIDTH-1:0] send_txn;
  logic send_ready;
  logic read_sent = 1'b0;
  logic [2:0] read_sent_entry = '0;
  logic [NODE_WIDTH-1:0] read_sent_node = '0;
  logic bank_read_enable;
  logic [2:0] bank_read_way;
  logic [SET_WIDTH-1:0] bank_read_set;
  logic bank_write_enable;
  logic [2:0] bank_write_way;
  logic [SET_WIDTH-1:0] bank_write_set;
  logic check_valid;
  logic [1:0] check_kind;
  logic [2:0] check_way;
  logic [SET_WIDTH-1:0] check_set;
  logic scrub_valid;
  logic [2:0] scrub_way;
  logic [SET_WIDTH-1:0] scrub_set;
  logic scrub_ready;
  logic timeout_valid;
  logic [31:0] timeout_address;
  logic tag_error_valid;
  logic tag_error_fatal;
  logic tag_error_hard;
  logic [2:0] tag_error_way;
  logic [SET_WIDTH-1:0] tag_error_set;
  logic [TAG_CHECK_WIDTH-1:0] tag_error_syndrome;

  tag_pipeline dut (
    .clk(clk),
    .reset_n(reset_n),
    .timeout_enable(timeout_enable),
    .miss_timeout(miss_timeout),
    .way_mask(way_mask),
    .lookup_class(lookup_class),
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
    .buffer_free(buffer_free),
    .scrub_corrected(scrub_corrected),
    .writeback_poison(writeback_poison),
    .load_valid(load_valid),
    .load_buffer(load_buffer),
    .line_select(line_select),
    .line_release(line_release),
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
    .read_sent(read_sent),
    .read_sent_entry(read_sent_entry),
    .read_sent_node(read_sent_node),
    .bank_read_enable(bank_read_enable),
    .bank_read_way(bank_read_way),
    .bank_read_set(bank_read_set),
    .bank_write_enable(bank_write_enable),
    .bank_write_way(bank_write_way),
    .bank_write_set(bank_write_set),
    .check_valid(check_valid),
    .check_kind(check_kind),
    .check_way(check_way),
    .check_set(check_set),
    .scrub_valid(scrub_valid),
    .scrub_way(scrub_way),
    .scrub_set(scrub_set),
    .scrub_ready(scrub_ready),
    .timeout_valid(timeout_valid),
    .timeout_address(timeout_address),
    .tag_error_valid(tag_error_valid),
    .tag_error_fatal(tag_error_fatal),
    .tag_error_hard(tag_error_hard),
    .tag_error_way(tag_error_way),
    .tag_error_set(tag_error_set),
    .tag_error_syndrome(tag_error_syndrome)
  );

  always #0.5 clk = ~clk;

  // Stop a hung run
  initial begin
    #400000;
    $display("BENCH FAIL watchdog expired at cycle %0d", cycle);
    $finish;
  end

  int errors = 0;
  bit trace = 1'b0;
  int cycle = 0;
  int first_offer = -1;
  logic last_send_valid = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Data and addresses

  function automatic logic [LA_WIDTH-1:0] line_address(input int set, input int index);
    line_address = {32'(index * 40503 + 4097), 8'(set), 6'(index)};
  endfunction

  // Node of the memory controller that serves a line
  function automatic logic [NODE_WIDTH-1:0] memory_node(input logic [LA_WIDTH-1:0] address);
    memory_node = NODE_WIDTH'(8'h40 + 8'(address[16:14]));
  endfunction

  function automatic logic [LINE_WIDTH-1:0] initial_line(input logic [LA_WIDTH-1:0] address);
    for (int chunk = 0; chunk < LINE_WIDTH / 32; chunk++) begin
      initial_line[32*chunk +: 32] = address[31:0] * 32'd2654435761 + 32'(chunk) * 32'd40503 + 32'(address[45:32]);
    end
  endfunction

  function automatic logic [LINE_WIDTH-1:0] random_line();
    for (int chunk = 0; chunk < LINE_WIDTH / 32; chunk++) begin
      random_line[32*chunk +: 32] = $urandom;
    end
  endfunction

  logic [LINE_WIDTH-1:0] memory [logic [LA_WIDTH-1:0]];
  logic [LINE_WIDTH-1:0] latest [logic [LA_WIDTH-1:0]];

  function automatic logic [LINE_WIDTH-1:0] memory_line(input logic [LA_WIDTH-1:0] address);
    memory_line = memory.exists(address) ? memory[address] : initial_line(address);
  endfunction

  function automatic logic [LINE_WIDTH-1:0] latest_line(input logic [LA_WIDTH-1:0] address);
    latest_line = latest.exists(address) ? latest[address] : initial_line(address);
  endfunction

  // Network interface model state

  request_t request_queue [$];
  request_t offer;
  logic offer_valid = 1'b0;
  logic request_gate = 1'b1;

  refill_t refill_queue [$];
  refill_t refill_hold [$];
  refill_t refill_buffer;
  logic refill_busy = 1'b0;
  logic refill_taken = 1'b0;
  logic refill_gate = 1'b1;

  logic writeback_busy = 1'b0;
  logic writeback_taken = 1'b0;
  logic [LA_WIDTH-1:0] writeback_address;
  logic [LINE_WIDTH-1:0] writeback_data;
  logic writeback_poisoned = 1'b0;

  logic [1:0] response_busy = 2'b00;
  logic [1:0] response_loaded = 2'b00;
  job_t response_job [2];
  logic [LINE_WIDTH-1:0] response_data [2];
  logic [LINE_WIDTH-1:0] scrub_fix [2];
  logic [1:0] scrub_fix_valid = 2'b00;
  int scrub_count [2];
  logic scrub_job_active = 1'b0;

  job_t buffer_order [$];
  job_t forward_queue [$];
  memory_packet_t memory_queue [$];
  logic [LA_WIDTH-1:0] held_lines [$];
  int memory_wait = 0;
  int memory_latency_max = 30;
  int refill_ready_cycle [$];
  refill_t refill_pending [$];

  read_record_t outstanding [logic [TXN_WIDTH-1:0]];
  int responses = 0;
  int poisoned = 0;
  int memory_reads [logic [LA_WIDTH-1:0]];

  // Injector
  int inject_left = 0;
  logic inject_stall = 1'b0;
  logic inject_turn = 1'b0;
  logic inject_sending = 1'b0;
  logic inject_buffer_job = 1'b0;
  logic inject_forward = 1'b0;
  logic inject_random_stall = 1'b0;
  job_t inject_job;

  // Event logs
  event_t log_request [$];
  event_t log_refill [$];
  event_t log_read [$];
  event_t log_write [$];
  event_t log_release [$];
  event_t log_job [$];
  event_t log_send [$];
  event_t log_timeout [$];
  event_t log_tag_error [$];
  event_t log_check [$];
  event_t log_scrub [$];

  task automatic clear_logs();
    log_request.delete();
    log_refill.delete();
    log_read.delete();
    log_write.delete();
    log_release.delete();
    log_job.delete();
    log_send.delete();
    log_timeout.delete();
    log_tag_error.delete();
    log_check.delete();
    log_scrub.delete();
  endtask

  // Drive the pipeline inputs from the model
  assign request_valid = offer_valid && request_gate;
  assign request_writeback = offer.writeback;
  assign request_address = offer.address;
  assign request_source = offer.source;
  assign request_txn = offer.txn;
  assign request_class = 4'(offer.txn);
  assign refill_valid = refill_busy && !refill_taken && refill_gate;
  assign refill_address = refill_buffer.address;
  assign refill_txn = refill_buffer.txn;
  assign refill_poison = refill_buffer.poison;
  assign buffer_free = ~response_busy;
  assign writeback_poison = writeback_poisoned;

  // Data bank model
  logic [LINE_WIDTH-1:0] array_data [WAYS][SETS];
  logic [LINE_WIDTH-1:0] read_line;
  logic [LINE_WIDTH-1:0] write_line;

  always_comb begin
    case (line_select)
      LINE_REFILL_BUFFER: write_line = refill_buffer.data;
      LINE_WRITEBACK_BUFFER: write_line = writeback_data;
      LINE_RESPONSE_BUFFER0: write_line = response_data[0];
      default: write_line = response_data[1];
    endcase
  end

  initial begin
    for (int way = 0; way < WAYS; way++) begin
      for (int set = 0; set < SETS; set++) begin
        array_data[way][set] = random_line();
      end
    end
  end

  always @(posedge clk) begin
    if (bank_write_enable) begin
      array_data[bank_write_way][bank_write_set] <= write_line;
    end
    if (bank_read_enable) begin
      read_line <= array_data[bank_read_way][bank_read_set];
    end else begin
      read_line <= random_line();
    end
  end

  // Previous-cycle view for the stage 3 checks
  logic last_read;
  logic [2:0] last_read_way;
  logic [SET_WIDTH-1:0] last_read_set;
  logic last_load;
  logic last_load_buffer;
  logic [1:0] last_read_kind;

  function automatic event_t blank_event();
    blank_event = '{cycle: cycle, way: 0, set: 0, kind: 0, flag: 0, buffer: 0,
                    address: 0, node: 0, txn: 0, extra: 0};
  endfunction

  // Monitor the ports and run the network interface, memory and scrub models
  always @(posedge clk) begin
    event_t entry;
    job_t job;

    if (reset_n) begin
      if (trace) begin
        $display("cycle %0d request %0d/%0d refill %0d/%0d read %0d way %0d set %0d write %0d way %0d set %0d select %0d release %0d job %0d kind %0d buffer %0d load %0d send %0d/%0d",
                 cycle, request_valid, request_ready, refill_valid, refill_ready, bank_read_enable, bank_read_way,
                 bank_read_set, bank_write_enable, bank_write_way, bank_write_set, line_select, line_release,
                 job_valid, job_kind, job_buffer, load_valid, send_valid, send_ready);
      end

      // Check every cycle
      if (bank_read_enable && bank_write_enable) begin
        fail("data bank read and write in one cycle");
      end
      if (request_ready && !request_valid) begin
        fail("request_ready without request_valid");
      end
      if (refill_ready && !refill_valid) begin
        fail("refill_ready without refill_valid");
      end
      if (scrub_ready && !scrub_valid) begin
        fail("scrub_ready without scrub_valid");
      end
      if (cycle < SWEEP_CYCLES && (request_ready || refill_ready || scrub_ready)) begin
        fail("operation issued during the sweep");
      end
      if (check_valid != last_read) begin
        fail("check_valid does not follow the data read");
      end else if (check_valid && (check_way != last_read_way || check_set != last_read_set
                                   || check_kind != last_read_kind)) begin
        fail($sformatf("check way %0d set %0d kind %0d, read way %0d set %0d kind %0d",
                       check_way, check_set, check_kind, last_read_way, last_read_set, last_read_kind));
      end
      if (load_valid != last_load || (load_valid && load_buffer != last_load_buffer)) begin
        fail("load_valid does not follow a buffered read");
      end

      // Log the ports
      if (request_ready) begin
        entry = blank_event();
        entry.flag = offer.writeback;
        entry.address = offer.address;
        entry.txn = offer.txn;
        log_request.push_back(entry);
      end
      if (refill_ready) begin
        entry = blank_event();
        entry.address = refill_buffer.address;
        entry.txn = refill_buffer.txn;
        entry.flag = refill_buffer.poison;
        log_refill.push_back(entry);
      end
      if (bank_read_enable) begin
        entry = blank_event();
        entry.way = bank_read_way;
        entry.set = bank_read_set;
        log_read.push_back(entry);
      end
      if (bank_write_enable) begin
        entry = blank_event();
        entry.way = bank_write_way;
        entry.set = bank_write_set;
        entry.kind = line_select;
        log_write.push_back(entry);
      end
      if (line_release) begin
        entry = blank_event();
        entry.kind = line_select;
        entry.flag = bank_write_enable;
        log_release.push_back(entry);
      end
      if (job_valid) begin
        entry = blank_event();
        entry.kind = job_kind;
        entry.buffer = job_buffer;
        entry.address = job_address;
        entry.node = job_node;
        entry.txn = job_txn;
        log_job.push_back(entry);
      end
      if (timeout_valid) begin
        entry = blank_event();
        entry.address = LA_WIDTH'(timeout_address);
        log_timeout.push_back(entry);
      end
      if (tag_error_valid) begin
        entry = blank_event();
        entry.way = tag_error_way;
        entry.set = tag_error_set;
        entry.flag = tag_error_fatal;
        entry.kind = 2'(tag_error_hard);
        entry.extra = SET_WIDTH'(tag_error_syndrome);
        log_tag_error.push_back(entry);
      end
      if (check_valid) begin
        entry = blank_event();
        entry.way = check_way;
        entry.set = check_set;
        entry.kind = check_kind;
        log_check.push_back(entry);
      end
      if (scrub_ready) begin
        entry = blank_event();
        entry.way = scrub_way;
        entry.set = scrub_set;
        log_scrub.push_back(entry);
        scrub_valid <= 1'b0;
        scrub_job_active <= 1'b1;
      end

      // Take issued requests
      if (request_ready) begin
        if (offer.writeback) begin
          writeback_taken <= 1'b1;
          latest[offer.address] = offer.data;
        end else begin
          if (outstanding.exists(offer.txn)) begin
            fail("transaction id reused while outstanding");
          end
          outstanding[offer.txn] = '{address: offer.address, source: offer.source,
                                     data: latest_line(offer.address), issued: cycle};
        end
      end

      // Offer the next request, moving a writeback into its line buffer first
      if (!offer_valid || request_ready) begin
        offer_valid <= 1'b0;
        if (request_queue.size() > 0) begin
          if (!request_queue[0].writeback) begin
            offer <= request_queue.pop_front();
            offer_valid <= 1'b1;
          end else if (!writeback_busy) begin
            writeback_busy <= 1'b1;
            writeback_taken <= 1'b0;
            writeback_address <= request_queue[0].address;
            writeback_data <= request_queue[0].data;
            writeback_poisoned <= request_queue[0].poison;
            offer <= request_queue.pop_front();
            offer_valid <= 1'b1;
          end
        end
      end

      // Refill line buffer
      if (refill_ready) begin
        refill_taken <= 1'b1;
      end
      if (line_release && line_select == LINE_REFILL_BUFFER) begin
        if (!refill_busy || !(refill_taken || refill_ready)) begin
          fail("refill buffer released before its refill issued");
        end
        refill_busy <= 1'b0;
        refill_taken <= 1'b0;
      end else if (!refill_busy && refill_queue.size() > 0) begin
        refill_buffer <= refill_queue.pop_front();
        refill_busy <= 1'b1;
        refill_taken <= 1'b0;
      end

      // Writeback line buffer
      if (bank_write_enable && line_select == LINE_WRITEBACK_BUFFER) begin
        if (!writeback_busy || !writeback_taken) begin
          fail("write from a writeback buffer that holds no issued writeback");
        end
      end
      if (bank_write_enable && line_select == LINE_REFILL_BUFFER && (!refill_busy || !refill_taken)) begin
        fail("write from a refill buffer that holds no issued refill");
      end
      if (line_release && line_select == LINE_WRITEBACK_BUFFER) begin
        if (!bank_write_enable) begin
          fail("writeback buffer released without its write");
        end
        writeback_busy <= 1'b0;
        writeback_taken <= 1'b0;
      end

      // Response line buffers
      if (job_valid) begin
        job = '{kind: job_kind, buffer: job_buffer, address: job_address, node: job_node, txn: job_txn,
                read_address: job_read_address, read_txn: job_read_txn, handed: cycle};
        if (job_kind == JOB_FORWARD) begin
          if (!writeback_busy || !writeback_taken || job_address != writeback_address) begin
            fail("forward job without its writeback in the buffer");
          end
          forward_queue.push_back(job);
        end else begin
          if (response_busy[job_buffer]) begin
            fail($sformatf("job handed to busy response buffer %0d", job_buffer));
          end
          response_busy[job_buffer] <= 1'b1;
          response_loaded[job_buffer] <= 1'b0;
          response_job[job_buffer] <= job;
          if (job_kind == JOB_SCRUB) begin
            scrub_count[job_buffer] <= 0;
          end else begin
            buffer_order.push_back(job);
          end
        end
      end
      if (load_valid) begin
        response_data[load_buffer] <= read_line;
        response_loaded[load_buffer] <= 1'b1;
      end

      // Correct a scrub buffer in place, then hold scrub_corrected
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (response_busy[buffer] && response_loaded[buffer] && response_job[buffer].kind == JOB_SCRUB) begin
          scrub_count[buffer] <= scrub_count[buffer] + 1;
          if (scrub_count[buffer] == 3) begin
            if (scrub_fix_valid[buffer]) begin
              response_data[buffer] <= scrub_fix[buffer];
              scrub_fix_valid[buffer] <= 1'b0;
            end
            scrub_corrected <= 1'b1;
          end
        end
      end
      if (line_release && (line_select == LINE_RESPONSE_BUFFER0 || line_select == LINE_RESPONSE_BUFFER1)) begin
        if (!response_busy[line_select[0]] || response_job[line_select[0]].kind != JOB_SCRUB
            || !scrub_corrected) begin
          fail("response buffer released that holds no corrected scrub");
        end
        response_busy[line_select[0]] <= 1'b0;
        scrub_corrected <= 1'b0;
        scrub_job_active <= 1'b0;
      end
      if (bank_write_enable && (line_select == LINE_RESPONSE_BUFFER0 || line_select == LINE_RESPONSE_BUFFER1)
          && !scrub_corrected) begin
        fail("scrub rewrite before the buffer was corrected");
      end

      // Take a send, and report a memory read's head in the next cycle, in which it is written
      read_sent <= 1'b0;
      if (send_ready) begin
        send_ready <= 1'b0;
        if (!send_valid) begin
          fail("send taken while none offered");
        end else begin
          entry = blank_event();
          entry.flag = send_poison;
          entry.kind = 2'(send_settle);
          entry.address = send_address;
          entry.node = send_settle ? send_node : memory_node(send_address);
          entry.txn = send_txn;
          log_send.push_back(entry);
          if (send_poison && send_settle) begin
            fail("send marked both poisoned and settle");
          end
          if (!send_poison) begin
            read_sent <= 1'b1;
            read_sent_entry <= send_txn[2:0];
            read_sent_node <= entry.node;
          end
          if (send_poison) begin
            if (!outstanding.exists(send_txn) || outstanding[send_txn].address != send_address
                || outstanding[send_txn].source != send_node) begin
              fail("poisoned response for no outstanding read");
            end else begin
              outstanding.delete(send_txn);
              poisoned++;
            end
            inject_left <= 4;
          end else begin
            memory_queue.push_back('{read: 1'b1, address: send_address, txn: send_txn, data: '0});
          end
        end
      end

      // Inject one packet at a time, an evict job's memory read head last
      if (inject_left > 0) begin
        inject_left <= inject_left - 1;
        if (inject_left == 2 && inject_buffer_job && inject_job.kind == JOB_EVICT) begin
          read_sent <= 1'b1;
          read_sent_entry <= inject_job.read_txn[2:0];
          read_sent_node <= memory_node(inject_job.read_address);
        end
        if (inject_left == 1) begin
          if (inject_forward) begin
            writeback_busy <= 1'b0;
            writeback_taken <= 1'b0;
            inject_forward <= 1'b0;
          end
          if (inject_buffer_job) begin
            if (inject_job.kind == JOB_EVICT) begin
              memory_queue.push_back('{read: 1'b1, address: inject_job.read_address, txn: inject_job.read_txn,
                                       data: '0});
            end
            response_busy[inject_job.buffer] <= 1'b0;
            inject_buffer_job <= 1'b0;
          end
        end
      end else if (!send_ready && !inject_stall && !(inject_random_stall && $urandom_range(3) == 0)) begin
        if (forward_queue.size() > 0) begin
          job = forward_queue.pop_front();
          memory_queue.push_back('{read: 1'b0, address: job.address, txn: 0, data: writeback_data});
          inject_forward <= 1'b1;
          inject_left <= 5;
        end else if ((inject_turn || !send_valid) && buffer_order.size() > 0
                     && cycle >= buffer_order[0].handed + 2) begin
          job = buffer_order.pop_front();
          inject_job <= job;
          inject_buffer_job <= 1'b1;
          inject_turn <= 1'b0;
          if (job.kind == JOB_RESPONSE) begin
            if (!outstanding.exists(job.txn)) begin
              fail($sformatf("response for txn %0d that is not outstanding", job.txn));
            end else begin
              if (outstanding[job.txn].address != job.address || outstanding[job.txn].source != job.node) begin
                fail("response address or node does not match its read");
              end
              if (response_data[job.buffer] != outstanding[job.txn].data) begin
                fail($sformatf("response data for line %h is stale", job.address));
              end
              outstanding.delete(job.txn);
              responses++;
            end
            inject_left <= 5;
          end else begin
            memory_queue.push_back('{read: 1'b0, address: job.address, txn: 0, data: response_data[job.buffer]});
            inject_left <= 6;
          end
        end else if (send_valid) begin
          send_ready <= 1'b1;
          inject_turn <= 1'b1;
        end
      end

      // Serve memory packets in order
      if (memory_wait > 0) begin
        memory_wait <= memory_wait - 1;
      end else if (memory_queue.size() > 0) begin
        memory_packet_t packet;
        refill_t refill;
        int ready_at;
        packet = memory_queue.pop_front();
        memory_wait <= $urandom_range(2);
        if (packet.read) begin
          memory_reads[packet.address] = memory_reads.exists(packet.address) ? memory_reads[packet.address] + 1 : 1;
          refill = '{address: packet.address, txn: packet.txn, poison: 1'b0, data: memory_line(packet.address)};
          if (packet.address inside {held_lines}) begin
            refill_hold.push_back(refill);
          end else begin
            ready_at = cycle + 4 + $urandom_range(memory_latency_max);
            if (refill_ready_cycle.size() > 0 && refill_ready_cycle[$] > ready_at) begin
              ready_at = refill_ready_cycle[$];
            end
            refill_pending.push_back(refill);
            refill_ready_cycle.push_back(ready_at);
          end
        end else begin
          memory[packet.address] = packet.data;
        end
      end
      while (refill_ready_cycle.size() > 0 && refill_ready_cycle[0] <= cycle) begin
        void'(refill_ready_cycle.pop_front());
        refill_queue.push_back(refill_pending.pop_front());
      end
    end

    // Note the first send offer
    if (reset_n && send_valid && !last_send_valid && first_offer < 0) begin
      first_offer = cycle;
    end
    last_send_valid <= send_valid;

    // Keep the stage 3 view
    last_read <= bank_read_enable;
    last_read_way <= bank_read_way;
    last_read_set <= bank_read_set;
    last_load <= bank_read_enable && job_valid && job_kind != JOB_FORWARD;
    last_load_buffer <= job_buffer;
    last_read_kind <= !job_valid ? READ_VERIFY
                      : job_kind == JOB_RESPONSE ? READ_RESPONSE
                      : job_kind == JOB_EVICT ? READ_VICTIM
                      : READ_SCRUB;
    cycle <= reset_n ? cycle + 1 : 0;
  end

  // Directed test helpers, run on the falling edge

  int next_txn = 0;

  function automatic logic [TXN_WIDTH-1:0] take_txn();
    do begin
      next_txn = (next_txn + 1) % 256;
    end while (outstanding.exists(TXN_WIDTH'(next_txn)));
    take_txn = TXN_WIDTH'(next_txn);
  endfunction

  task automatic push_read(input logic [LA_WIDTH-1:0] address);
    request_queue.push_back('{writeback: 1'b0, poison: 1'b0, address: address, source: NODE_WIDTH'($urandom),
                              txn: take_txn(), data: '0});
  endtask

  task automatic push_writeback(input logic [LA_WIDTH-1:0] address, input logic [LINE_WIDTH-1:0] data);
    request_queue.push_back('{writeback: 1'b1, poison: 1'b0, address: address, source: NODE_WIDTH'($urandom),
                              txn: 0, data: data});
  endtask

  task automatic push_poisoned_writeback(input logic [LA_WIDTH-1:0] address, input logic [LINE_WIDTH-1:0] data);
    request_queue.push_back('{writeback: 1'b1, poison: 1'b1, address: address, source: NODE_WIDTH'($urandom),
                              txn: 0, data: data});
  endtask

  task automatic step(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic logic model_quiet();
    model_quiet = request_queue.size() == 0 && !offer_valid && outstanding.size() <= refill_hold.size()
                  && refill_queue.size() == 0 && refill_pending.size() == 0 && !refill_busy
                  && !writeback_busy && response_busy == 2'b00 && memory_queue.size() == 0
                  && forward_queue.size() == 0 && inject_left == 0 && !send_valid && !send_ready
                  && !scrub_valid && !scrub_job_active;
  endfunction

  task automatic wait_quiet(input string where);
    int waited;
    waited = 0;
    while (!model_quiet() && waited < QUIET_LIMIT) begin
      step(1);
      waited++;
    end
    if (waited >= QUIET_LIMIT) begin
      fail($sformatf("%s: traffic did not drain (%0d reads outstanding, %0d queued)",
                     where, outstanding.size(), request_queue.size()));
    end
    step(6);
  endtask

  // Find the refill write of a line, which follows its refill issue by two cycles
  function automatic int refill_way(input logic [LA_WIDTH-1:0] address);
    refill_way = -1;
    foreach (log_refill[index]) begin
      if (log_refill[index].address == address) begin
        foreach (log_write[other]) begin
          if (log_write[other].cycle == log_refill[index].cycle + 2 && log_write[other].kind == LINE_REFILL_BUFFER) begin
            refill_way = log_write[other].way;
          end
        end
      end
    end
  endfunction

  function automatic int request_cycle(input logic [LA_WIDTH-1:0] address, input int occurrence);
    int seen;
    seen = 0;
    request_cycle = -1;
    foreach (log_request[index]) begin
      if (log_request[index].address == address) begin
        if (seen == occurrence) begin
          request_cycle = log_request[index].cycle;
        end
        seen++;
      end
    end
  endfunction

  function automatic int count_reads(input logic [LA_WIDTH-1:0] address);
    count_reads = memory_reads.exists(address) ? memory_reads[address] : 0;
  endfunction

  function automatic int poisoned_count(input logic [LA_WIDTH-1:0] address);
    poisoned_count = 0;
    foreach (log_send[index]) begin
      if (log_send[index].flag && log_send[index].address == address) begin
        poisoned_count++;
      end
    end
  endfunction

  task automatic release_held(input logic [LA_WIDTH-1:0] address);
    foreach (refill_hold[index]) begin
      if (refill_hold[index].address == address) begin
        refill_queue.push_back(refill_hold[index]);
        refill_hold.delete(index);
        break;
      end
    end
    foreach (held_lines[index]) begin
      if (held_lines[index] == address) begin
        held_lines.delete(index);
        break;
      end
    end
  endtask

  // Hit every way in the list once, in order
  task automatic hit_ways(input int set, input int lines [WAYS], input int ways [$]);
    foreach (ways[index]) begin
      push_read(line_address(set, lines[ways[index]]));
      wait_quiet("steering hit");
    end
  endtask

  // Fill a fresh set with eight misses, miss k landing in way fill_order[k]
  int fill_order [WAYS] = '{0, 4, 2, 6, 1, 5, 3, 7};

  task automatic fill_set(input int set, input int first_index, output int lines [WAYS]);
    for (int index = 0; index < WAYS; index++) begin
      lines[fill_order[index]] = first_index + index;
      push_read(line_address(set, first_index + index));
    end
    wait_quiet("fill");
  endtask

  // Tests

  task automatic test_sweep_and_miss();
    logic [LA_WIDTH-1:0] address;
    int issue;
    int refill;
    $display("test sweep: first request offered in cycle 0");
    address = line_address(3, 1);
    push_read(address);
    step(SWEEP_CYCLES + 40);
    issue = request_cycle(address, 0);
    if (issue != SWEEP_CYCLES) begin
      fail($sformatf("first issue in cycle %0d, expected %0d", issue, SWEEP_CYCLES));
    end
    if (first_offer != issue + 2) begin
      fail($sformatf("memory read offered in cycle %0d, expected %0d", first_offer, issue + 2));
    end
    if (log_send.size() == 0 || log_send[0].flag
        || log_send[0].address != address || log_send[0].txn != {5'd1, 3'd0}) begin
      fail("read miss did not send its memory read from entry 0 in stage 2");
    end
    wait_quiet("sweep");
    if (log_refill.size() != 1) begin
      fail("refill did not issue");
    end else begin
      refill = log_refill[0].cycle;
      if (refill_way(address) != 0) begin
        fail($sformatf("first victim of a swept set is way %0d", refill_way(address)));
      end
      if (log_read.size() != 1 || log_read[0].cycle != refill + 5 || log_read[0].way != 0) begin
        fail("refilled miss did not replay in r+4 with its read in r+6");
      end
      if (log_release.size() < 1 || log_release[0].cycle != refill + 2 || log_release[0].kind != LINE_REFILL_BUFFER) begin
        fail("refill buffer not released with the refill write");
      end
    end
    $display("  sweep %0d cycles, miss sent, refill written to way 0, replay hit", issue);
  endtask

  task automatic test_hit_latency();
    logic [LA_WIDTH-1:0] address;
    int issue;
    $display("test hit latency");
    address = line_address(3, 1);
    clear_logs();
    push_read(address);
    wait_quiet("hit");
    issue = request_cycle(address, 0);
    if (log_read.size() != 1 || log_read[0].cycle != issue + 2 || log_read[0].way != 0 || log_read[0].set != 3) begin
      fail("hit read not in stage 2");
    end
    if (log_job.size() != 1 || log_job[0].cycle != issue + 2 || log_job[0].kind != JOB_RESPONSE) begin
      fail("response job not handed over in stage 2");
    end
    if (log_check.size() != 1 || log_check[0].cycle != issue + 3 || log_check[0].kind != READ_RESPONSE) begin
      fail("read line not checked in stage 3");
    end
    if (count_reads(address) != 1) begin
      fail("hit went to memory");
    end
    $display("  issue %0d, bank read %0d, job %0d, line %0d", issue, issue + 2, issue + 2, issue + 3);
  endtask

  task automatic test_fill_and_plru();
    int lines [WAYS];
    int way;
    int set;
    logic [LA_WIDTH-1:0] first;
    logic [LA_WIDTH-1:0] second;
    set = 17;
    $display("test eight misses fill a set, then the pseudo-LRU sequence with a pending way");
    clear_logs();
    for (int index = 0; index < WAYS; index++) begin
      lines[fill_order[index]] = 100 + index;
      push_read(line_address(set, 100 + index));
    end
    step(12);
    if (log_request.size() != WAYS || log_request[WAYS-1].cycle != log_request[0].cycle + WAYS - 1) begin
      fail("eight misses did not issue in consecutive cycles");
    end
    wait_quiet("fill");
    for (int index = 0; index < WAYS; index++) begin
      way = refill_way(line_address(set, 100 + index));
      if (way != fill_order[index]) begin
        fail($sformatf("miss %0d of a fresh set took way %0d, expected %0d", index, way, fill_order[index]));
      end
    end

    // Steer the tree to way 4 and allocate it
    hit_ways(set, lines, '{5, 6, 0});
    clear_logs();
    first = line_address(set, 200);
    held_lines.push_back(first);
    push_read(first);
    step(40);

    // Hit ways 5, 6 and 0 again, so that the tree points at the pending way 4
    hit_ways(set, lines, '{5, 6, 0});
    second = line_address(set, 201);
    held_lines.push_back(second);
    push_read(second);
    step(40);
    release_held(second);
    step(40);
    way = refill_way(second);
    if (way != 5) begin
      fail($sformatf("second miss took way %0d, expected 5 beside pending way 4", way));
    end
    release_held(first);
    wait_quiet("plru");
    way = refill_way(first);
    if (way != 4) begin
      fail($sformatf("first miss took way %0d, expected 4", way));
    end
    $display("  fill order 0 4 2 6 1 5 3 7, way 4 allocated, next miss took way %0d", refill_way(second));
  endtask

  task automatic test_same_line_misses();
    logic [LA_WIDTH-1:0] address;
    int first;
    int second;
    $display("test two misses to one line one cycle apart");
    address = line_address(40, 7);
    clear_logs();
    push_read(address);
    push_read(address);
    wait_quiet("same line");
    first = request_cycle(address, 0);
    second = request_cycle(address, 1);
    if (second != first + 1) begin
      fail($sformatf("reads issued in cycles %0d and %0d, not one apart", first, second));
    end
    if (count_reads(address) != 1) begin
      fail($sformatf("line read from memory %0d times", count_reads(address)));
    end
    if (log_job.size() != 2) begin
      fail("both reads were not answered from the slice");
    end
    $display("  issued %0d and %0d, one memory read, two responses", first, second);
  endtask

  // A writeback hit and a refill meet in one tag macro word (ways 2 and 3)
  task automatic test_tag_word(input int set, input logic refill_first);
    int lines [WAYS];
    logic [LA_WIDTH-1:0] missing;
    logic [LA_WIDTH-1:0] written;
    logic [LA_WIDTH-1:0] evictor;
    logic [LINE_WIDTH-1:0] data;
    int writeback_issue;
    int refill_issue;
    if (refill_first) begin
      $display("test refill and writeback to one tag word, refill first");
    end else begin
      $display("test refill and writeback to one tag word, writeback first");
    end
    fill_set(set, 300, lines);

    // Make way 3 the victim and leave its refill waiting
    hit_ways(set, lines, '{2, 1, 7});
    missing = line_address(set, 400);
    held_lines.push_back(missing);
    push_read(missing);
    step(30);
    refill_gate = 1'b0;
    release_held(missing);
    step(60);
    if (!refill_busy || refill_taken || refill_buffer.address != missing) begin
      fail("held refill is not in the refill buffer");
    end

    // Write back the line in way 2 one cycle beside the refill of way 3
    written = line_address(set, lines[2]);
    data = random_line();
    clear_logs();
    if (refill_first) begin
      request_gate = 1'b0;
      push_writeback(written, data);
      step(3);
      refill_gate = 1'b1;
      while (log_refill.size() == 0) begin
        step(1);
      end
      request_gate = 1'b1;
    end else begin
      push_writeback(written, data);
      while (log_request.size() == 0) begin
        step(1);
      end
      refill_gate = 1'b1;
    end
    wait_quiet("tag word");
    writeback_issue = request_cycle(written, 0);
    refill_issue = log_refill.size() > 0 ? log_refill[0].cycle : -100;
    if (refill_first ? writeback_issue != refill_issue + 1 : refill_issue != writeback_issue + 1) begin
      fail($sformatf("writeback issued in %0d and refill in %0d, not one cycle apart", writeback_issue, refill_issue));
    end
    if (refill_way(missing) != 3) begin
      fail("refill did not land in way 3");
    end

    // The refilled line stays, and the written line is evicted dirty
    push_read(missing);
    wait_quiet("refilled line");
    if (count_reads(missing) != 1) begin
      fail("refilled tag lost by the writeback's tag write");
    end
    lines[3] = 400;
    hit_ways(set, lines, '{3, 0, 6});
    evictor = line_address(set, 401);
    clear_logs();
    push_read(evictor);
    wait_quiet("evict");
    if (log_job.size() < 1 || log_job[0].kind != JOB_EVICT || log_job[0].address != written) begin
      fail("written line was not evicted dirty");
    end else if (memory_line(written) != data) begin
      fail("memory writeback of the evicted line carries the wrong data");
    end
    push_read(written);
    wait_quiet("reread");
    $display("  writeback %0d, refill %0d, dirty bit and refilled tag both kept", writeback_issue, refill_issue);
  endtask

  task automatic test_refill_victim();
    int lines [WAYS];
    int set;
    int refill;
    logic [LA_WIDTH-1:0] missing;
    logic [LA_WIDTH-1:0] other;
    set = 50;
    $display("test a read offered right behind a refill does not evict the refilled line");
    fill_set(set, 700, lines);

    // Allocate way 3, then point the tree back at it
    hit_ways(set, lines, '{2, 1, 7});
    missing = line_address(set, 800);
    held_lines.push_back(missing);
    push_read(missing);
    step(30);
    hit_ways(set, lines, '{2, 1, 7});
    refill_gate = 1'b0;
    release_held(missing);
    step(30);

    // Offer a miss to the same set in the cycle after the refill issues
    other = line_address(set, 801);
    request_gate = 1'b0;
    clear_logs();
    push_read(other);
    step(3);
    refill_gate = 1'b1;
    while (log_refill.size() == 0) begin
      step(1);
    end
    request_gate = 1'b1;
    wait_quiet("refill victim");
    refill = log_refill[0].cycle;
    if (request_cycle(other, 0) != refill + 4) begin
      fail($sformatf("read offered in r+1 issued in cycle %0d, expected r+4 = %0d", request_cycle(other, 0), refill + 4));
    end
    if (refill_way(missing) != 3 || count_reads(missing) != 1) begin
      fail("refilled line was evicted before its re-read");
    end
    $display("  refill %0d, refilled miss replayed first, waiting read issued %0d", refill, request_cycle(other, 0));
  endtask

  task automatic test_writebacks();
    logic [LA_WIDTH-1:0] address;
    logic [LINE_WIDTH-1:0] data;
    int issue;
    $display("test writeback hit and writeback miss");
    address = line_address(3, 1);
    data = random_line();
    clear_logs();
    push_writeback(address, data);
    wait_quiet("writeback hit");
    issue = request_cycle(address, 0);
    if (log_write.size() != 1 || log_write[0].cycle != issue + 2 || log_write[0].kind != LINE_WRITEBACK_BUFFER
        || log_write[0].way != 0 || log_release.size() != 1 || log_release[0].cycle != issue + 2) begin
      fail("writeback hit did not write and release its buffer in w+3");
    end
    if (log_job.size() != 0) begin
      fail("writeback hit handed over a job");
    end

    address = line_address(41, 9);
    clear_logs();
    push_writeback(address, random_line());
    wait_quiet("writeback miss");
    issue = request_cycle(address, 0);
    if (log_job.size() != 1 || log_job[0].cycle != issue + 2 || log_job[0].kind != JOB_FORWARD
        || log_job[0].address != address || log_write.size() != 0) begin
      fail("writeback miss was not forwarded in w+3 without a write");
    end
    push_read(address);
    wait_quiet("read after forward");
    if (count_reads(address) != 1) begin
      fail("forwarded writeback was allocated");
    end
    $display("  hit written in w+3, miss forwarded in w+3 and read back from memory");
  endtask

  task automatic test_poisoned_writebacks();
    logic [LA_WIDTH-1:0] address;
    int issue;
    int reads;
    $display("test poisoned writeback on a clean hit, a dirty hit and a miss");
    for (int round = 0; round < 3; round++) begin
      address = line_address(44, 2 + round);

      // Bring the line in, and dirty it in the second round
      if (round < 2) begin
        push_read(address);
        wait_quiet("line for a poisoned writeback");
      end
      if (round == 1) begin
        push_writeback(address, random_line());
        wait_quiet("dirty the line");
      end

      // The poisoned writeback is forwarded without a data write
      reads = count_reads(address);
      clear_logs();
      push_poisoned_writeback(address, random_line());
      wait_quiet("poisoned writeback");
      issue = request_cycle(address, 0);
      if (log_job.size() != 1 || log_job[0].cycle != issue + 2 || log_job[0].kind != JOB_FORWARD
          || log_job[0].address != address || log_write.size() != 0 || log_release.size() != 0) begin
        fail($sformatf("poisoned writeback, round %0d, was not forwarded in w+3 without a write", round));
      end

      // The line is gone, so a read goes to memory and gets the forwarded data
      push_read(address);
      wait_quiet("read after a poisoned writeback");
      if (count_reads(address) != reads + 1) begin
        fail($sformatf("poisoned writeback, round %0d, left the line in the slice", round));
      end
    end
    $display("  forwarded in w+3 without a write, and the line read back from memory");
  endtask

  task automatic test_timeout();
    logic [LA_WIDTH-1:0] address;
    logic [LA_WIDTH-1:0] unsent;
    logic [TXN_WIDTH-1:0] owed;
    int issue;
    int retired;
    $display("test miss timeout");
    miss_timeout = 16'd100;
    address = line_address(60, 3);
    held_lines.push_back(address);
    clear_logs();
    push_read(address);
    step(150);
    issue = request_cycle(address, 0);
    if (log_timeout.size() != 1 || log_timeout[0].cycle != issue + 1 + 100
        || log_timeout[0].address[31:0] != address[31:0]) begin
      fail($sformatf("timeout not raised 100 cycles after allocation in %0d", issue + 1));
    end
    retired = log_timeout.size() > 0 ? log_timeout[0].cycle - issue - 1 : -1;
    if (log_send.size() < 2 || !log_send[1].flag || log_send[1].address != address) begin
      fail("no poisoned response after the timeout");
    end

    // The settle read follows the poisoned response: the same line, the next generation, the same node
    if (log_send.size() != 3 || log_send[2].flag || log_send[2].kind != 2'd1 || log_send[2].address != address
        || log_send[2].txn != {log_send[0].txn[TXN_WIDTH-1:3] + 5'd1, log_send[0].txn[2:0]}
        || log_send[2].node != log_send[0].node) begin
      fail("no settle read after the poisoned response");
    end
    owed = log_send.size() > 0 ? log_send[0].txn : '0;
    miss_timeout = 16'd4096;

    // The late refill is dropped, and a new read of the line misses into another entry
    clear_logs();
    release_held(address);
    step(80);
    if (log_refill.size() != 1 || log_write.size() != 0 || log_release.size() != 1
        || log_release[0].kind != LINE_REFILL_BUFFER) begin
      fail("late refill was not dropped with only a buffer release");
    end
    push_read(address);
    wait_quiet("after timeout");
    for (int waited = 0; waited < 1000 && outstanding.size() > 0; waited++) begin
      step(1);
    end
    if (count_reads(address) != 3) begin
      fail("line installed by a late refill");
    end
    if (log_send.size() != 1 || log_send[0].txn[2:0] == owed[2:0]) begin
      fail("new read took the entry that waits for its settle read");
    end

    // The settle read's refill is dropped too, and frees the entry for the next miss
    clear_logs();
    release_held(address);
    wait_quiet("settle read refill");
    if (log_refill.size() != 1 || log_write.size() != 0 || log_send.size() != 0) begin
      fail($sformatf("settle read refill was not dropped: %0d refills, %0d writes, %0d sends", log_refill.size(),
                     log_write.size(), log_send.size()));
    end
    push_read(line_address(60, 4));
    wait_quiet("miss after the settle read");
    if (log_send.size() != 1 || log_send[0].txn != {owed[TXN_WIDTH-1:3] + 5'd2, owed[2:0]}) begin
      fail("entry not free for the next miss after its settle read's refill");
    end

    // A miss whose memory read is never taken retires from SEND
    miss_timeout = 16'd100;
    unsent = line_address(61, 3);
    inject_stall = 1'b1;
    clear_logs();
    push_read(unsent);
    step(120);
    if (log_timeout.size() != 1) begin
      fail("miss in SEND did not time out");
    end
    inject_stall = 1'b0;
    step(20);
    if (log_send.size() != 1 || !log_send[0].flag || count_reads(unsent) != 0) begin
      fail("retired unsent miss was not answered poisoned without a memory read");
    end
    miss_timeout = 16'd4096;
    wait_quiet("timeout");

    // A read that parks in the cycle its miss retires is woken by the retirement
    address = line_address(63, 3);
    held_lines.push_back(address);
    miss_timeout = 16'd100;
    clear_logs();
    push_read(address);
    step(30);
    held_lines.delete();
    request_gate = 1'b0;
    push_read(address);
    issue = request_cycle(address, 0);
    while (cycle < issue + 100) begin
      step(1);
    end
    request_gate = 1'b1;
    step(20);
    miss_timeout = 16'd4096;
    if (request_cycle(address, 1) != issue + 100 || log_timeout.size() != 1 || log_timeout[0].cycle != issue + 101) begin
      fail("second read did not reach stage 1 in the cycle its miss retired");
    end
    wait_quiet("park meets retirement");
    if (count_reads(address) != 3) begin
      fail("read parked behind a retiring miss was not woken");
    end
    release_held(address);
    wait_quiet("late refill");

    // A poisoned refill retires its miss without a write
    address = line_address(62, 3);
    held_lines.push_back(address);
    push_read(address);
    step(30);
    clear_logs();
    foreach (refill_hold[index]) begin
      refill_hold[index].poison = 1'b1;
    end
    release_held(address);
    wait_quiet("poisoned refill");
    if (log_refill.size() != 1 || log_write.size() != 0 || log_timeout.size() != 0 || log_send.size() != 1
        || !log_send[0].flag || log_send[0].address != address) begin
      fail("poisoned refill did not retire its miss with a poisoned response");
    end
    $display("  retired %0d cycles after allocation, late refill dropped, unsent miss and poisoned refill retired", retired);
  endtask

  task automatic test_timeout_order();
    logic [LA_WIDTH-1:0] first;
    logic [LA_WIDTH-1:0] older;
    logic [LA_WIDTH-1:0] younger;
    $display("test two misses that expire together retire lowest entry first");
    first = line_address(64, 3);
    older = line_address(65, 3);
    younger = line_address(66, 3);

    // Leave the older miss in entry 1 and the younger one in entry 0
    held_lines.push_back(older);
    held_lines.push_back(younger);
    push_read(first);
    push_read(older);
    wait_quiet("older miss");
    push_read(younger);
    wait_quiet("younger miss");

    // Lower the limit below both counts, so that both expire in one cycle
    clear_logs();
    miss_timeout = 16'd5;
    step(4);
    miss_timeout = 16'd4096;
    if (log_timeout.size() != 2 || log_timeout[0].address[31:0] != younger[31:0]
        || log_timeout[1].address[31:0] != older[31:0] || log_timeout[1].cycle != log_timeout[0].cycle + 1) begin
      fail("expired misses did not retire lowest entry first, one a cycle");
    end
    release_held(older);
    release_held(younger);
    wait_quiet("expired together");
    if (poisoned_count(older) != 1 || poisoned_count(younger) != 1) begin
      fail("expired misses were not answered poisoned");
    end
    $display("  entry 0 retired in cycle %0d and entry 1 in the next", log_timeout.size() > 0 ? log_timeout[0].cycle : -1);
  endtask

  task automatic test_scrub();
    logic [LA_WIDTH-1:0] address;
    logic [LINE_WIDTH-1:0] stored;
    int start;
    int lines [WAYS];
    $display("test scrub with a flipped data bit, then a scrub cancelled by a writeback");
    fill_set(80, 500, lines);
    address = line_address(80, lines[6]);
    stored = array_data[6][80];
    array_data[6][80][17] = ~array_data[6][80][17];
    scrub_fix[0] = stored;
    scrub_fix[1] = stored;
    scrub_fix_valid = 2'b11;
    clear_logs();
    scrub_way = 3'd6;
    scrub_set = 8'd80;
    scrub_valid = 1'b1;
    wait_quiet("scrub");
    scrub_fix_valid = 2'b00;
    start = log_scrub.size() > 0 ? log_scrub[0].cycle : -100;
    if (log_read.size() != 2 || log_read[0].cycle != start + 2 || log_read[1].cycle != start + 13) begin
      fail("scrub reread not in s+2 or verify read not in s+13");
    end
    if (log_write.size() != 1 || log_write[0].cycle != start + 10 || log_write[0].way != 6
        || log_write[0].set != 80 || log_write[0].kind[1] != 1'b1) begin
      fail("scrub rewrite not in s+10 from the response buffer");
    end
    if (log_check.size() != 2 || log_check[0].kind != READ_SCRUB || log_check[1].kind != READ_VERIFY) begin
      fail("scrub reads not seen as READ_SCRUB and READ_VERIFY");
    end
    if (array_data[6][80] != stored) begin
      fail("scrub did not write the corrected line back");
    end
    push_read(address);
    wait_quiet("scrubbed read");

    // A writeback to the scrubbed way after the reread cancels the rest
    address = line_address(80, lines[5]);
    clear_logs();
    scrub_way = 3'd5;
    scrub_set = 8'd80;
    scrub_valid = 1'b1;
    step(4);
    push_writeback(address, random_line());
    wait_quiet("stale scrub");
    if (log_write.size() != 1 || log_write[0].kind != LINE_WRITEBACK_BUFFER) begin
      fail("cancelled scrub still rewrote its line");
    end
    if (log_read.size() != 1) begin
      fail("cancelled scrub still ran its verify read");
    end
    push_read(address);
    wait_quiet("stale scrub read");
    $display("  reread s+2, rewrite s+10, verify s+13; cancelled scrub released its buffer only");
  endtask

  task automatic test_tag_repair();
    logic [LA_WIDTH-1:0] address;
    int lines [WAYS];
    int issue;
    $display("test tag repair of a single and a double error");
    fill_set(90, 600, lines);
    address = line_address(90, lines[5]);

    // Flip one bit of the way 5 slot (macro 2, upper slot)
    dut.g_macro[2].u_tags.u_macro.memory[90][64 + 9] = ~dut.g_macro[2].u_tags.u_macro.memory[90][64 + 9];
    clear_logs();
    push_read(address);
    wait_quiet("repair");
    issue = request_cycle(address, 0);
    if (log_tag_error.size() != 1 || log_tag_error[0].cycle != issue + 2 || log_tag_error[0].way != 5
        || log_tag_error[0].flag || log_tag_error[0].set != 90) begin
      fail("single tag error not reported in stage 2");
    end
    if (log_read.size() != 1 || log_read[0].cycle != issue + 5 || count_reads(address) != 1) begin
      fail("repaired read did not replay and hit");
    end

    // Two flipped bits clear the slot, so the line is read again from memory
    address = line_address(90, lines[1]);
    dut.g_macro[0].u_tags.u_macro.memory[90][64 + 3] = ~dut.g_macro[0].u_tags.u_macro.memory[90][64 + 3];
    dut.g_macro[0].u_tags.u_macro.memory[90][64 + 20] = ~dut.g_macro[0].u_tags.u_macro.memory[90][64 + 20];
    clear_logs();
    push_read(address);
    wait_quiet("fatal repair");
    if (log_tag_error.size() != 1 || !log_tag_error[0].flag || log_tag_error[0].way != 1) begin
      fail("double tag error not reported as fatal");
    end
    if (count_reads(address) != 2) begin
      fail("cleared slot still hit");
    end
    $display("  corrected error repaired and replayed, uncorrectable slot cleared and refetched");
  endtask

  // Check one tag event
  function automatic logic tag_event_is(input event_t entry, input int at, input int set, input int way,
                                        input logic hard);
    tag_event_is = entry.cycle == at && entry.set == SET_WIDTH'(set) && entry.way == 3'(way) && !entry.flag
                   && entry.kind == 2'(hard);
  endfunction

  task automatic test_tag_hard_error();
    logic [LA_WIDTH-1:0] address;
    logic [LA_WIDTH-1:0] neighbour;
    logic [LA_WIDTH-1:0] other;
    logic [TAG_WIDTH-1:0] tag;
    int lines [WAYS];
    int other_lines [WAYS];
    int issue;
    $display("test a stuck tag bit, and a second set's error behind its repair");
    fill_set(92, 800, lines);
    fill_set(93, 900, other_lines);
    address = line_address(92, lines[5]);
    tag = {address[LA_WIDTH-1:SET_LSB+SET_WIDTH], address[SET_LSB-1:0]};

    // Stick tag bit 9 of the way 5 slot (macro 2, upper slot) at its opposite
    macro_faults::tag_stuck_address = 92;
    macro_faults::tag_stuck_half = 1;
    macro_faults::tag_stuck_tag = tag;
    macro_faults::tag_stuck_bit = 64 + 9;
    macro_faults::tag_stuck_value = !tag[9];
    macro_faults::tag_stuck_taken = 1'b0;
    macro_faults::tag_stuck_armed = 1'b1;
    step(2);
    if (!macro_faults::tag_stuck_taken) begin
      fail("no tag macro took the stuck bit");
    end

    // Read the line of the stuck slot twice, one repair and one repeat each
    for (int pass = 0; pass < 2; pass++) begin
      clear_logs();
      push_read(address);
      wait_quiet("stuck tag bit");
      issue = request_cycle(address, 0);
      if (log_tag_error.size() != 2 || !tag_event_is(log_tag_error[0], issue + 2, 92, 5, 1'b0)
          || !tag_event_is(log_tag_error[1], issue + 5, 92, 5, 1'b1)
          || log_tag_error[1].extra != SET_WIDTH'(TAG_COLUMN[TAG_CHECK_WIDTH*9 +: TAG_CHECK_WIDTH])) begin
        fail($sformatf("pass %0d: %0d tag events, not a repair in stage 2 and a repeat three cycles later",
                       pass, log_tag_error.size()));
      end
      if (log_read.size() != 1 || log_read[0].cycle != issue + 5 || log_read[0].way != 5 || count_reads(address) != 1) begin
        fail($sformatf("pass %0d: stuck line not read from way 5 by the replay of its repair", pass));
      end
    end

    // Flip a bit of way 2 in set 93, and read its way 4 in the cycle after a read of the stuck set
    neighbour = line_address(92, lines[1]);
    other = line_address(93, other_lines[4]);
    dut.g_macro[1].u_tags.u_macro.memory[93][20] = ~dut.g_macro[1].u_tags.u_macro.memory[93][20];
    clear_logs();
    push_read(neighbour);
    push_read(other);
    wait_quiet("error behind a held repair");
    issue = request_cycle(neighbour, 0);
    if (request_cycle(other, 0) != issue + 1) begin
      fail("reads of the two sets not issued one cycle apart");
    end
    if (log_tag_error.size() != 3 || !tag_event_is(log_tag_error[0], issue + 2, 92, 5, 1'b0)
        || !tag_event_is(log_tag_error[1], issue + 5, 92, 5, 1'b1)
        || !tag_event_is(log_tag_error[2], issue + 6, 93, 2, 1'b0)) begin
      fail($sformatf("%0d tag events, not the stuck set's repair and repeat and one later repair of set 93",
                     log_tag_error.size()));
    end
    if (log_read.size() != 2 || log_read[0].cycle != issue + 5 || log_read[1].cycle != issue + 9
        || log_read[1].way != 4 || count_reads(other) != 1) begin
      fail("deferred read not repaired on its next pass and read from way 4");
    end

    // Flip a bit of way 0 while the stuck set is held, so that the held replay repairs again
    clear_logs();
    push_read(address);
    while (log_request.size() == 0) begin
      step(1);
    end
    issue = log_request[0].cycle;
    while (cycle < issue + 3) begin
      step(1);
    end
    dut.g_macro[0].u_tags.u_macro.memory[92][20] = ~dut.g_macro[0].u_tags.u_macro.memory[92][20];
    wait_quiet("new error during the hold");
    if (log_tag_error.size() != 3 || !tag_event_is(log_tag_error[0], issue + 2, 92, 5, 1'b0)
        || !tag_event_is(log_tag_error[1], issue + 5, 92, 5, 1'b1)
        || !tag_event_is(log_tag_error[2], issue + 8, 92, 5, 1'b1)) begin
      fail($sformatf("%0d tag events, not a repair and two repeats for a new error in the held replay",
                     log_tag_error.size()));
    end
    if (log_read.size() != 1 || log_read[0].cycle != issue + 8 || log_read[0].way != 5) begin
      fail("held replay that repaired a new error was not decided in its next pass");
    end

    // Free the bit, after which one repair holds
    macro_faults::tag_stuck_armed = 1'b0;
    clear_logs();
    push_read(address);
    wait_quiet("freed bit");
    push_read(address);
    wait_quiet("freed bit, second read");
    if (log_tag_error.size() != 1 || log_tag_error[0].kind != 2'd0) begin
      fail($sformatf("%0d tag events after the bit was freed, not one repair", log_tag_error.size()));
    end
    $display("  each read repaired once and decided in its replay, repeat reported, error behind the hold deferred");
  endtask

  // A refill writes the held tag word between a repair and its replay
  task automatic test_tag_hard_error_refill();
    logic [LA_WIDTH-1:0] missing;
    logic [LA_WIDTH-1:0] written;
    logic [LINE_WIDTH-1:0] data;
    logic [TAG_WIDTH-1:0] tag;
    int lines [WAYS];
    int writeback_issue;
    $display("test a refill into the held tag word of a stuck bit");
    fill_set(94, 1000, lines);

    // Make way 4 the victim and leave its refill waiting
    hit_ways(94, lines, '{5, 6, 0});
    missing = line_address(94, 1100);
    held_lines.push_back(missing);
    push_read(missing);
    step(30);
    refill_gate = 1'b0;
    release_held(missing);
    step(60);
    if (!refill_busy || refill_taken || refill_buffer.address != missing) begin
      fail("held refill is not in the refill buffer");
    end

    // Stick tag bit 9 of way 5, in the same macro word as way 4
    written = line_address(94, lines[5]);
    tag = {written[LA_WIDTH-1:SET_LSB+SET_WIDTH], written[SET_LSB-1:0]};
    macro_faults::tag_stuck_address = 94;
    macro_faults::tag_stuck_half = 1;
    macro_faults::tag_stuck_tag = tag;
    macro_faults::tag_stuck_bit = 64 + 9;
    macro_faults::tag_stuck_value = !tag[9];
    macro_faults::tag_stuck_taken = 1'b0;
    macro_faults::tag_stuck_armed = 1'b1;
    step(2);

    // Write back way 5 and offer the refill of way 4 in the next cycle
    data = random_line();
    clear_logs();
    push_writeback(written, data);
    while (log_request.size() == 0) begin
      step(1);
    end
    refill_gate = 1'b1;
    wait_quiet("refill beside a held repair");
    writeback_issue = request_cycle(written, 0);
    if (log_refill.size() != 1 || log_refill[0].cycle != writeback_issue + 1 || refill_way(missing) != 4) begin
      fail("refill of way 4 not issued in the cycle after the writeback");
    end
    if (log_write.size() != 2 || log_write[1].cycle != writeback_issue + 6 || log_write[1].way != 5
        || log_write[1].kind != LINE_WRITEBACK_BUFFER) begin
      fail("held writeback not written in its first replay, ahead of the refilled miss");
    end
    if (count_reads(missing) != 1 || log_read.size() != 1 || log_read[0].way != 4) begin
      fail("refilled tag lost by the held writeback's tag write");
    end

    // Read both lines back with the bit freed
    macro_faults::tag_stuck_armed = 1'b0;
    push_read(written);
    push_read(missing);
    wait_quiet("held word reread");
    if (count_reads(missing) != 1 || count_reads(written) != 1) begin
      fail("line of the held word read from memory");
    end
    $display("  writeback %0d written in %0d, refilled tag kept in the held word", writeback_issue,
             writeback_issue + 6);
  endtask

  task automatic test_random();
    int sets [3] = '{120, 121, 122};
    logic [LA_WIDTH-1:0] address;
    int choice;
    int answered;
    int kinds [4] = '{0, 0, 0, 0};
    $display("test random reads, writebacks and scrubs over 3 sets of 12 lines");
    inject_random_stall = 1'b1;
    answered = responses;
    clear_logs();
    for (int request = 0; request < RANDOM_REQUESTS; request++) begin
      address = line_address(sets[$urandom_range(2)], $urandom_range(11));
      choice = $urandom_range(99);
      if (choice < 25) begin
        push_writeback(address, random_line());
      end else begin
        push_read(address);
      end
      if (!scrub_valid && !scrub_job_active && $urandom_range(30) == 0) begin
        scrub_way = 3'($urandom);
        scrub_set = 8'(sets[$urandom_range(2)]);
        scrub_valid = 1'b1;
      end
      while (request_queue.size() > 6 || outstanding.size() > 40) begin
        step(1);
      end
      step($urandom_range(2));
    end
    wait_quiet("random");
    inject_random_stall = 1'b0;
    foreach (log_job[index]) begin
      kinds[log_job[index].kind]++;
    end
    $display("  %0d responses checked against the latest data, %0d evict, %0d forward and %0d scrub jobs",
             responses - answered, kinds[JOB_EVICT], kinds[JOB_FORWARD], kinds[JOB_SCRUB]);
  endtask

  // Reach one tag macro word by a macro number
  function automatic logic [2*TAG_SLOT_WIDTH-1:0] tag_word(input int macro, input int set);
    case (macro)
      0: tag_word = dut.g_macro[0].u_tags.u_macro.memory[set];
      1: tag_word = dut.g_macro[1].u_tags.u_macro.memory[set];
      2: tag_word = dut.g_macro[2].u_tags.u_macro.memory[set];
      default: tag_word = dut.g_macro[3].u_tags.u_macro.memory[set];
    endcase
  endfunction

  task automatic flip_tag_bit(input int macro, input int set, input int bit_index);
    case (macro)
      0: dut.g_macro[0].u_tags.u_macro.memory[set][bit_index] = ~dut.g_macro[0].u_tags.u_macro.memory[set][bit_index];
      1: dut.g_macro[1].u_tags.u_macro.memory[set][bit_index] = ~dut.g_macro[1].u_tags.u_macro.memory[set][bit_index];
      2: dut.g_macro[2].u_tags.u_macro.memory[set][bit_index] = ~dut.g_macro[2].u_tags.u_macro.memory[set][bit_index];
      default: dut.g_macro[3].u_tags.u_macro.memory[set][bit_index] = ~dut.g_macro[3].u_tags.u_macro.memory[set][bit_index];
    endcase
  endtask

  // Random traffic over three sets, one with a stuck tag bit and the others with single flips
  task automatic test_random_tag_errors();
    int sets [3] = '{120, 121, 122};
    logic [LA_WIDTH-1:0] address;
    logic [2*TAG_SLOT_WIDTH-1:0] word;
    logic [TAG_SLOT_WIDTH-1:0] slot;
    int answered;
    int stuck_way;
    int flips;
    int set;
    int way;
    int bit_index;
    $display("test random reads and writebacks with a stuck tag bit in set 121 and single flips in sets 120 and 122");

    // Stick tag bit 3 of the first valid slot of set 121
    stuck_way = -1;
    for (int candidate = WAYS - 1; candidate >= 0; candidate--) begin
      word = tag_word(candidate / 2, 121);
      if (word[TAG_SLOT_WIDTH * (candidate % 2) + TAG_VALID_BIT]) begin
        stuck_way = candidate;
      end
    end
    if (stuck_way < 0) begin
      fail("set 121 holds no valid slot");
      return;
    end
    word = tag_word(stuck_way / 2, 121);
    macro_faults::tag_stuck_address = 121;
    macro_faults::tag_stuck_half = stuck_way % 2;
    macro_faults::tag_stuck_tag = word[TAG_SLOT_WIDTH * (stuck_way % 2) +: TAG_WIDTH];
    macro_faults::tag_stuck_bit = TAG_SLOT_WIDTH * (stuck_way % 2) + 3;
    macro_faults::tag_stuck_value = !word[TAG_SLOT_WIDTH * (stuck_way % 2) + 3];
    macro_faults::tag_stuck_taken = 1'b0;
    macro_faults::tag_stuck_armed = 1'b1;
    step(2);
    if (!macro_faults::tag_stuck_taken) begin
      fail("no tag macro took the stuck bit");
    end

    inject_random_stall = 1'b1;
    answered = responses;
    flips = 0;
    clear_logs();
    for (int request = 0; request < RANDOM_REQUESTS / 3; request++) begin
      address = line_address(sets[$urandom_range(2)], $urandom_range(11));
      if ($urandom_range(99) < 25) begin
        push_writeback(address, random_line());
      end else begin
        push_read(address);
      end

      // Flip one tag bit of a clean slot in set 120 or 122 now and then, so that no slot gets two
      if ($urandom_range(20) == 0) begin
        set = $urandom_range(1) == 0 ? 120 : 122;
        way = $urandom_range(WAYS - 1);
        word = tag_word(way / 2, set);
        slot = word[TAG_SLOT_WIDTH * (way % 2) +: TAG_SLOT_WIDTH];
        if (slot[TAG_DATA_WIDTH +: TAG_CHECK_WIDTH] == tag_check(slot[TAG_DATA_WIDTH-1:0])) begin
          bit_index = TAG_SLOT_WIDTH * (way % 2) + $urandom_range(TAG_DATA_WIDTH + TAG_CHECK_WIDTH - 1);
          flip_tag_bit(way / 2, set, bit_index);
          flips++;
        end
      end
      while (request_queue.size() > 6 || outstanding.size() > 40) begin
        step(1);
      end
      step($urandom_range(2));
    end
    wait_quiet("random with tag errors");
    inject_random_stall = 1'b0;
    macro_faults::tag_stuck_armed = 1'b0;
    $display("  %0d responses checked against the latest data, %0d flips, %0d tag events", responses - answered,
             flips, log_tag_error.size());
  endtask

  initial begin
    int seed;
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    timeout_enable = 1'b1;
    miss_timeout = 16'd4096;
    way_mask = '1;
    send_ready = 1'b0;
    scrub_valid = 1'b0;
    scrub_way = '0;
    scrub_set = '0;
    scrub_corrected = 1'b0;
    offer = '{writeback: 1'b0, poison: 1'b0, address: '0, source: '0, txn: '0, data: '0};
    refill_buffer = '{address: '0, txn: '0, poison: 1'b0, data: '0};
    repeat (8) @(negedge clk);
    reset_n = 1'b1;

    test_sweep_and_miss();
    test_hit_latency();
    test_fill_and_plru();
    test_same_line_misses();
    test_writebacks();
    test_poisoned_writebacks();
    test_refill_victim();
    test_tag_word(30, 1'b0);
    test_tag_word(31, 1'b1);
    test_timeout();
    test_timeout_order();
    test_scrub();
    test_tag_repair();
    test_tag_hard_error();
    test_tag_hard_error_refill();
    test_random();
    test_random_tag_errors();

    if (outstanding.size() != 0 || refill_hold.size() != 0) begin
      fail("reads left unanswered at the end");
    end
    $display("%0d responses, %0d poisoned, %0d cycles", responses, poisoned, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
