// Register port testbench

`timescale 1ns/1ps

module cfg_tb;
  import llc_pkg::*;

  localparam logic [7:0] REG_SCRUB_DROPS = 8'h15;

  // Clocks, with periods changed between phases
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  realtime clk_half = 0.5;
  realtime cfg_half = 5.0;

  always #(clk_half) clk = ~clk;

  initial begin
    #(1.37);
    forever #(cfg_half) cfg_clk = ~cfg_clk;
  end

  // Stop a hung run
  initial begin
    #2000000;
    $display("BENCH FAIL watchdog expired");
    $finish;
  end

  logic rst_n;
  logic reset_n;
  logic cfg_rst_n;
  logic cfg_req;
  logic cfg_we;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic request;
  logic request_write;
  logic [7:0] request_address;
  logic [31:0] request_data;
  logic acknowledge;
  logic [31:0] acknowledge_data;
  logic scrub_enable;
  logic timeout_enable;
  logic [15:0] miss_timeout;
  logic [5:0] memory_select;
  logic [63:0] memory_node;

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
  logic [7:0] scrub_drop_count;
  logic scrub_drop_clear;
  logic head_error_valid;
  logic head_error_fatal;
  logic head_error_word;
  logic [7:0] head_error_syndrome;
  logic [31:0] head_error_address;
  logic timeout_valid;
  logic [31:0] timeout_address;
  logic [LINKS-1:0] link_error;

  reset_sync u_main_reset (
    .clk(clk),
    .reset_in_n(rst_n),
    .reset_out_n(reset_n)
  );

  cfg_port u_port (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .main_reset_n(reset_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .acknowledge_data(acknowledge_data)
  );

  cfg_registers u_registers (
    .clk(clk),
    .reset_n(reset_n),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .acknowledge_data(acknowledge_data),
    .scrub_enable(scrub_enable),
    .timeout_enable(timeout_enable),
    .miss_timeout(miss_timeout),
    .memory_select(memory_select),
    .memory_node(memory_node),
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
    .line_error_syndrome(line_error_syndrome),
    .scrub_drop_count(scrub_drop_count),
    .scrub_drop_clear(scrub_drop_clear),
    .head_error_valid(head_error_valid),
    .head_error_fatal(head_error_fatal),
    .head_error_word(head_error_word),
    .head_error_syndrome(head_error_syndrome),
    .head_error_address(head_error_address),
    .timeout_valid(timeout_valid),
    .timeout_address(timeout_address),
    .link_error(link_error)
  );

  int errors = 0;
  int accesses = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    end
  endtask

  // No acknowledge once either reset has been seen at three cfg_clk edges,
  // the latency of the synchronizers
  logic [2:0] main_reset_history = 3'b111;
  logic [2:0] port_reset_history = 3'b111;
  int ack_checks_in_reset = 0;

  always @(posedge cfg_clk) begin
    main_reset_history = {main_reset_history[1:0], reset_n};
    port_reset_history = {port_reset_history[1:0], cfg_rst_n};
    #0.01;
    if (main_reset_history == 3'b000 || port_reset_history == 3'b000) begin
      ack_checks_in_reset++;
      if (cfg_ack !== 1'b0) begin
        fail("cfg_ack high during a reset");
      end
    end
  end

  // Count request rises, to tell whether a cut-off access left the port
  int request_rises = 0;
  always @(posedge request) begin
    request_rises++;
  end

  // Every write carried out in the main domain must be the current access,
  // or the one before it if that was cut off and the current one is not yet
  // acknowledged
  logic [7:0] requested_address;
  logic [31:0] requested_data;
  logic requested_write = 1'b0;
  logic [7:0] previous_address;
  logic [31:0] previous_data;
  logic previous_write = 1'b0;
  logic previous_cut = 1'b0;
  logic current_cut = 1'b0;
  int writes_carried_out = 0;
  int late_cut_writes = 0;

  task automatic note_request(input logic write, input logic [7:0] address, input logic [31:0] data,
                              input logic cut);
    previous_write = requested_write;
    previous_address = requested_address;
    previous_data = requested_data;
    previous_cut = current_cut;
    requested_write = write;
    requested_address = address;
    requested_data = data;
    current_cut = cut;
  endtask

  logic main_reset_seen = 1'b0;

  // Judge nothing before the main reset has acted
  always @(posedge clk) begin
    if (reset_n === 1'b0) begin
      main_reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (main_reset_seen && reset_n && u_registers.writing) begin
      writes_carried_out++;
      if (requested_write && u_registers.access_address === requested_address &&
          u_registers.access_data === requested_data) begin
      end else if (previous_cut && previous_write && !cfg_ack && u_registers.access_address === previous_address &&
                   u_registers.access_data === previous_data) begin
        late_cut_writes++;
      end else begin
        fail($sformatf("main domain wrote %h to %h, requested %h to %h", u_registers.access_data,
                       u_registers.access_address, requested_data, requested_address));
      end
    end
  end

  // Count the clear pulses sent to the scrub queue
  int drop_clears = 0;
  always @(posedge clk) begin
    if (scrub_drop_clear) begin
      drop_clears++;
    end
  end

  realtime ack_rise_time;
  always @(posedge cfg_ack) begin
    ack_rise_time = $realtime;
  end

  // Four-phase access from a requester on cfg_clk
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    @(posedge cfg_clk);
    #1;
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    note_request(write, address, data, 1'b0);
    do begin
      @(posedge cfg_clk);
    end while (cfg_ack !== 1'b1);
    read_data = cfg_rdata;
    #1;
    cfg_req = 1'b0;
    cfg_we = 1'($urandom);
    cfg_addr = 8'($urandom);
    cfg_wdata = $urandom;
    do begin
      @(posedge cfg_clk);
    end while (cfg_ack !== 1'b0);
    accesses++;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    access(1'b0, address, $urandom, value);
    if (value !== expected) begin
      fail($sformatf("%s at %h reads %h, expected %h", name, address, value, expected));
    end
  endtask

  // Main-domain events, one cycle each
  task automatic clear_events();
    array_error_valid = 1'b0;
    line_error_valid = 1'b0;
    head_error_valid = 1'b0;
    timeout_valid = 1'b0;
  endtask

  task automatic array_event(input logic [2:0] kind, input logic [2:0] position, input logic [2:0] way,
                             input logic [7:0] set, input logic [7:0] syndrome);
    @(posedge clk);
    #0.1;
    array_error_valid = 1'b1;
    array_error_kind = kind;
    {array_error_segment, array_error_word} = position;
    array_error_way = way;
    array_error_set = set;
    array_error_syndrome = syndrome;
    @(posedge clk);
    #0.1;
    clear_events();
  endtask

  task automatic line_event(input logic uncorrectable, input logic [2:0] position, input logic [31:0] address,
                            input logic [7:0] syndrome);
    @(posedge clk);
    #0.1;
    line_error_valid = 1'b1;
    line_error_uncorrectable = uncorrectable;
    {line_error_segment, line_error_word} = position;
    line_error_address = address;
    line_error_syndrome = syndrome;
    @(posedge clk);
    #0.1;
    clear_events();
  endtask

  task automatic head_event(input logic fatal, input logic word, input logic [31:0] address, input logic [7:0] syndrome);
    @(posedge clk);
    #0.1;
    head_error_valid = 1'b1;
    head_error_fatal = fatal;
    head_error_word = word;
    head_error_address = address;
    head_error_syndrome = syndrome;
    @(posedge clk);
    #0.1;
    clear_events();
  endtask

  task automatic timeout_event(input logic [31:0] address);
    @(posedge clk);
    #0.1;
    timeout_valid = 1'b1;
    timeout_address = address;
    @(posedge clk);
    #0.1;
    clear_events();
  endtask

  task automatic set_clocks(input realtime clk_period, input realtime cfg_period);
    clk_half = clk_period / 2.0;
    cfg_half = cfg_period / 2.0;
    $display("cfg_tb: clk %0.3f ns, cfg_clk %0.3f ns", clk_period, cfg_period);
  endtask

  task automatic reset_both();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (4) @(posedge cfg_clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (12) @(posedge cfg_clk);
  endtask

  // Registers and their reset values
  task automatic check_reset_values();
    expect_register(REG_ID, TILE_ID, "ID");
    expect_register(REG_CONTROL, 32'h3, "CONTROL");
    expect_register(REG_MISS_TIMEOUT, 32'd4096, "MISS_TIMEOUT");
    expect_register(REG_MEMORY_SELECT, 32'd14, "MEMORY_SELECT");
    expect_register(REG_MEMORY_NODE_LOW, 32'd0, "MEMORY_NODE_LOW");
    expect_register(REG_MEMORY_NODE_HIGH, 32'd0, "MEMORY_NODE_HIGH");
    expect_register(REG_ERROR_COUNTS, 32'd0, "ERROR_COUNTS");
    expect_register(REG_ERROR_STATUS, 32'd0, "ERROR_STATUS");
    expect_register(REG_ERROR_ADDRESS, 32'd0, "ERROR_ADDRESS");
    expect_register(REG_ERROR_SYNDROME, 32'd0, "ERROR_SYNDROME");
    expect_register(REG_LINK_STATUS, 32'd0, "LINK_STATUS");
    if (scrub_enable !== 1'b1 || timeout_enable !== 1'b1 || miss_timeout !== 16'd4096 ||
        memory_select !== 6'd14 || memory_node !== 64'd0) begin
      fail("configuration outputs differ from their reset values");
    end
  endtask

  task automatic check_read_write();
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    value = $urandom;
    write_register(REG_CONTROL, value);
    expect_register(REG_CONTROL, value & 32'h3, "CONTROL");
    if ({timeout_enable, scrub_enable} !== value[1:0]) begin
      fail("CONTROL outputs");
    end
    value = $urandom;
    write_register(REG_MISS_TIMEOUT, value);
    expect_register(REG_MISS_TIMEOUT, value & 32'hFFFF, "MISS_TIMEOUT");
    if (miss_timeout !== value[15:0]) begin
      fail("miss_timeout output");
    end
    value = $urandom;
    write_register(REG_MEMORY_SELECT, value);
    expect_register(REG_MEMORY_SELECT, value & 32'h3F, "MEMORY_SELECT");
    if (memory_select !== value[5:0]) begin
      fail("memory_select output");
    end
    low = $urandom;
    high = $urandom;
    write_register(REG_MEMORY_NODE_LOW, low);
    write_register(REG_MEMORY_NODE_HIGH, high);
    expect_register(REG_MEMORY_NODE_LOW, low, "MEMORY_NODE_LOW");
    expect_register(REG_MEMORY_NODE_HIGH, high, "MEMORY_NODE_HIGH");
    if (memory_node !== {high, low}) begin
      fail("memory_node output");
    end

    // Read-only, reserved and unused addresses
    write_register(REG_ID, $urandom);
    expect_register(REG_ID, TILE_ID, "ID after a write");
    write_register(REG_ERROR_COUNTS, $urandom);
    expect_register(REG_ERROR_COUNTS, 32'd0, "ERROR_COUNTS after a write");
    for (int index = 0; index < 4; index++) begin
      value = {24'd0, 8'($urandom_range(8'h5F, 8'h40))};
      write_register(value[7:0], $urandom);
      expect_register(value[7:0], 32'd0, "class-of-service reserved register");
    end
    write_register(8'h06, $urandom);
    expect_register(8'h06, 32'd0, "unused register");
    expect_register(8'hFF, 32'd0, "unused register");
    expect_register(REG_ERROR_CLEAR, 32'd0, "ERROR_CLEAR");
    if (memory_node !== {high, low}) begin
      fail("configuration changed by a write elsewhere");
    end
  endtask

  // Error counts and the frozen record
  task automatic check_error_log();
    logic [31:0] value;
    write_register(REG_ERROR_CLEAR, 32'h3);
    expect_register(REG_ERROR_COUNTS, 32'd0, "ERROR_COUNTS after clear");

    // The first corrected array error is recorded
    array_event(3'd1, 3'd5, 3'd6, 8'hA7, 8'h0B);
    expect_register(REG_ERROR_STATUS, {21'd0, 3'd6, 1'b0, 1'b1, 2'd2, 3'd1, 1'b1}, "ERROR_STATUS corrected");
    expect_register(REG_ERROR_ADDRESS, {21'd0, 3'd6, 8'hA7}, "ERROR_ADDRESS corrected");
    expect_register(REG_ERROR_SYNDROME, 32'h0B, "ERROR_SYNDROME corrected");

    // Later errors are counted, and the record stays frozen while it is read
    fork
      begin
        array_event(3'd2, 3'd1, 3'd2, 8'h11, 8'h30);
        array_event(3'd3, 3'd0, 3'd3, 8'h12, 8'h01);
        line_event(1'b1, 3'd7, 32'hDEAD_BEEF, 8'h44);
        line_event(1'b0, 3'd2, 32'h1234_5678, 8'h07);
        head_event(1'b0, 1'b1, 32'h0000_1111, 8'h0E);
        head_event(1'b1, 1'b0, 32'h0000_2222, 8'hC0);
        timeout_event(32'h0BAD_CAFE);
        link_error = 4'b0100;
      end
      expect_register(REG_ERROR_STATUS, {21'd0, 3'd6, 1'b0, 1'b1, 2'd2, 3'd1, 1'b1}, "ERROR_STATUS frozen");
    join
    expect_register(REG_ERROR_STATUS, {21'd0, 3'd6, 1'b0, 1'b1, 2'd2, 3'd1, 1'b1}, "ERROR_STATUS frozen");
    expect_register(REG_ERROR_COUNTS, {8'd3, 8'd1, 8'd2, 8'd3}, "ERROR_COUNTS");
    expect_register(REG_LINK_STATUS, 32'h14, "LINK_STATUS");

    // Clear the record, then a line error is recorded with its address
    write_register(REG_ERROR_CLEAR, 32'h1);
    expect_register(REG_ERROR_STATUS, 32'd0, "ERROR_STATUS after clear");
    expect_register(REG_ERROR_COUNTS, {8'd3, 8'd1, 8'd2, 8'd3}, "ERROR_COUNTS kept by a record clear");
    line_event(1'b1, 3'd6, 32'hFEED_F00D, 8'h3C);
    expect_register(REG_ERROR_STATUS, {21'd0, 3'd0, 1'b0, 1'b0, 2'd3, 3'd4, 1'b1}, "ERROR_STATUS line");
    expect_register(REG_ERROR_ADDRESS, 32'hFEED_F00D, "ERROR_ADDRESS line");
    expect_register(REG_ERROR_SYNDROME, 32'h3C, "ERROR_SYNDROME line");

    // Uncorrectable head
    write_register(REG_ERROR_CLEAR, 32'h1);
    head_event(1'b1, 1'b1, 32'hAAAA_5555, 8'hE1);
    expect_register(REG_ERROR_STATUS, {21'd0, 3'd0, 1'b0, 1'b1, 2'd0, 3'd5, 1'b1}, "ERROR_STATUS head");
    expect_register(REG_ERROR_ADDRESS, 32'hAAAA_5555, "ERROR_ADDRESS head");
    expect_register(REG_ERROR_SYNDROME, {16'd0, 8'(PORT_LOCAL), 8'hE1}, "ERROR_SYNDROME head");

    // A corrected head is counted and not recorded
    write_register(REG_ERROR_CLEAR, 32'h1);
    head_event(1'b0, 1'b0, 32'h1, 8'h07);
    expect_register(REG_ERROR_STATUS, 32'd0, "ERROR_STATUS after a corrected head");

    // Timeout
    timeout_event(32'h7777_0001);
    expect_register(REG_ERROR_STATUS, {28'd0, 3'd6, 1'b1}, "ERROR_STATUS timeout");
    expect_register(REG_ERROR_ADDRESS, 32'h7777_0001, "ERROR_ADDRESS timeout");

    // Link error, and the most severe of simultaneous events
    write_register(REG_ERROR_CLEAR, 32'h1);
    @(posedge clk);
    #0.1;
    link_error = 4'b0110;
    array_error_valid = 1'b1;
    array_error_kind = 3'd1;
    timeout_valid = 1'b1;
    @(posedge clk);
    #0.1;
    clear_events();
    expect_register(REG_ERROR_STATUS, {28'd0, 3'd7, 1'b1}, "ERROR_STATUS link");
    expect_register(REG_ERROR_SYNDROME, {16'd0, 8'd1, 8'd0}, "ERROR_SYNDROME link port");
    expect_register(REG_ERROR_COUNTS, {8'd7, 8'd1, 8'd3, 8'd5}, "ERROR_COUNTS with simultaneous events");

    // Clear the counts and the head flag, then saturate the corrected count
    write_register(REG_ERROR_CLEAR, 32'h2);
    expect_register(REG_ERROR_COUNTS, 32'd0, "ERROR_COUNTS after clear");
    expect_register(REG_LINK_STATUS, 32'h6, "LINK_STATUS after clear");
    expect_register(REG_ERROR_STATUS, {28'd0, 3'd7, 1'b1}, "ERROR_STATUS kept by a count clear");
    @(posedge clk);
    #0.1;
    array_error_valid = 1'b1;
    array_error_kind = 3'd1;
    line_error_valid = 1'b1;
    line_error_uncorrectable = 1'b0;
    repeat (140) @(posedge clk);
    #0.1;
    clear_events();
    expect_register(REG_ERROR_COUNTS, 32'h0000_00FF, "ERROR_COUNTS saturated");
    write_register(REG_ERROR_CLEAR, 32'h3);
    expect_register(REG_ERROR_COUNTS, 32'd0, "ERROR_COUNTS after clear");
    expect_register(REG_ERROR_STATUS, 32'd0, "ERROR_STATUS after clear");

    // Scrub drop count and its clear
    value = 32'($urandom_range(255));
    scrub_drop_count = value[7:0];
    expect_register(REG_SCRUB_DROPS, value, "SCRUB_DROPS");
    scrub_drop_count = 8'd0;
    value = 32'(drop_clears);
    write_register(REG_ERROR_CLEAR, 32'h2);
    write_register(REG_ERROR_CLEAR, 32'h1);
    if (drop_clears != int'(value) + 1) begin
      fail($sformatf("%0d scrub_drop_clear pulses for one count clear", drop_clears - int'(value)));
    end
  endtask

  // Cut an access off with cfg_rst_n at a swept offset
  int cut_unchanged = 0;
  int cut_completed = 0;

  task automatic cfg_reset_sweep(input int steps, input realtime step);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [65:0] other;
    int rises_before;
    for (int offset = 0; offset < steps; offset++) begin
      old_value = $urandom;
      write_register(REG_MEMORY_NODE_LOW, old_value);
      other = {memory_node[63:32], 10'd0, memory_select, miss_timeout, timeout_enable, scrub_enable};
      new_value = ~old_value;
      rises_before = request_rises;
      @(posedge cfg_clk);
      #1;
      cfg_req = 1'b1;
      cfg_we = 1'b1;
      cfg_addr = REG_MEMORY_NODE_LOW;
      cfg_wdata = new_value;
      note_request(1'b1, REG_MEMORY_NODE_LOW, new_value, 1'b1);
      #(offset * step);
      cfg_rst_n = 1'b0;
      cfg_req = 1'b0;
      cfg_addr = 8'($urandom);
      cfg_wdata = $urandom;
      repeat ($urandom_range(3, 1)) @(posedge cfg_clk);
      #0.5;
      cfg_rst_n = 1'b1;

      // Access in the first cycle after the reset ends, then read again to
      // catch a stale acknowledge of the cut-off access
      access(1'b0, REG_MEMORY_NODE_LOW, 32'd0, value);
      expect_register(REG_MEMORY_NODE_LOW, value, "second read after a port reset");
      if (request_rises - rises_before < 2 && value !== old_value) begin
        fail($sformatf("access cut off in the port wrote %h", value));
      end
      if (value === old_value) begin
        cut_unchanged++;
      end else if (value === new_value) begin
        cut_completed++;
      end else begin
        fail($sformatf("cut-off access left %h, neither old %h nor its own %h", value, old_value, new_value));
      end
      if ({memory_node[63:32], 10'd0, memory_select, miss_timeout, timeout_enable, scrub_enable} !== other) begin
        fail("cut-off access changed another register");
      end
    end
  endtask

  // Assert the main reset at a swept offset across a write
  int main_before = 0;
  int main_after = 0;
  int main_reset_checks = 0;

  task automatic main_reset_sweep(input int steps, input realtime step);
    logic [31:0] new_value;
    logic [31:0] value;
    realtime release_time;
    realtime assert_time;
    realtime ack_time;
    for (int offset = 0; offset < steps; offset++) begin
      new_value = $urandom | 32'h1;
      fork
        begin
          write_register(REG_MEMORY_NODE_LOW, new_value);
          ack_time = ack_rise_time;
        end
        begin
          @(posedge cfg_clk);
          #(1.0 + offset * step);
          rst_n = 1'b0;
          assert_time = $realtime;
          #(2.0 * cfg_half * $urandom_range(8, 5));
          rst_n = 1'b1;
          release_time = $realtime;
        end
      join

      // Access in the first cycle after the reset ends
      wait (rst_n === 1'b1);
      access(1'b0, REG_MEMORY_NODE_LOW, 32'd0, value);
      main_reset_checks++;
      if (ack_time > release_time) begin
        main_after++;
        if (value !== new_value) begin
          fail($sformatf("write acknowledged after the main reset left %h, expected %h", value, new_value));
        end
      end else if (ack_time < assert_time) begin
        main_before++;
        if (value !== 32'd0) begin
          fail($sformatf("write acknowledged before the main reset survived it: %h", value));
        end
      end else if (value !== 32'd0 && value !== new_value) begin
        fail($sformatf("write around the main reset left %h", value));
      end
    end
  endtask

  // A request made during a main reset waits for its end
  task automatic request_in_main_reset();
    logic [31:0] value;
    realtime release_time;
    rst_n = 1'b0;
    repeat (5) @(posedge cfg_clk);
    fork
      access(1'b0, REG_MEMORY_SELECT, 32'd0, value);
      begin
        repeat (20) @(posedge cfg_clk);
        rst_n = 1'b1;
        release_time = $realtime;
      end
    join
    if (ack_rise_time < release_time) begin
      fail("access acknowledged during the main reset");
    end
    if (value !== 32'd14) begin
      fail($sformatf("access after the main reset read %h", value));
    end
  endtask

  initial begin
    realtime clk_periods [7];
    realtime cfg_periods [7];
    clk_periods[0] = 1.0;
    cfg_periods[0] = 10.0;
    clk_periods[1] = 0.73;
    cfg_periods[1] = 9.1;
    clk_periods[2] = 2.9;
    cfg_periods[2] = 10.3;
    clk_periods[3] = 7.7;
    cfg_periods[3] = 8.3;
    clk_periods[4] = 10.0;
    cfg_periods[4] = 10.0;
    clk_periods[5] = 1.0 + $urandom_range(4000) / 1000.0;
    cfg_periods[5] = 8.0 + $urandom_range(5000) / 1000.0;
    clk_periods[6] = 13.0;
    cfg_periods[6] = 10.0;

    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    link_error = '0;
    array_error_kind = '0;
    array_error_segment = '0;
    array_error_word = 1'b0;
    array_error_way = '0;
    array_error_set = '0;
    array_error_syndrome = '0;
    line_error_uncorrectable = 1'b0;
    line_error_segment = '0;
    line_error_word = 1'b0;
    line_error_address = '0;
    line_error_syndrome = '0;
    scrub_drop_count = '0;
    head_error_fatal = 1'b0;
    head_error_word = 1'b0;
    head_error_syndrome = '0;
    head_error_address = '0;
    timeout_address = '0;
    clear_events();

    for (int setting = 0; setting < 7; setting++) begin
      set_clocks(clk_periods[setting], cfg_periods[setting]);
      link_error = '0;
      reset_both();
      $display("cfg_tb: reset values, reads and writes");
      check_reset_values();
      check_read_write();
      if (setting < 3) begin
        $display("cfg_tb: error log");
        check_error_log();
      end
      $display("cfg_tb: cfg_rst_n swept across a write");
      if (setting < 3) begin
        cfg_reset_sweep(40, 1.0);
      end else begin
        cfg_reset_sweep(150, 0.37);
      end
      $display("cfg_tb: main reset swept across a write");
      if (setting < 3) begin
        main_reset_sweep(60, 1.0);
      end else begin
        main_reset_sweep(100, 0.53);
      end
      $display("cfg_tb: request during a main reset");
      request_in_main_reset();
    end

    $display("cfg_tb: %0d writes carried out in the main domain, %0d of them cut-off writes landing after the next request",
             writes_carried_out, late_cut_writes);
    $display("cfg_tb: %0d accesses; cut-off writes: %0d left the old value, %0d completed",
             accesses, cut_unchanged, cut_completed);
    $display("cfg_tb: main reset writes: %0d acknowledged before it, %0d after it, %0d in all; %0d edges checked in reset",
             main_before, main_after, main_reset_checks, ack_checks_in_reset);
    if (cut_unchanged == 0 || cut_completed == 0 || main_after == 0 || ack_checks_in_reset < 100) begin
      fail("the reset sweeps missed a case");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
