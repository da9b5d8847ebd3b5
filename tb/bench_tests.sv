// Test program
`timescale 1ns / 1ps

package bench_tests;
  import llc_pkg::*;
  import llc_reference::*;
  import bench_env::*;
  import bench_scoreboard::*;
  import core_model::*;
  import macro_faults::*;

  // Requesters whose requests and responses use one link each
  localparam node_t CORE_WEST = 8'h41;
  localparam node_t CORE_EAST = 8'h46;
  localparam node_t CORE_NORTH = 8'h63;
  localparam node_t CORE_SOUTH = 8'h23;

  // Requesters whose responses leave on another link than their requests came in
  localparam node_t CORE_SOUTH_EAST = 8'h15;
  localparam node_t CORE_NORTH_WEST = 8'h61;

  // Memory controllers at the edges, one byte each, controller 0 in the low byte
  localparam logic [63:0] MEMORY_TABLE = 64'h4570_0777_7340_4700;

  // Two controller nodes, east and west of the tile, for the tests that move or split the controllers
  localparam node_t NODE_A = 8'h47;
  localparam node_t NODE_B = 8'h40;

  class test_suite;
    // ------------------------------------------------------------------
    // Mesh placement

    node_t cores[$];

    // Tags for lines that the tests build by set
    function address_t line_address(input int set, input int tag);
      address_t address;
      address = '0;
      address[SET_LSB +: SET_WIDTH] = set[7:0];
      address[5:0] = 6'(tag * 7 + 3);
      address[LA_WIDTH-1:SET_LSB+SET_WIDTH] = 32'(tag + 1) * 32'h0001_0003;
      return address;
    endfunction

    // ------------------------------------------------------------------
    // Common steps

    cache_model reference;
    int sweep_cycles;
    int expected_counts [4];

    function new();
      reference = new();
      cores = '{CORE_WEST, CORE_EAST, CORE_NORTH, CORE_SOUTH, CORE_SOUTH_EAST, CORE_NORTH_WEST};
      sweep_cycles = SETS + 64;
      for (int kind = 0; kind < 4; kind++) expected_counts[kind] = 0;
    endfunction

    // Run each test of a comma-separated list, each after a main reset of its own
    task run_list(input string names);
      int start;
      bit first;
      start = 0;
      first = 1;
      for (int index = 0; index <= names.len(); index++) begin
        if (index == names.len() || names.substr(index, index) == ",") begin
          if (!first) restart(names.substr(start, index - 1));
          run(names.substr(start, index - 1));
          first = 0;
          start = index + 1;
        end
      end
    endtask

    // Reset the tile and its neighbours between two tests of one run
    virtual task restart(input string name);
      int no_delay[LINKS];
      watchdog_cycles = cycle + 30000;
      wait_idle({"traffic ahead of ", name}, 20000);
      $display("BENCH %s: main reset ahead of the test", name);
      reset_knobs();
      strict_memory = 0;
      request_hold_cycles = 0;
      for (int port = 0; port < LINKS; port++) no_delay[port] = 0;
      main_reset(60, no_delay);
      wait_for_sweep();
      for (int kind = 0; kind < 4; kind++) expected_counts[kind] = 0;
    endtask

    // Run one test by name
    virtual task run(input string name);
      foreach (cores[index]) begin
        if (cores[index] == tile_node) fail($sformatf("bench placed a requester on the tile's node %02h", tile_node));
      end
      for (int index = 0; index < 8; index++) begin
        if (MEMORY_TABLE[8*index +: 8] == tile_node) fail("bench placed a memory controller on the tile's node");
      end
      case (name)
        "workload": test_workload();
        "latency": test_latency();
        "link_rate": test_link_rate();
        "miss": test_miss();
        "hazards": test_hazards();
        "errors": test_errors();
        "registers": test_registers();
        "resets": test_resets();
        "random": test_random();
        "malformed": test_malformed();
        "tag_hard_error": test_tag_hard_error();
        "late_refill_wrap": test_late_refill_wrap();
        "lost_refill_heads": test_lost_refill_heads();
        "scrub_queued_write": test_scrub_queued_write();
        "lost_refill_one_node": test_lost_refill_one_node();
        "late_refill_node_change": test_late_refill_node_change();
        "settle_read_resend": test_settle_read_resend();
        "settle_refill_fault": test_settle_refill_fault();
        "settle_slow_node": test_settle_slow_node();
        "settle_refill_fault_one_entry": test_settle_refill_fault_one_entry();
        "settle_late_owed_refill": test_settle_late_owed_refill();
        default: fail($sformatf("no test named %s", name));
      endcase
    endtask

    task wait_cycles(input int count);
      repeat (count) @(tick);
    endtask

    // Carry out one register access through the driver's queue
    task register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                         output logic [31:0] read_data, output bit completed);
      int ticket;
      ticket = submit_register(write, address, data);
      wait (registers_finished >= ticket);
      read_data = register_result[ticket];
      completed = register_completed[ticket];
      register_result.delete(ticket);
      register_completed.delete(ticket);
    endtask

    task write_register(input logic [7:0] address, input logic [31:0] data);
      logic [31:0] ignored;
      bit completed;

      // Take a shorter timeout before the write, since the tile may use it before the access completes
      if (address == REG_MISS_TIMEOUT && int'(data[15:0]) < miss_timeout_value) set_miss_timeout(int'(data[15:0]));
      register_access(1, address, data, ignored, completed);
      if (!completed) fail($sformatf("register write of %02h did not complete", address));
      if (address == REG_MEMORY_SELECT) memory_select = int'(data[5:0]);
      if (address == REG_MEMORY_NODE_LOW) memory_table[31:0] = data;
      if (address == REG_MEMORY_NODE_HIGH) memory_table[63:32] = data;
      if (address == REG_MISS_TIMEOUT) set_miss_timeout(int'(data[15:0]));
      if (address == REG_CONTROL) timeout_enabled = data[1];
    endtask

    task read_register(input logic [7:0] address, output logic [31:0] data);
      bit completed;
      register_access(0, address, 32'h0, data, completed);
      if (!completed) fail($sformatf("register read of %02h did not complete", address));
    endtask

    task expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
      logic [31:0] data;
      read_register(address, data);
      if (data !== expected) begin
        fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, data, expected));
      end
    endtask

    task configure_memory_map();
      write_register(REG_MEMORY_SELECT, 32'd14);
      write_register(REG_MEMORY_NODE_LOW, MEMORY_TABLE[31:0]);
      write_register(REG_MEMORY_NODE_HIGH, MEMORY_TABLE[63:32]);
    endtask

    // Wait until no request, refill or pass-through is left in flight
    task wait_idle(input string step, input int limit);
      int waited;
      waited = 0;
      while ((reads_open() > 0 || passes_open() > 0 || pending_sends() > 0 || memory_waiting.size() > 0 ||
              memory_inbox.size() > 0) && waited < limit) begin
        @(tick);
        waited++;
      end
      wait_cycles(30);
      if (waited >= limit) begin
        report_open(step);
        fail($sformatf("%s did not finish within %0d cycles", step, limit));
        clear();
        clear_send_queues();
        memory_waiting.delete();
      end
    endtask

    // Main reset of the tile and its neighbours, each neighbour released after its own delay
    task main_reset(input int low_cycles, input int neighbour_delay[LINKS]);
      int longest;
      @(tick);
      main_reset_n = 0;
      neighbour_reset_n = '0;
      wait_cycles(4);
      forget_traffic();
      wait_cycles(low_cycles - 4);
      main_reset_n = 1;
      longest = 0;
      for (int port = 0; port < LINKS; port++) begin
        if (neighbour_delay[port] > longest) longest = neighbour_delay[port];
      end
      for (int step = 0; step <= longest; step++) begin
        for (int port = 0; port < LINKS; port++) begin
          if (neighbour_delay[port] == step) neighbour_reset_n[port] = 1;
        end
        @(tick);
      end
    endtask

    // Drop what the reset cut off, and the dirty lines that it lost
    function void forget_traffic();
      clear();
      clear_send_queues();
      memory_waiting.delete();
      foreach (lines[address]) begin
        while (lines[address].versions.size() > lines[address].memory_version + 1) begin
          void'(lines[address].versions.pop_back());
        end
        lines[address].observed = lines[address].memory_version;
        lines[address].writer_version = lines[address].memory_version;
      end
      reference.reset();

      // The registers return to their reset values
      memory_select = 14;
      memory_table = '0;
      set_miss_timeout(4096);
      timeout_enabled = 1;
    endfunction

    task wait_for_sweep();
      wait_cycles(sweep_cycles);
    endtask

    // Read a line and wait for its response
    task read_and_wait(input node_t requester, input address_t address, input string step);
      void'(issue_read(requester, address));
      wait_idle(step, 2000);
    endtask

    // ------------------------------------------------------------------
    // Tests

    // Sort a list of cycles and give the mean step between two ranks
    function real mean_interval(input longint times[$], input int first, input int last);
      times.sort();
      if (last <= first || last >= times.size()) return 0.0;
      return real'(times[last] - times[first]) / real'(last - first);
    endfunction

    // Fill lines into the cache with reads from the given requesters
    task fill_lines(input address_t addresses[$], input string step);
      foreach (addresses[index]) begin
        void'(issue_read(cores[index % 4], addresses[index]));
      end
      wait_idle(step, 20000);
    endtask

    // Sustained read hits whose responses leave on all four links in turn
    task test_workload();
      localparam int LINES = 32;
      localparam int HITS = 400;
      address_t addresses[$];
      real interval;

      watchdog_cycles = cycle + 40000;
      configure_memory_map();
      for (int index = 0; index < LINES; index++) begin
        addresses.push_back(line_address((index * 37) % SETS, index));
      end
      $display("BENCH workload: filling %0d lines", LINES);
      fill_lines(addresses, "workload fill");

      $display("BENCH workload: %0d read hits from four directions", HITS);
      response_cycles.delete();
      for (int index = 0; index < HITS; index++) begin
        void'(issue_read(cores[index % 4], addresses[index % LINES]));
      end
      wait_idle("workload hits", 20000);
      if (response_cycles.size() != HITS) begin
        fail($sformatf("workload completed %0d of %0d hits", response_cycles.size(), HITS));
      end else begin
        interval = mean_interval(response_cycles, 50, HITS - 50);
        $display("FIGURE hit_interval_cycles %0.1f", interval);
        if (interval > 5.0) begin
          fail($sformatf("sustained hits take %0.2f cycles each, the limit is 5.0", interval));
        end
      end
    endtask

    // Uncontended latencies of a pass-through flit and a read hit
    task test_latency();
      node_t west_node;
      node_t east_node;
      node_t north_node;
      node_t south_node;
      longint worst_pass;
      longint worst_hit;
      address_t address;
      read_expectation miss;
      node_t sources[8];
      node_t destinations[8];

      watchdog_cycles = cycle + 30000;
      configure_memory_map();
      west_node = make_node(0, 4);
      east_node = make_node(7, 4);
      north_node = make_node(3, 7);
      south_node = make_node(3, 0);

      // Every legal turn of XY routing, one flit at a time on an idle tile
      sources[0] = west_node;
      destinations[0] = east_node;
      sources[1] = west_node;
      destinations[1] = make_node(3, 6);
      sources[2] = west_node;
      destinations[2] = make_node(3, 1);
      sources[3] = east_node;
      destinations[3] = west_node;
      sources[4] = east_node;
      destinations[4] = make_node(3, 7);
      sources[5] = east_node;
      destinations[5] = make_node(3, 0);
      sources[6] = south_node;
      destinations[6] = north_node;
      sources[7] = north_node;
      destinations[7] = south_node;
      worst_pass = 0;
      for (int vc = 0; vc < VCS; vc++) begin
        for (int index = 0; index < 8; index++) begin
          last_pass_latency = -1;
          void'(issue_pass(sources[index], destinations[index], vc[0], 1));
          wait_idle("pass-through latency", 200);
          $display("BENCH latency: pass-through %s to %s VC%0d in %0d cycles",
            port_name(arrival_port(sources[index], destinations[index])),
            port_name(route(tile_node, destinations[index])), vc, last_pass_latency);
          if (last_pass_latency < 0) worst_pass = -1;
          if (worst_pass >= 0 && last_pass_latency > worst_pass) worst_pass = last_pass_latency;
        end
      end
      if (worst_pass < 0) begin
        fail("a pass-through flit was not measured");
      end else begin
        $display("FIGURE pass_latency_cycles %0d", worst_pass);
        if (worst_pass > 4) fail($sformatf("pass-through takes %0d cycles, the limit is 4", worst_pass));
      end

      // A miss to bring each line in, then a hit alone on the tile
      worst_hit = 0;
      foreach (cores[index]) begin
        address = line_address(10 + index, index);
        miss = issue_read(cores[index], address);
        wait_idle("latency miss", 2000);
        $display("BENCH latency: miss from %02h, memory read on the link after %0d cycles, first data flit after %0d",
          cores[index], last_memory_read_cycle - miss.request.sent_cycle[0], last_hit_latency);

        // Expect the memory read on the link in cycle 9. The read-miss table of the Operations chapter (Cycle
        // tables, Read miss) takes the send in cycle 5 and writes the head from its register in cycle 6.
        if (last_memory_read_cycle - miss.request.sent_cycle[0] != 9) begin
          fail($sformatf("memory read of a clean miss left in cycle %0d, the read-miss table gives 9",
            last_memory_read_cycle - miss.request.sent_cycle[0]));
        end
        last_hit_latency = -1;
        read_and_wait(cores[index], address, "latency hit");
        $display("BENCH latency: hit from %02h, first data flit after %0d cycles", cores[index], last_hit_latency);
        if (last_hit_latency < 0) worst_hit = -1;
        if (worst_hit >= 0 && last_hit_latency > worst_hit) worst_hit = last_hit_latency;
      end
      if (worst_hit < 0) begin
        fail("a read hit was not measured");
      end else begin
        $display("FIGURE hit_latency_cycles %0d", worst_hit);
        if (worst_hit > 11) fail($sformatf("read hit takes %0d cycles, the limit is 11", worst_hit));
      end
    endtask

    // Rate of one VC on one link, for responses and for pass-through
    task test_link_rate();
      localparam int LINES = 16;
      localparam int HITS = 60;
      address_t addresses[$];
      real rate;
      real interval;
      longint first;
      longint last;

      watchdog_cycles = cycle + 30000;
      configure_memory_map();
      for (int index = 0; index < LINES; index++) begin
        addresses.push_back(line_address(index * 3, index));
      end
      fill_lines(addresses, "link rate fill");

      // Responses that all leave on the west link
      response_cycles.delete();
      reset_link_counts();
      for (int index = 0; index < HITS; index++) begin
        void'(issue_read(CORE_WEST, addresses[index % LINES]));
      end
      wait_idle("single-link hits", 10000);
      rate = link_rate(PORT_WEST, 1);
      interval = mean_interval(response_cycles, 10, HITS - 10);
      $display("FIGURE link_rate_flits_per_cycle %0.2f", rate);
      $display("FIGURE single_link_hit_interval_cycles %0.1f", interval);
      if (rate < real'(BUFFER_DEPTH - 1) / 5.0 - 0.02) begin
        fail($sformatf("one VC on one link moves %0.2f flits a cycle, below (depth - 1)/5", rate));
      end

      // Long pass-through packets on one VC from west to east
      reset_link_counts();
      for (int index = 0; index < 20; index++) begin
        void'(issue_pass(make_node(0, 4), make_node(7, 4), 1'b0, 5));
      end
      wait_idle("single-link pass-through", 5000);
      rate = link_rate(PORT_EAST, 0);
      $display("FIGURE pass_link_rate_flits_per_cycle %0.2f", rate);
      if (rate < real'(BUFFER_DEPTH - 1) / 5.0 - 0.02) begin
        fail($sformatf("pass-through on one VC moves %0.2f flits a cycle, below (depth - 1)/5", rate));
      end

      // Both VCs together on the same link
      reset_link_counts();
      for (int index = 0; index < 20; index++) begin
        void'(issue_pass(make_node(0, 4), make_node(7, 4), index[0], 5));
      end
      wait_idle("two-VC pass-through", 5000);
      rate = link_rate(PORT_EAST, 2);
      $display("FIGURE pass_link_rate_two_vc_flits_per_cycle %0.2f", rate);
      if (rate < real'(BUFFER_DEPTH) / 5.0 - 0.05) begin
        fail($sformatf("two VCs on one link move %0.2f flits a cycle, below depth/5", rate));
      end

      // VC1 keeps moving through an east neighbour whose VC0 entries are all held
      drain_hold[PORT_EAST][0] = 1;
      for (int index = 0; index < 6; index++) begin
        void'(issue_pass(make_node(0, 4), make_node(7, 4), 1'b0, 5));
      end
      wait_cycles(60);
      reset_link_counts();
      for (int index = 0; index < 8; index++) begin
        void'(issue_pass(make_node(0, 4), make_node(7, 4), 1'b1, 5));
      end
      first = cycle;
      while ((link_flits[PORT_EAST][1] < 40) && cycle < first + 2000) wait_cycles(1);
      rate = real'(link_flits[PORT_EAST][1]) / real'(cycle - first);
      $display("FIGURE vc1_rate_past_stalled_vc0_flits_per_cycle %0.2f", rate);
      if (link_flits[PORT_EAST][1] < 40) begin
        fail("VC1 stopped behind a stalled VC0");
      end else if (rate < 0.19) begin
        fail($sformatf("VC1 past a stalled VC0 moves %0.2f flits a cycle, below one per credit loop", rate));
      end
      drain_hold[PORT_EAST][0] = 0;
      wait_idle("VC0 released", 3000);
    endtask

    // Reset values, read and write of every register, and the unused addresses
    task test_registers();
      logic [31:0] data;
      logic [31:0] expected [256];
      logic [31:0] writable [256];
      logic [31:0] patterns [4];

      watchdog_cycles = cycle + 200000;
      for (int address = 0; address < 256; address++) begin
        expected[address] = 32'h0;
        writable[address] = 32'h0;
      end
      expected[REG_ID] = TILE_ID;
      expected[REG_CONTROL] = 32'h3;
      expected[REG_MISS_TIMEOUT] = 32'd4096;
      expected[REG_MEMORY_SELECT] = 32'd14;
      writable[REG_CONTROL] = 32'h3;
      writable[REG_MISS_TIMEOUT] = 32'hFFFF;
      writable[REG_MEMORY_SELECT] = 32'h3F;
      writable[REG_MEMORY_NODE_LOW] = 32'hFFFF_FFFF;
      writable[REG_MEMORY_NODE_HIGH] = 32'hFFFF_FFFF;

      $display("BENCH registers: reset values of all 256 addresses");
      for (int address = 0; address < 256; address++) begin
        expect_register(address[7:0], expected[address], "reset value");
      end

      // Hold cfg_req a few cycles past the acknowledge in this part
      $display("BENCH registers: patterns in the writable registers, request held past the acknowledge");
      request_hold_cycles = 2;
      patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5C3_5A3C, 32'h5A3C_A5C3};
      for (int address = 0; address < 256; address++) begin
        if (writable[address] != 0) begin
          foreach (patterns[index]) begin
            write_register(address[7:0], patterns[index]);
            expect_register(address[7:0], patterns[index] & writable[address], "read back");
          end
          write_register(address[7:0], expected[address]);
        end
      end
      request_hold_cycles = 0;

      $display("BENCH registers: writes to read-only, reserved and unused addresses");
      for (int address = 0; address < 256; address++) begin
        if (writable[address] == 0 && address != int'(REG_ERROR_CLEAR)) begin
          write_register(address[7:0], 32'hFFFF_FFFF);
        end
      end
      for (int address = 0; address < 256; address++) begin
        expect_register(address[7:0], expected[address], "after writes elsewhere");
      end

      $display("BENCH registers: clear register with nothing logged");
      write_register(REG_ERROR_CLEAR, 32'h3);
      expect_register(REG_ERROR_STATUS, 32'h0, "status after clear");
      expect_register(REG_ERROR_COUNTS, 32'h0, "counts after clear");
    endtask


    // ------------------------------------------------------------------
    // Error log

    localparam int COUNT_CORRECTED = 0;
    localparam int COUNT_UNCORRECTED = 1;
    localparam int COUNT_HARD = 2;
    localparam int COUNT_FATAL = 3;

    function void count_event(input int kind, input int events = 1);
      expected_counts[kind] = (expected_counts[kind] + events > 255) ? 255 : expected_counts[kind] + events;
    endfunction

    task clear_log();
      write_register(REG_ERROR_CLEAR, 32'h3);
      for (int kind = 0; kind < 4; kind++) expected_counts[kind] = 0;
    endtask

    task check_counts(input string what);
      expect_register(REG_ERROR_COUNTS, {8'(expected_counts[COUNT_FATAL]), 8'(expected_counts[COUNT_HARD]),
        8'(expected_counts[COUNT_UNCORRECTED]), 8'(expected_counts[COUNT_CORRECTED])}, what);
    endtask

    // Compare the frozen record with the fields that its kind defines
    task check_record(input int kind, input logic [31:0] address, input int segment, input int word,
                      input int way, input logic [7:0] syndrome, input int port, input string what,
                      input bit tag_flag = 0);
      logic [31:0] status;
      logic [31:0] value;
      read_register(REG_ERROR_STATUS, status);
      if (status[0] !== 1'b1 || status[3:1] !== 3'(kind)) begin
        fail($sformatf("%s: record status %08h, expected kind %0d", what, status, kind));
        return;
      end
      if (kind <= 4 && status[5:4] !== 2'(segment)) fail($sformatf("%s: record segment %0d, expected %0d", what, status[5:4], segment));
      if (kind <= 5 && status[6] !== 1'(word)) fail($sformatf("%s: record word %0d, expected %0d", what, status[6], word));
      if (kind <= 3 && way >= 0 && status[10:8] !== 3'(way)) fail($sformatf("%s: record way %0d, expected %0d", what, status[10:8], way));
      if (status[31:11] !== '0 || status[7] !== tag_flag) begin
        fail($sformatf("%s: record status %08h, expected tag flag %0d and no unlisted bits", what, status, tag_flag));
      end
      read_register(REG_ERROR_ADDRESS, value);
      if (kind <= 3) begin
        if (way < 0) begin
          if (value[7:0] !== address[7:0] || value[31:11] !== '0) fail($sformatf("%s: record address %08h, expected set %02h", what, value, address[7:0]));
        end else if (value !== {21'h0, 3'(way), address[7:0]}) begin
          fail($sformatf("%s: record address %08h, expected way %0d set %02h", what, value, way, address[7:0]));
        end
      end else if (kind <= 6 && value !== address) begin
        fail($sformatf("%s: record address %08h, expected %08h", what, value, address));
      end
      read_register(REG_ERROR_SYNDROME, value);
      if (kind <= 5 && value[7:0] !== syndrome) fail($sformatf("%s: record syndrome %02h, expected %02h", what, value[7:0], syndrome));
      if ((kind == 5 || kind == 7) && value[15:8] !== 8'(port)) fail($sformatf("%s: record port %0d, expected %0d", what, value[15:8], port));
    endtask

    task expect_no_record(input string what);
      expect_register(REG_ERROR_STATUS, 32'h0, {what, ": no record"});
      expect_register(REG_ERROR_ADDRESS, 32'h0, {what, ": address of no record"});
      expect_register(REG_ERROR_SYNDROME, 32'h0, {what, ": syndrome of no record"});
    endtask

    // Syndrome that one flipped bit of a stored 72-bit word gives
    function logic [7:0] flip_syndrome(input int position);
      return position < 64 ? column(position) : 8'(1 << (position - 64));
    endfunction

    // Position in a segment of bit b (0 to 71) of word w
    function int segment_position(input int word, input int position);
      return position < 64 ? 64 * word + position : CHECK_BASE + 8 * word + position - 64;
    endfunction

    // Writer of a line in the error tests, one core per line
    function node_t owner_of(input int index);
      return cores[index % 4];
    endfunction

    // ------------------------------------------------------------------
    // Directed steps against the reference model

    // Wait until every memory packet that the model expects has arrived
    task wait_memory_expected(input string step, input int limit);
      int waited;
      waited = 0;
      while (memory_expected.size() > 0 && waited < limit) begin
        @(tick);
        waited++;
      end
      if (memory_expected.size() > 0) check_memory_expected(step);
    endtask

    // Expect the memory packets of a model lookup
    function void expect_lookup(input address_t address, input lookup_t result);
      if (result.outcome == LOOKUP_MISS) begin
        if (result.victim_dirty) begin
          expect_memory(1, result.victim_address, result.victim_line);
        end
        expect_memory(0, address, '0);
      end
    endfunction

    // Issue a read whose outcome the model decides, without waiting
    function read_expectation model_read_start(input node_t requester, input address_t address,
                                               output lookup_t result, input longint ready_cycle = 0);
      read_expectation expectation;
      result = reference.read_lookup(address);
      if (result.outcome == LOOKUP_PARK) begin
        fail($sformatf("directed read of line %h would park", address));
      end
      expect_lookup(address, result);
      expectation = issue_read(requester, address, ready_cycle);
      expectation.exact = 1;
      if (result.outcome == LOOKUP_HIT) begin
        void'(reference.read_line(address, expectation.exact_line));
      end else begin
        expectation.exact_line = memory_line(address);
        if (memory_poisoned(address)) expectation.poison = POISON_ALWAYS;
      end
      return expectation;
    endfunction

    // Bring the refill of a model miss in, or retire the miss if memory returned the line poisoned
    function void model_refill(input read_expectation expectation);
      if (expectation.poison == POISON_ALWAYS) begin
        void'(reference.refill(expectation.address, '0, 1));
      end else begin
        void'(reference.refill(expectation.address, expectation.exact_line));
        void'(reference.read_lookup(expectation.address));
      end
    endfunction

    // Read a line that the model holds, and wait for this response alone
    task model_hit(input node_t requester, input address_t address, input string step);
      lookup_t result;
      read_expectation expectation;
      expectation = model_read_start(requester, address, result);
      if (result.outcome != LOOKUP_HIT) fail($sformatf("%s: model did not hit line %h", step, address));
      wait_read(expectation, step, 3000);
    endtask

    // Write a line back without waiting, expecting a forward to memory if the model misses
    function void model_writeback_start(input node_t writer, input address_t address, input line_t line,
                                        input bit poison = 0);
      lookup_t result;
      result = reference.writeback_lookup(address, line, poison);
      if (result.outcome == LOOKUP_PARK) begin
        fail($sformatf("directed writeback of line %h would park", address));
      end
      if (result.outcome == LOOKUP_FORWARD) begin
        expect_memory(1, address, line, poison);
      end
      void'(issue_writeback(writer, address, line, 0, '0, 1, poison));
    endfunction

    // Wait for the response to one read, with other reads left in flight
    task wait_read(input read_expectation expectation, input string step, input int limit);
      int waited;
      waited = 0;
      while (read_open(expectation) && waited < limit) begin
        @(tick);
        waited++;
      end
      if (read_open(expectation)) begin
        fail($sformatf("%s: no response to node %02h txn %0d for line %h within %0d cycles", step,
          expectation.requester, expectation.txn, expectation.address, limit));
      end
      wait_cycles(20);
    endtask

    // Read a line, wait for it, and bring the model's refill in
    task model_read(input node_t requester, input address_t address, input string step);
      lookup_t result;
      read_expectation expectation;
      expectation = model_read_start(requester, address, result);
      wait_read(expectation, step, 3000);
      check_memory_expected(step);
      if (result.outcome == LOOKUP_MISS) model_refill(expectation);
    endtask

    // Write a line back and expect a forward to memory if the model misses
    task model_writeback(input node_t writer, input address_t address, input line_t line, input string step,
                         input bit poison = 0);
      model_writeback_start(writer, address, line, poison);
      wait_idle(step, 3000);
      check_memory_expected(step);
    endtask

    // Line held in a way of the model
    function address_t line_in_way(input int set, input int way);
      return reference.ways[set][way].address;
    endfunction

    // ------------------------------------------------------------------
    // Misses

    task test_miss();
      address_t addresses[$];
      int set;
      longint start;

      watchdog_cycles = cycle + 80000;
      configure_memory_map();
      strict_memory = 1;

      // Fill one set, miss a ninth line into it, then read all nine back
      $display("BENCH miss: nine lines in one set, read back");
      set = 17;
      for (int tag = 0; tag < 9; tag++) begin
        addresses.push_back(line_address(set, tag));
        model_read(cores[tag % 6], addresses[tag], "miss fill");
      end
      foreach (addresses[index]) begin
        model_read(cores[index % 6], addresses[index], "miss read back");
      end

      // Dirty every line, so that each later miss writes a victim back
      $display("BENCH miss: dirty victims");
      foreach (addresses[index]) begin
        model_writeback(owner_of(index), addresses[index], new_line_value(addresses[index]), "miss dirty writeback");
      end
      for (int tag = 9; tag < 18; tag++) begin
        addresses.push_back(line_address(set, tag));
        model_read(cores[tag % 6], addresses[tag], "miss dirty victim");
      end
      foreach (addresses[index]) begin
        model_read(owner_of(index), addresses[index], "miss read back after eviction");
      end
      strict_memory = 0;

      // Hold refills while more misses arrive than the miss queue holds, all on the east link
      $display("BENCH miss: full miss queue with refills on the link that VC0 fills");
      refill_hold = 1;
      for (int tag = 0; tag < 16; tag++) begin
        void'(issue_read(CORE_EAST, line_address(40 + tag, 8 * tag + 1)));
      end
      wait_cycles(400);
      if (memory_reads_open() != MISS_ENTRIES) begin
        fail($sformatf("with refills held, %0d memory reads are out, the miss queue holds %0d", memory_reads_open(),
          MISS_ENTRIES));
      end
      start = cycle;
      refill_hold = 0;
      wait_idle("full miss queue", 8000);
      $display("FIGURE full_queue_drain_cycles_per_miss %0.1f", real'(cycle - start - 30) / 16.0);

      // Sink refills while every VC1 output credit is held at 0
      $display("BENCH miss: refills with VC1 output credits held at 0");
      refill_hold = 1;
      for (int tag = 0; tag < 8; tag++) begin
        void'(issue_read(cores[tag % 4], line_address(60 + tag, 200 + tag)));
      end
      wait_cycles(200);
      for (int port = 0; port < LINKS; port++) drain_hold[port][1] = 1;
      wait_cycles(20);
      refill_hold = 0;
      wait_cycles(600);
      if (pending_sends() != 0 || memory_waiting.size() != 0) begin
        fail($sformatf("%0d refills were not sunk while the VC1 outputs were held", pending_sends() + memory_waiting.size()));
      end
      for (int port = 0; port < LINKS; port++) drain_hold[port][1] = 0;
      wait_idle("refills with outputs held", 3000);

      // Move the controller index to every address bit, with all eight indices at each
      $display("BENCH miss: memory controller table");
      for (int select = 0; select <= LA_WIDTH - 3; select++) begin
        write_register(REG_MEMORY_SELECT, select);
        for (int index = 0; index < 8; index++) begin
          address_t address;
          address = line_address(80 + select, 300 + 8 * select + index);
          address[select +: 3] = 3'(index);
          void'(issue_read(cores[index % 6], address));
        end
        wait_idle("memory table", 3000);
      end
      write_register(REG_MEMORY_SELECT, 14);

      $display("BENCH miss: miss held past the 16-bit wait count with the timeout off");
      miss_past_count_range();
    endtask

    // Hold a refill for longer than the 16-bit wait count spans while the timeout is off, then turn the timeout
    // on. The miss has waited far beyond MISS_TIMEOUT and must retire at once. A count that wrapped would hold
    // it for most of another MISS_TIMEOUT.
    task miss_past_count_range();
      localparam longint HELD_CYCLES = 65536 + 1500;
      address_t address;
      read_expectation held;
      longint start;
      longint enabled;

      address = line_address(77, 11);
      watchdog_cycles = cycle + HELD_CYCLES + 10000;
      clear_log();
      write_register(REG_CONTROL, 32'h1);
      refill_hold = 1;
      held = issue_read(CORE_NORTH, address);
      held.poison = POISON_ALWAYS;
      while (held.request.sent_cycle.size() == 0) wait_cycles(1);
      start = held.request.sent_cycle[0];

      // Wait with the timeout off
      while (cycle < start + HELD_CYCLES) begin
        wait_cycles(1000);
        if (!read_open(held)) begin
          fail($sformatf("miss answered after %0d cycles with the timeout off and its refill held", cycle - start));
          break;
        end
      end
      check_counts("miss held with the timeout off");
      expect_no_record("miss held with the timeout off");

      // Turn the timeout on and require the poisoned response within the register access and a short path
      enabled = cycle;
      write_register(REG_CONTROL, 32'h3);
      while (read_open(held) && cycle < enabled + 400) wait_cycles(1);
      $display("BENCH miss: poisoned response %0d cycles after the timeout was turned on, %0d after the request",
        cycle - enabled, cycle - start);
      if (read_open(held)) begin
        fail($sformatf("miss held %0d cycles did not retire within 400 cycles of the timeout being turned on",
          cycle - start));
      end
      count_event(COUNT_FATAL);
      check_counts("miss retired when the timeout was turned on");
      check_record(6, address[31:0], 0, 0, -1, 8'h0, 0, "miss retired when the timeout was turned on");

      // Release the late refill, which must be dropped, and read the line again
      refill_hold = 0;
      wait_idle("late refill of a retired miss", 2000);
      read_and_wait(CORE_NORTH, address, "read after a retired miss");
      check_counts("late refill dropped without a count");
      clear_log();
    endtask

    // ------------------------------------------------------------------
    // Hazards

    task test_hazards();
      watchdog_cycles = cycle + 90000;
      configure_memory_map();

      $display("BENCH hazards: allocate way 4, hit 5, 6 and 0, miss again");
      hazard_pending_victim();

      $display("BENCH hazards: writeback to a victim whose refill is outstanding");
      hazard_victim_writeback();

      $display("BENCH hazards: read and writeback against an outstanding miss");
      hazard_same_line();

      $display("BENCH hazards: two misses to one line one cycle apart");
      hazard_double_miss();

      $display("BENCH hazards: two hits in consecutive cycles");
      hazard_back_to_back_hits();

      $display("BENCH hazards: hit stream with output credits withheld");
      hazard_withheld_credits();

      $display("BENCH hazards: refill and writeback hit in one tag word");
      hazard_tag_word();

      $display("BENCH hazards: memory read behind a forward on a busy output");
      hazard_forward_order();

      $display("BENCH hazards: refilled way turned back to victim before its re-read");
      hazard_refill_before_reread();

      $display("BENCH hazards: memory read behind a writeback held by a through packet");
      hazard_writeback_order();

      $display("BENCH hazards: read miss behind a writeback miss of the same line, with nothing parked");
      hazard_miss_behind_forward();
    endtask

    // Fill a set through the model, and dirty every line
    task fill_dirty_set(input int set, input int first_tag);
      for (int tag = 0; tag < WAYS; tag++) begin
        model_read(cores[tag % 4], line_address(set, first_tag + tag), "fill set");
      end
      for (int way = 0; way < WAYS; way++) begin
        model_writeback(owner_of(set + way), line_in_way(set, way), new_line_value(line_in_way(set, way)), "dirty set");
      end
    endtask

    task hazard_pending_victim();
      localparam int SET = 50;
      lookup_t result;
      read_expectation first;
      read_expectation second;
      address_t way_four_line;
      int hits;

      strict_memory = 1;
      for (int tag = 0; tag < WAYS; tag++) begin
        model_read(cores[tag % 4], line_address(SET, tag), "pending victim fill");
      end

      // Dirty the set, then hit the current victim until the tree points at way 4
      for (int way = 0; way < WAYS; way++) begin
        model_writeback(owner_of(SET + way), line_in_way(SET, way), new_line_value(line_in_way(SET, way)),
          "dirty the set");
      end
      hits = 0;
      while (reference.victim(SET, '1) != 4 && hits < 16) begin
        model_read(CORE_WEST, line_in_way(SET, reference.victim(SET, '1)), "steer pseudo-LRU");
        hits++;
      end
      if (reference.victim(SET, '1) != 4) fail("bench could not point pseudo-LRU at way 4");
      way_four_line = line_in_way(SET, 4);

      // Allocate way 4 and hold its refill
      refill_hold = 1;
      first = model_read_start(CORE_EAST, line_address(SET, 20), result);
      if (result.outcome != LOOKUP_MISS || result.way != 4) fail("model did not allocate way 4");
      wait_memory_expected("allocate way 4", 500);

      // Hit ways 5, 6 and 0 while way 4 is pending
      model_read(CORE_NORTH, line_in_way(SET, 5), "hit way 5");
      model_read(CORE_SOUTH, line_in_way(SET, 6), "hit way 6");
      model_read(CORE_WEST, line_in_way(SET, 0), "hit way 0");

      // Miss again, which must choose another way and write back way 4's old line only once
      second = model_read_start(CORE_EAST, line_address(SET, 21), result);
      $display("BENCH hazards: second miss chose way %0d", result.way);
      if (result.outcome != LOOKUP_MISS || result.way == 4) fail("model chose the pending way again");
      wait_memory_expected("second miss", 500);
      refill_hold = 0;
      wait_idle("pending victim refills", 3000);
      void'(reference.refill(first.address, first.exact_line));
      void'(reference.read_lookup(first.address));
      void'(reference.refill(second.address, second.exact_line));
      void'(reference.read_lookup(second.address));
      check_memory_expected("pending victim");

      // Read back every line the set has held
      model_read(CORE_WEST, first.address, "first refill read back");
      model_read(CORE_EAST, second.address, "second refill read back");
      model_read(owner_of(SET + 4), way_four_line, "way 4's old line read back");
      strict_memory = 0;
    endtask

    // A writeback to a dirty victim parks until the refill, then goes around to memory
    task hazard_victim_writeback();
      localparam int SET = 51;
      lookup_t result;
      read_expectation miss;
      address_t victim;
      line_t line;

      strict_memory = 1;
      fill_dirty_set(SET, 0);
      refill_hold = 1;
      miss = model_read_start(CORE_EAST, line_address(SET, 30), result);
      victim = result.victim_address;
      wait_memory_expected("evict a dirty victim", 500);

      // Write the victim back while its way is pending, and read it from its writer
      line = new_line_value(victim);
      void'(issue_writeback(owner_of(SET + result.way), victim, line));
      void'(issue_read(owner_of(SET + result.way), victim));
      wait_cycles(60);
      refill_hold = 0;

      // The refill lands, the writeback goes around to memory, and the read misses after it
      void'(reference.refill(miss.address, miss.exact_line));
      void'(reference.read_lookup(miss.address));
      expect_memory(1, victim, line);
      result = reference.read_lookup(victim);
      expect_lookup(victim, result);
      wait_idle("writeback to a pending victim", 3000);
      if (result.outcome == LOOKUP_MISS) begin
        void'(reference.refill(victim, line));
        void'(reference.read_lookup(victim));
      end
      check_memory_expected("writeback to a pending victim");
      strict_memory = 0;
    endtask

    // A read and a writeback of a line whose miss is outstanding park and replay in order
    task hazard_same_line();
      localparam int SET = 52;
      read_expectation miss;
      read_expectation later;
      lookup_t result;
      address_t address;
      line_t line;

      strict_memory = 1;
      address = line_address(SET, 1);
      refill_hold = 1;
      miss = model_read_start(CORE_EAST, address, result);
      wait_memory_expected("miss outstanding", 500);

      // Read from the north on each side of the writeback, whose second read may not see an older line
      void'(issue_read(CORE_NORTH, address));
      wait_cycles(8);
      line = new_line_value(address);
      void'(issue_writeback(CORE_WEST, address, line));
      later = issue_read(CORE_WEST, address);
      later.exact = 1;
      later.exact_line = line;
      wait_cycles(16);
      void'(issue_read(CORE_NORTH, address));
      wait_cycles(100);
      refill_hold = 0;
      wait_idle("read and writeback against a miss", 3000);
      void'(reference.refill(address, miss.exact_line));
      void'(reference.read_lookup(address));
      void'(reference.writeback_lookup(address, line));
      void'(reference.read_lookup(address));
      check_memory_expected("read and writeback against a miss");
      model_read(CORE_SOUTH, address, "line after the miss");
      strict_memory = 0;
    endtask

    // Two reads of one line reach the tag pipeline in consecutive cycles and make one memory read
    task hazard_double_miss();
      lookup_t result;
      address_t address;
      read_expectation first;
      read_expectation second;
      strict_memory = 1;
      for (int round = 0; round < 4; round++) begin
        address = line_address(53 + round, 1);
        first = model_read_start(CORE_EAST, address, result, cycle + 2);
        second = issue_read(CORE_WEST, address, cycle + 2 + round / 2);
        second.exact = 1;
        second.exact_line = first.exact_line;
        wait_idle("two misses to one line", 3000);
        check_memory_expected("two misses to one line");
        void'(reference.refill(address, first.exact_line));
        void'(reference.read_lookup(address));
        void'(reference.read_lookup(address));

        // A second copy of the line would show up after a write
        model_writeback(CORE_EAST, address, new_line_value(address), "write after two misses");
        for (int index = 0; index < 4; index++) begin
          model_read(cores[index], address, "line seen from four sides");
        end
      end
      strict_memory = 0;
    endtask

    task hazard_back_to_back_hits();
      address_t address;
      address_t other;
      address = line_address(57, 1);
      other = line_address(58, 1);
      read_and_wait(CORE_WEST, address, "first line");
      read_and_wait(CORE_EAST, other, "second line");
      for (int round = 0; round < 8; round++) begin
        void'(issue_read(CORE_WEST, address, cycle + 2));
        void'(issue_read(CORE_EAST, other, cycle + 2));
        void'(issue_read(CORE_NORTH, address, cycle + 2 + round % 2));
        void'(issue_read(CORE_SOUTH, other, cycle + 2 + round % 3));
        wait_cycles(1 + round);
      end
      wait_idle("two hits in consecutive cycles", 3000);
    endtask

    task hazard_withheld_credits();
      address_t address;
      address_t other;
      address = line_address(57, 1);
      other = line_address(58, 1);
      for (int port = 0; port < LINKS; port++) drain_hold[port][1] = 1;
      for (int index = 0; index < 24; index++) begin
        void'(issue_read(cores[index % 4], index[0] ? address : other));
      end
      wait_cycles(300);
      for (int port = 0; port < LINKS; port++) drain_hold[port][1] = 0;
      wait_idle("hit stream with credits withheld", 3000);
    endtask

    // A refill into way 1 and a writeback hit on way 0 share a tag word, so sweep their order
    task hazard_tag_word();
      int set;
      lookup_t result;
      read_expectation miss;
      address_t neighbour_line;
      line_t line;
      longint release_cycle;
      int touch_order [5];

      touch_order = '{2, 4, 6, 0, 1};
      strict_memory = 1;
      for (int offset = -6; offset <= 6; offset++) begin
        set = 70 + offset + 6;
        for (int tag = 0; tag < 4; tag++) begin
          model_read(cores[tag % 4], line_address(set, tag), "tag word fill");
        end
        neighbour_line = line_in_way(set, 0);

        // Miss into way 1, the other slot of way 0's tag word
        refill_hold = 1;
        miss = model_read_start(CORE_NORTH, line_address(set, 10), result);
        if (result.way != 1) fail($sformatf("model put the fifth miss of a set in way %0d", result.way));
        wait_memory_expected("miss into way 1", 500);

        // Release the refill and the writeback around the same cycle
        line = new_line_value(neighbour_line);
        release_cycle = cycle + 10;
        void'(issue_writeback(CORE_WEST, neighbour_line, line, release_cycle + offset));
        while (cycle < release_cycle) wait_cycles(1);
        refill_hold = 0;
        wait_idle("refill beside a writeback", 3000);
        void'(reference.refill(miss.address, miss.exact_line));
        void'(reference.read_lookup(miss.address));
        void'(reference.writeback_lookup(neighbour_line, line));

        // The race leaves the two touches in either order, so hit every valid way in a fixed order
        foreach (touch_order[index]) begin
          model_read(cores[index % 4], line_in_way(set, touch_order[index]), "settle pseudo-LRU");
        end

        // Evict the whole set, which must write way 0 back with the new data
        for (int tag = 20; tag < 28; tag++) begin
          model_read(cores[tag % 4], line_address(set, tag), "evict after the race");
        end
      end
      strict_memory = 0;
    endtask

    // A writeback miss goes to memory behind a busy output, and a read of the same line must not pass it
    task hazard_forward_order();
      address_t address;
      address_t busy_line;
      read_expectation later;
      line_t line;

      // Line whose controller is at (7,4), east of the tile
      address = line_address(90, 0);
      address[16:14] = 3'd1;
      busy_line = line_address(91, 1);
      read_and_wait(CORE_EAST, busy_line, "line for the busy output");

      // Hold the east output with a response that cannot finish
      drain_hold[PORT_EAST][1] = 1;
      void'(issue_read(CORE_EAST, busy_line));
      wait_cycles(40);
      line = new_line_value(address);
      void'(issue_writeback(CORE_WEST, address, line));
      later = issue_read(CORE_WEST, address);
      later.exact = 1;
      later.exact_line = line;
      wait_cycles(80);
      drain_hold[PORT_EAST][1] = 0;
      wait_idle("memory read behind a forward", 3000);
    endtask

    // Line of a set whose memory controller is the given entry of the table
    function address_t line_for_controller(input int set, input int tag, input int controller);
      address_t address;
      address = line_address(set, tag);
      address[16:14] = 3'(controller);
      return address;
    endfunction

    // A refilled line waits for its re-read while responses on two congested links hold both response line
    // buffers. Writeback hits then point pseudo-LRU back at the refilled way, a writeback miss goes around, and
    // a read of another line of the set waits beside the re-read. The re-read must go first and hit.
    task hazard_refill_before_reread();
      localparam int SET = 110;
      lookup_t result;
      read_expectation refilled;
      read_expectation later;
      address_t missing;
      address_t absent;
      address_t forwarded;
      address_t resident [2];
      address_t written [3];
      int turned [3];
      int steps;

      strict_memory = 1;
      for (int tag = 0; tag < WAYS; tag++) begin
        model_read(cores[tag % 4], line_address(SET, tag), "refill before re-read fill");
      end
      resident[0] = line_address(SET + 2, 1);
      resident[1] = line_address(SET + 3, 1);
      model_read(CORE_WEST, resident[0], "line for the west link");
      model_read(CORE_EAST, resident[1], "line for the east link");

      // Point pseudo-LRU at way 0 and miss into it with the refill held
      steps = 0;
      while (reference.victim(SET, '1) != 0 && steps < 16) begin
        model_read(CORE_WEST, line_in_way(SET, reference.victim(SET, '1)), "steer pseudo-LRU to way 0");
        steps++;
      end
      missing = line_address(SET, 20);
      refill_hold = 1;
      refilled = model_read_start(CORE_NORTH, missing, result);
      if (result.outcome != LOOKUP_MISS || result.way != 0) fail("model did not put the miss in way 0");
      wait_memory_expected("miss into way 0", 500);

      // Withhold the VC1 credits of the west and east links and send two responses on each. The first of each
      // pair fills its link, and the second stops inside its queue, so both buffers stay taken.
      drain_hold[PORT_WEST][1] = 1;
      drain_hold[PORT_EAST][1] = 1;
      for (int index = 0; index < 4; index++) begin
        void'(model_read_start(index[0] ? CORE_EAST : CORE_WEST, resident[index % 2], result));
        wait_cycles(4);
      end
      wait_cycles(80);

      // Let the refill in, which the slice writes without a free response line buffer
      refill_hold = 0;
      void'(reference.refill(missing, refilled.exact_line));
      wait_cycles(100);
      if (!read_open(refilled)) fail("re-read was answered while both response line buffers were held");

      // Writeback hits on ways 1, 2 and 4 point pseudo-LRU back at way 0
      turned = '{1, 2, 4};
      foreach (turned[index]) begin
        written[index] = line_in_way(SET, turned[index]);
        model_writeback_start(owner_of(SET + turned[index]), written[index], new_line_value(written[index]));
        wait_cycles(40);
      end
      if (reference.victim(SET, '1) != 0) fail("writeback hits did not point pseudo-LRU back at way 0");

      // A writeback of an absent line goes around, and a read of another absent line waits behind it
      forwarded = line_address(SET, 21);
      model_writeback_start(owner_of(SET + 21), forwarded, new_line_value(forwarded));
      wait_cycles(30);
      result = reference.read_lookup(missing);
      if (result.outcome != LOOKUP_HIT) fail("model did not hit the refilled line on its re-read");
      absent = line_address(SET, 22);
      later = model_read_start(CORE_SOUTH, absent, result);
      $display("BENCH hazards: read of another line takes way %0d after the re-read", result.way);
      if (result.way == 0) fail("model let the other read take the refilled way");
      wait_cycles(60);
      if (!read_open(refilled) || !read_open(later)) fail("a read was answered before the credits were returned");

      // Return the credits and read everything back
      drain_hold[PORT_WEST][1] = 0;
      drain_hold[PORT_EAST][1] = 0;
      wait_idle("refill before its re-read", 3000);
      check_memory_expected("refill before its re-read");
      model_refill(later);
      model_read(CORE_NORTH, missing, "refilled line read back");
      foreach (written[index]) model_read(owner_of(SET + turned[index]), written[index], "written line read back");
      model_read(owner_of(SET + 21), forwarded, "forwarded line read back");
      model_read(CORE_SOUTH, absent, "other line read back");
      strict_memory = 0;
    endtask

    // A dirty line is evicted while a through packet holds VC1 of the link toward its memory controller, and
    // its writer reads it at once. Then a writeback miss goes around while the injector is stopped, with a read
    // of the line on the next cycle. Memory must see each writeback before the read of its line and return the
    // new data.
    task hazard_writeback_order();
      localparam int SET = 111;
      localparam int FORWARD_SET = 114;
      localparam int EAST_CONTROLLER = 1;
      lookup_t result;
      read_expectation miss;
      read_expectation reread;
      address_t evicted;
      address_t incoming;
      line_t line;
      int way;
      int steps;

      strict_memory = 1;
      for (int tag = 0; tag < WAYS; tag++) begin
        model_read(cores[tag % 4], line_for_controller(SET, tag, EAST_CONTROLLER), "writeback order fill");
      end
      evicted = line_for_controller(SET, 0, EAST_CONTROLLER);
      line = new_line_value(evicted);
      model_writeback(owner_of(SET), evicted, line, "dirty line to evict");
      way = reference.find(evicted);
      steps = 0;
      while (reference.victim(SET, '1) != way && steps < 16) begin
        model_read(CORE_WEST, line_in_way(SET, reference.victim(SET, '1)), "steer pseudo-LRU to the dirty line");
        steps++;
      end

      // Hold VC1 of the east output with a through packet that cannot finish
      drain_hold[PORT_EAST][1] = 1;
      void'(issue_pass(make_node(0, 4), make_node(7, 4), 1'b1, 6));
      wait_cycles(30);

      // Evict the dirty line and read it back from its writer
      incoming = line_for_controller(SET, 20, EAST_CONTROLLER);
      miss = model_read_start(CORE_NORTH, incoming, result);
      if (result.outcome != LOOKUP_MISS || result.victim_address != evicted || !result.victim_dirty) begin
        fail("model did not evict the dirty line");
      end
      wait_cycles(20);
      reread = issue_read(owner_of(SET), evicted);
      reread.exact = 1;
      reread.exact_line = line;
      wait_cycles(60);

      // The read parks on the pending way and misses once the refill is in
      model_refill(miss);
      result = reference.read_lookup(evicted);
      if (result.outcome != LOOKUP_MISS) fail("model did not miss the evicted line");
      expect_lookup(evicted, result);
      drain_hold[PORT_EAST][1] = 0;
      wait_idle("read of an evicted line", 3000);
      check_memory_expected("read of an evicted line");
      model_refill(reread);
      model_read(owner_of(SET), evicted, "evicted line read back");

      // Stop the injector inside a response on the held west link, with one response line buffer left free, so
      // that the forward and the memory read of the same line wait for it together
      incoming = line_for_controller(FORWARD_SET, 3, EAST_CONTROLLER);
      drain_hold[PORT_WEST][1] = 1;
      for (int index = 0; index < (BUFFER_DEPTH >= 5 ? 3 : 2); index++) begin
        void'(model_read_start(CORE_WEST, evicted, result));
        wait_cycles(4);
      end
      wait_cycles(60);
      line = new_line_value(incoming);
      model_writeback_start(CORE_SOUTH, incoming, line);
      reread = model_read_start(CORE_SOUTH, incoming, result);
      reread.exact_line = line;
      wait_cycles(80);
      drain_hold[PORT_WEST][1] = 0;
      wait_idle("read behind a writeback miss with the injector busy", 3000);
      check_memory_expected("read behind a writeback miss with the injector busy");
      model_refill(reread);
      model_read(CORE_SOUTH, incoming, "forwarded line read back");
      strict_memory = 0;
    endtask

    // A writeback miss goes around the slice and a read of the same line then misses, so nothing parks and only
    // the injector's queue choice keeps the memory read behind the forward. A through packet holds VC1 of the east
    // output, toward the line's memory controller. A response to the held north link leaves its tail in one local
    // queue and a response to the west link drains from the other, so the local port last sends from the forward's
    // queue, and a memory read in the other queue would leave first. At a BUFFER_DEPTH of 4 the forward cannot fit
    // in one queue and takes the output before the read is written, so only a depth of 5 tells the queue rule apart.
    task hazard_miss_behind_forward();
      localparam int FIRST_SET = 120;
      localparam int EAST_CONTROLLER = 1;
      lookup_t result;
      read_expectation reread;
      address_t held_line;
      address_t passing_line;
      address_t forwarded;
      line_t line;

      strict_memory = 1;
      held_line = line_address(FIRST_SET, 1);
      passing_line = line_address(FIRST_SET + 1, 1);
      model_read(CORE_NORTH, held_line, "line for the held link");
      model_read(CORE_WEST, passing_line, "line for the free link");

      // Run twice, which puts the forward in each local queue once
      for (int round = 0; round < 2; round++) begin
        forwarded = line_for_controller(FIRST_SET + 2 + round, 4, EAST_CONTROLLER);
        if (reference.find(forwarded) >= 0) fail("bench chose a resident line to forward");

        // Hold VC1 of the east output with a through packet that cannot finish
        drain_hold[PORT_EAST][1] = 1;
        void'(issue_pass(make_node(0, 4), make_node(7, 4), 1'b1, 6));
        wait_cycles(30);

        // Leave a response tail in one queue and send another response through the other
        drain_hold[PORT_NORTH][1] = 1;
        void'(model_read_start(CORE_NORTH, held_line, result));
        wait_cycles(40);
        void'(model_read_start(CORE_WEST, passing_line, result));
        wait_cycles(40);

        // Write the line back while it is absent, and read it at once from the same core
        line = new_line_value(forwarded);
        model_writeback_start(CORE_SOUTH, forwarded, line);
        reread = model_read_start(CORE_SOUTH, forwarded, result);
        if (result.outcome != LOOKUP_MISS || result.victim_dirty) fail("model did not miss into a clean way");
        reread.exact_line = line;
        wait_cycles(60);

        // Free the north link, then the east link
        drain_hold[PORT_NORTH][1] = 0;
        wait_cycles(60);
        drain_hold[PORT_EAST][1] = 0;
        wait_idle("read miss behind a writeback miss", 3000);
        check_memory_expected("read miss behind a writeback miss");
        model_refill(reread);
        model_read(CORE_SOUTH, forwarded, "forwarded line read back");
      end
      strict_memory = 0;
    endtask

    // ------------------------------------------------------------------
    // Errors

    task test_errors();
      address_t address;
      address_t lines_used[$];
      line_t line;
      line_t stored;
      flit_t flips;
      logic [31:0] value;
      read_expectation dropped;
      packet lost;
      longint start;
      int word;
      int position;

      watchdog_cycles = cycle + 110000;
      configure_memory_map();
      for (int index = 0; index < 8; index++) begin
        lines_used.push_back(line_address(20 + index, index));
        read_and_wait(owner_of(index), lines_used[index], "error test fill");
      end
      clear_log();

      // Correct a single flip in every bit of a read head
      $display("BENCH errors: single flips in read heads");
      for (int bit_index = 0; bit_index < FLIT_WIDTH; bit_index++) begin
        flips = '0;
        flips[bit_index] = 1;
        void'(issue_read(cores[bit_index % 4], lines_used[bit_index % 8], 0, flips));
      end
      wait_idle("read heads with single flips", 5000);
      count_event(COUNT_CORRECTED, FLIT_WIDTH);
      check_counts("read heads with single flips");
      expect_no_record("corrected heads");
      expect_register(REG_LINK_STATUS, 32'h10, "head error seen");

      // Correct a single flip in every bit of a writeback head
      $display("BENCH errors: single flips in writeback heads");
      for (int bit_index = 0; bit_index < FLIT_WIDTH; bit_index++) begin
        flips = '0;
        flips[bit_index] = 1;
        void'(issue_writeback(owner_of(bit_index % 8), lines_used[bit_index % 8],
          new_line_value(lines_used[bit_index % 8]), 0, flips));
      end
      wait_idle("writeback heads with single flips", 5000);
      foreach (lines_used[index]) void'(issue_read(owner_of(index), lines_used[index]));
      wait_idle("lines after corrected writebacks", 3000);

      // Check that the corrected count holds at 255
      count_event(COUNT_CORRECTED, FLIT_WIDTH);
      check_counts("corrected count saturated");
      expect_no_record("corrected writeback heads");
      write_register(REG_ERROR_CLEAR, 32'h1);
      check_counts("counts kept by a record clear");
      expect_register(REG_LINK_STATUS, 32'h10, "head error kept by a record clear");
      clear_log();
      expect_register(REG_LINK_STATUS, 32'h0, "head error cleared with the counts");

      // Drop a read and a writeback whose heads cannot be corrected
      $display("BENCH errors: uncorrectable heads");
      flips = '0;
      flips[HEAD_TXN_LSB] = 1;
      flips[HEAD_TXN_LSB + 3] = 1;
      dropped = issue_read(CORE_EAST, lines_used[0], 0, flips);
      wait_cycles(200);
      expect_dropped(dropped.requester, dropped.txn);
      count_event(COUNT_FATAL);
      check_record(5, lines_used[0][31:0], 0, 0, -1, column(HEAD_TXN_LSB) ^ column(HEAD_TXN_LSB + 3), 4,
        "uncorrectable read head");
      expect_register(REG_LINK_STATUS, 32'h10, "uncorrectable head seen");
      clear_log();
      flips = '0;
      flips[HEAD_LA_LSB + 2] = 1;
      flips[CHECK_BASE + 8 + 5] = 1;
      void'(issue_writeback(owner_of(1), lines_used[1], new_line_value(lines_used[1]), 0, flips, 0));
      wait_cycles(200);
      read_and_wait(owner_of(1), lines_used[1], "line after a dropped writeback");
      count_event(COUNT_FATAL);
      check_record(5, lines_used[1][31:0] ^ 32'(1 << 2), 0, 1, -1, column(HEAD_LA_LSB + 2 - 64) ^ 8'(1 << 5), 4,
        "uncorrectable writeback head");
      check_counts("uncorrectable heads");
      clear_log();

      // Route by majority past one flipped destination bit
      $display("BENCH errors: destination flips on pass-through");
      for (int copy = 0; copy < 3; copy++) begin
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          flips = '0;
          flips[(copy == 0 ? HEAD_DEST0_LSB : copy == 1 ? HEAD_DEST1_LSB : HEAD_DEST2_LSB) + bit_index] = 1;
          void'(issue_pass(make_node(0, 4), bit_index < 4 ? make_node(3, 5 + copy) : make_node(4 + bit_index % 4, copy),
            bit_index[0], 3, 0, flips));
        end
      end
      wait_idle("destination flips", 3000);
      check_counts("pass-through flips are not decoded");

      // Store a line that arrives with a single flip, read it, and let the scrub correct it
      $display("BENCH errors: correctable stored segments and scrubs");
      for (int step = 0; step < 4; step++) begin
        address = lines_used[2 + step];
        word = step % 2;
        position = (step == 3) ? 64 + 5 : 7 + 13 * step;
        line = new_line_value(address);
        stored = flip_line_bit(line, step, segment_position(word, position));
        void'(issue_writeback(owner_of(2 + step), address, stored));
        wait_idle("writeback with a flipped segment", 2000);
        count_event(COUNT_CORRECTED);
        check_record(4, address[31:0], step, word, -1, flip_syndrome(position), 0, "incoming line with one flip");
        clear_log();
        first_response_exact(owner_of(2 + step), address, stored);
        count_event(COUNT_CORRECTED);
        check_record(1, {24'h0, address[13:6]}, step, word, 0, flip_syndrome(position), 0, "array read with one flip");
        wait_cycles(200);
        first_response_exact(owner_of(2 + step), address, line);
        check_counts("one flip, then the scrub");
        clear_log();
      end

      // A refill that arrives with one flip is stored as received, and its re-read queues a scrub
      $display("BENCH errors: refill with a flipped segment");
      address = line_address(94, 5);
      line = memory_line(address);
      stored = flip_line_bit(line, 2, 40);
      refill_line_flips.push_back(line ^ stored);
      first_response_exact(CORE_WEST, address, stored);
      count_event(COUNT_CORRECTED, 2);
      check_record(4, address[31:0], 2, 0, -1, column(40), 0, "refill with one flip");
      wait_cycles(200);
      first_response_exact(CORE_WEST, address, line);
      check_counts("refill with one flip, then the scrub");
      clear_log();

      // With scrubbing off the flip stays
      $display("BENCH errors: scrubbing disabled");
      write_register(REG_CONTROL, 32'h2);
      address = lines_used[6];
      stored = flip_line_bit(new_line_value(address), 1, 100);
      void'(issue_writeback(owner_of(6), address, stored));
      wait_idle("writeback with scrubbing off", 2000);
      for (int round = 0; round < 2; round++) begin
        first_response_exact(owner_of(6), address, stored);
      end
      count_event(COUNT_CORRECTED, 3);
      check_counts("flip without scrubbing");
      write_register(REG_CONTROL, 32'h3);
      clear_log();

      // A double flip is stored, sent as stored and never scrubbed
      $display("BENCH errors: uncorrectable stored segment");
      address = lines_used[7];
      stored = flip_line_bit(flip_line_bit(new_line_value(address), 2, 10), 2, 11);
      void'(issue_writeback(owner_of(7), address, stored));
      wait_idle("writeback with two flips", 2000);
      count_event(COUNT_UNCORRECTED);
      check_record(4, address[31:0], 2, 0, -1, column(10) ^ column(11), 0, "incoming line with two flips");
      clear_log();
      first_response_exact(owner_of(7), address, stored);
      first_response_exact(owner_of(7), address, stored);
      count_event(COUNT_UNCORRECTED, 2);
      check_counts("two flips");
      clear_log();

      // A writeback to a line whose scrub is under way cancels the scrub, at any point of it
      $display("BENCH errors: scrub racing a writeback");
      for (int offset = 0; offset < 24; offset += 2) begin
        address = line_address(100 + offset, 3);
        read_and_wait(owner_of(offset), address, "scrub race fill");
        stored = flip_line_bit(new_line_value(address), 0, 3);
        void'(issue_writeback(owner_of(offset), address, stored));
        wait_idle("scrub race flipped line", 2000);
        line = new_line_value(address);
        void'(issue_read(CORE_NORTH, address));
        void'(issue_writeback(owner_of(offset), address, line, cycle + offset));
        wait_idle("scrub race", 2000);
        wait_cycles(40);
        first_response_exact(owner_of(offset), address, line);
      end
      clear_log();

      // A refill with the poison bit retires its miss with a poisoned response
      $display("BENCH errors: poisoned refill");
      flips = '0;
      flips[HEAD_POISON_BIT] = 1;
      flips[CHECK_BASE +: 8] = encode_word(64'(1) << HEAD_POISON_BIT);
      refill_head_flips.push_back(flips);
      address = line_address(93, 5);
      dropped = issue_read(CORE_SOUTH, address);
      dropped.poison = POISON_ALWAYS;
      wait_idle("poisoned refill", 2000);
      read_and_wait(CORE_SOUTH, address, "line after a poisoned refill");
      clear_log();

      // A poisoned writeback goes to memory and leaves the line absent, and the poison comes back in a refill
      $display("BENCH errors: poisoned writebacks");
      poisoned_writebacks();

      // Packets of a type that does not belong on their VC are dropped whole and logged
      $display("BENCH errors: packets of the wrong type at the local port");
      wrong_type_packets();

      // Heads whose tail bit does not fit their type, a stray segment, and lines broken off
      $display("BENCH errors: malformed packets and broken-off lines");
      malformed_packets();

      // Scrub requests beyond the queue's four entries are lost and counted, and repeats are not
      $display("BENCH errors: scrub requests beyond the queue");
      scrub_drops();

      // A scrub that finds response line buffer 0 taken uses buffer 1
      $display("BENCH errors: scrubs beside a competing read");
      scrub_beside_read();

      // A stuck data bit gives one scrub and one hard error for each read that finds it
      $display("BENCH errors: stuck data bit");
      stuck_bit_scrub();

      // An uncorrectable tag slot of a dirty line beside a correctable slot in another tag macro
      $display("BENCH errors: tag slot errors");
      tag_slot_errors();

      // A replay that finds a tag error and then misses must still time out, in every miss entry
      $display("BENCH errors: parked read repaired on its replay, then a miss that times out");
      parked_repair_then_timeout();

      // A miss whose refill never comes retires poisoned
      $display("BENCH errors: miss timeout");
      write_register(REG_MISS_TIMEOUT, 32'd300);
      refill_hold = 1;
      address = line_address(90, 5);
      dropped = issue_read(CORE_NORTH, address);
      dropped.poison = POISON_ALWAYS;
      start = cycle;
      while (reads_open() > 0 && cycle < start + 1000) wait_cycles(1);
      if (reads_open() > 0) begin
        fail("no poisoned response after the miss timeout");
      end else if (cycle - start < 300) begin
        fail($sformatf("miss retired after %0d cycles, before its timeout of 300", cycle - start));
      end
      $display("BENCH errors: poisoned response after %0d cycles", cycle - start);
      count_event(COUNT_FATAL);
      check_record(6, address[31:0], 0, 0, -1, 8'h0, 0, "miss timeout");
      clear_log();
      refill_hold = 0;
      wait_idle("late refill", 2000);
      read_and_wait(CORE_NORTH, address, "line after a timeout");

      // With the timeout disabled the miss waits as long as its refill takes
      $display("BENCH errors: miss timeout disabled");
      write_register(REG_CONTROL, 32'h1);
      refill_hold = 1;
      address = line_address(92, 5);
      dropped = issue_read(CORE_EAST, address);
      wait_cycles(700);
      if (!read_open(dropped)) fail("a miss retired with the timeout disabled");
      refill_hold = 0;
      wait_idle("miss with the timeout disabled", 2000);
      write_register(REG_CONTROL, 32'h3);
      check_counts("no timeout while disabled");

      // A refill head with two flips is dropped, and its miss times out
      $display("BENCH errors: refill head with two flips");
      address = line_address(91, 5);
      flips = '0;
      flips[HEAD_SOURCE_LSB] = 1;
      flips[HEAD_SOURCE_LSB + 1] = 1;
      refill_head_flips.push_back(flips);
      dropped = issue_read(CORE_WEST, address);
      dropped.poison = POISON_ALWAYS;
      wait_idle("refill head with two flips", 2000);
      count_event(COUNT_FATAL, 2);
      check_counts("dropped refill and its timeout");
      check_record(5, address[31:0], 0, 0, -1, column(HEAD_SOURCE_LSB) ^ column(HEAD_SOURCE_LSB + 1), 4,
        "refill head with two flips");
      write_register(REG_MISS_TIMEOUT, 32'd4096);
      read_and_wait(CORE_WEST, address, "line after a dropped refill");
      clear_log();

      // Requests parked behind a miss whose refill was dropped replay after its timeout
      $display("BENCH errors: requests parked behind a dropped refill");
      dropped_refill_waiters();

      // A request parks on a miss in the cycle that miss times out, and must still be served
      $display("BENCH errors: park in the cycle of a miss timeout");
      park_meets_timeout();

      // Two misses in one pair of miss entries time out, with the lower entries holding other lines
      $display("BENCH errors: timeouts in one pair of miss entries");
      timeout_pair_record();

      // A refill that comes after its miss timed out is dropped, and a newer miss of the line takes its own
      $display("BENCH errors: late refill beside a newer miss of its line");
      late_refill();

      // A late refill after its set has changed and its miss entry holds a newer miss of another line
      $display("BENCH errors: late refill after the set changed");
      late_refill_after_set_change();

      // Read the log while another error arrives
      $display("BENCH errors: log read while a second error arrives");
      log_read_race();

      // Clear the log while another error arrives, stepping the error a cycle at a time across the clear
      $display("BENCH errors: second error lined up with ERROR_CLEAR");
      log_clear_race(32'h3);
      log_clear_race(32'h1);

      // Parity errors stop one link until the main reset
      $display("BENCH errors: link control and credit parity");
      for (int fault = 0; fault < 8; fault++) begin
        link_parity_fault(fault % LINKS, fault);
      end
      link_parity_all_ports();
    endtask

    // Send the tile a packet of each type that is not its own on each VC, each followed by a good read
    task wrong_type_packets();
      head_t head;
      flit_t flits[$];
      packet outgoing;
      logic [2:0] kinds [6];
      bit lanes [6];
      int length;
      kinds = '{TYPE_RESPONSE, TYPE_MEMORY_READ, 3'd6, TYPE_READ, TYPE_WRITEBACK, 3'd7};
      lanes = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1};
      for (int index = 0; index < 6; index++) begin
        head.destination = tile_node;
        head.source = CORE_WEST;
        head.kind = kinds[index];
        head.txn = 8'(200 + index);
        head.address = line_address(20, 0);
        head.class_of_service = 4'h0;
        head.poison = 0;
        flits.delete();
        flits.push_back(encode_head(head));
        length = (index % 2 == 0) ? 5 : 1;
        for (int segment = 1; segment < length; segment++) begin
          flits.push_back(encode_segment({$urandom, $urandom, $urandom, $urandom}));
        end
        outgoing = new();
        outgoing.flits = flits;
        outgoing.vc = lanes[index];
        outgoing.port = PORT_WEST;
        outgoing.ready_cycle = cycle;
        send_queue[PORT_WEST][lanes[index]].push_back(outgoing);
        wait_cycles(60);
        count_event(COUNT_FATAL);
        if (index == 0) begin
          check_record(5, line_address(20, 0), 0, 0, -1, 8'h00, 4, "packet of the wrong type");
        end
        read_and_wait(CORE_WEST, line_address(20, 0), "read after a dropped packet");
      end
      check_counts("packets of the wrong type");
      clear_log();
    endtask

    // Put a packet on a link as given, with the head bit of its first flit or the tail bit of its last left out
    task send_raw(input int port, input bit vc, input flit_t flits[$], input bit no_head, input bit no_tail);
      packet outgoing;
      outgoing = new();
      outgoing.flits = flits;
      outgoing.vc = vc;
      outgoing.port = port;
      outgoing.ready_cycle = cycle;
      outgoing.no_head = no_head;
      outgoing.no_tail = no_tail;
      send_queue[port][vc].push_back(outgoing);
    endtask

    // Read heads without their tail, writeback heads with it and a stray segment are each dropped and logged
    // (the stray segment without a count), and a writeback or refill broken off by the next head is dropped
    // without a trace. A good read follows each.
    task malformed_packets();
      head_t head;
      flit_t flits[$];
      address_t address;
      address_t resident;
      read_expectation miss;

      resident = line_address(20, 0);
      clear_log();
      head.destination = tile_node;
      head.source = CORE_WEST;
      head.txn = 8'd220;
      head.class_of_service = 4'h0;
      head.poison = 0;

      // Writeback head with its tail
      head.kind = TYPE_WRITEBACK;
      head.address = line_address(25, 2);
      flits.delete();
      flits.push_back(encode_head(head));
      send_raw(PORT_WEST, 1'b0, flits, 0, 0);
      read_and_wait(CORE_WEST, resident, "read behind a writeback head with its tail");
      count_event(COUNT_FATAL);
      check_record(5, head.address[31:0], 0, 0, -1, 8'h00, 4, "writeback head with its tail");
      check_counts("writeback head with its tail");
      expect_register(REG_LINK_STATUS, 32'h10, "malformed packet seen");

      // Stray segment, then a stray segment between two reads
      flits.delete();
      flits.push_back(encode_segment({$urandom, $urandom, $urandom, $urandom}));
      send_raw(PORT_WEST, 1'b0, flits, 1, 0);
      read_and_wait(CORE_WEST, resident, "read behind a stray segment");
      void'(issue_read(CORE_WEST, resident));
      send_raw(PORT_WEST, 1'b0, flits, 1, 1);
      void'(issue_read(CORE_WEST, resident));
      wait_idle("reads around a stray segment", 2000);
      check_counts("stray segments");
      check_record(5, line_address(25, 2), 0, 0, -1, 8'h00, 4, "record kept after stray segments");
      clear_log();

      // Writeback broken off after two segments by the next read head, which leaves the line as it was
      head.kind = TYPE_WRITEBACK;
      head.address = resident;
      flits.delete();
      flits.push_back(encode_head(head));
      flits.push_back(line_segment(new_line_value(resident), 0));
      flits.push_back(line_segment(new_line_value(resident), 1));
      send_raw(PORT_WEST, 1'b0, flits, 0, 0);
      read_and_wait(CORE_WEST, resident, "read behind a broken-off writeback");
      check_counts("broken-off writeback");
      expect_no_record("broken-off writeback");

      // Refill broken off after two segments by its own full copy
      address = line_address(26, 3);
      refill_short_count = 1;
      miss = issue_read(CORE_NORTH, address);
      miss.exact = 1;
      miss.exact_line = memory_line(address);
      wait_idle("refill behind a broken-off copy", 2000);
      if (refill_short_count != 0) fail("no refill was broken off");
      check_counts("broken-off refill");
      expect_no_record("broken-off refill");
      expect_register(REG_LINK_STATUS, 32'h0, "broken-off lines are not head errors");
    endtask

    // A read head without its tail bit is dropped and logged, and a good read behind it is served
    task test_malformed();
      head_t head;
      flit_t flits[$];
      address_t resident;

      watchdog_cycles = cycle + 20000;
      configure_memory_map();
      resident = line_address(20, 0);
      read_and_wait(CORE_WEST, resident, "malformed fill");
      clear_log();

      $display("BENCH malformed: read head without its tail, then a good read on the same link");
      head.destination = tile_node;
      head.source = CORE_WEST;
      head.kind = TYPE_READ;
      head.txn = 8'd220;
      head.address = line_address(25, 1);
      head.class_of_service = 4'h0;
      head.poison = 0;
      flits.push_back(encode_head(head));
      send_raw(PORT_WEST, 1'b0, flits, 0, 1);
      read_and_wait(CORE_WEST, resident, "read behind a read head without its tail");
      count_event(COUNT_FATAL);
      check_record(5, head.address[31:0], 0, 0, -1, 8'h00, 4, "read head without its tail");
      check_counts("read head without its tail");
      expect_register(REG_LINK_STATUS, 32'h10, "malformed read head seen");

      $display("BENCH malformed: a good read on another link");
      read_and_wait(CORE_EAST, line_address(21, 0), "read from another link after a read head without its tail");
    endtask

    // Correctable reads of six distinct lines in a row, with repeats of the first two while the scrub queue has
    // room and of the first four once it is full. Reads go ahead of new scrubs and one is always waiting, so no
    // scrub starts before the last read. The queue then holds the first four lines, a repeat never takes an
    // entry or a count, and the scrubs of the last two lines are lost and counted.
    task scrub_drops();
      localparam int LINES = 6;
      localparam int QUEUED = 4;
      address_t flipped[$];
      line_t stored[$];
      line_t clean[$];
      address_t address;
      logic [31:0] drops;
      logic [31:0] counts_before;
      logic [31:0] counts_after;
      int order[$];

      for (int index = 0; index < LINES; index++) begin
        address = line_address(160 + 3 * index, 4);
        read_and_wait(CORE_EAST, address, "scrub drop fill");
        clean.push_back(new_line_value(address));
        stored.push_back(flip_line_bit(clean[index], index % 4, 9 + 17 * index));
        void'(issue_writeback(CORE_EAST, address, stored[index]));
        flipped.push_back(address);
      end
      wait_idle("scrub drop lines", 2000);
      clear_log();

      order = '{0, 0, 1, 1, 2, 3, 4, 5, 0, 1, 2, 3};
      foreach (order[index]) void'(issue_read(CORE_EAST, flipped[order[index]]));
      wait_idle("scrub drop reads", 3000);
      wait_cycles(300);
      read_register(REG_SCRUB_DROPS, drops);
      read_register(REG_ERROR_COUNTS, counts_before);
      $display("BENCH errors: %0d scrubs lost, %0d corrected reads", drops, counts_before[7:0]);
      if (drops !== LINES - QUEUED) begin
        fail($sformatf("%0d scrubs counted as lost, expected %0d", drops, LINES - QUEUED));
      end

      // Read each line back alone, which finds the flip only where the scrub was lost
      for (int index = 0; index < LINES; index++) begin
        first_response_exact(CORE_EAST, flipped[index], index < QUEUED ? clean[index] : stored[index]);
        wait_cycles(40);
      end
      read_register(REG_ERROR_COUNTS, counts_after);
      if (counts_after[7:0] - counts_before[7:0] != drops[7:0]) begin
        fail($sformatf("%0d scrubs counted as lost, but %0d lines still held their flip", drops,
          counts_after[7:0] - counts_before[7:0]));
      end
      if (counts_after[23:8] != counts_before[23:8]) begin
        fail($sformatf("scrub drops changed other counts: %08h to %08h", counts_before, counts_after));
      end
      expect_register(REG_SCRUB_DROPS, drops, "scrub drops after the read back");

      // Clear the record alone, then the counts
      write_register(REG_ERROR_CLEAR, 32'h1);
      expect_register(REG_SCRUB_DROPS, drops, "scrub drops kept by a record clear");
      write_register(REG_ERROR_CLEAR, 32'h2);
      expect_register(REG_SCRUB_DROPS, 32'h0, "scrub drops cleared with the counts");
      clear_log();
    endtask

    // Store a flipped line, read it, and send a read of another line at each offset around the scrub's issue,
    // so that some scrub finds the first response line buffer claimed. Each scrub must correct the line.
    task scrub_beside_read();
      address_t address;
      address_t other;
      line_t line;
      line_t stored;
      address = line_address(170, 4);
      other = line_address(171, 4);
      read_and_wait(CORE_EAST, address, "scrub beside a read fill");
      read_and_wait(CORE_WEST, other, "scrub beside a read other line");
      clear_log();
      for (int offset = 0; offset < 16; offset++) begin
        line = new_line_value(address);
        stored = flip_line_bit(line, offset % 4, 30 + offset);
        void'(issue_writeback(CORE_EAST, address, stored));
        wait_idle("flipped line beside a read", 2000);
        clear_log();
        first_response_start(CORE_EAST, address, stored);
        void'(issue_read(CORE_WEST, other, cycle + offset));
        wait_idle("scrub beside a read", 2000);
        wait_cycles(60);
        first_response_exact(CORE_EAST, address, line);
        count_event(COUNT_CORRECTED);
        check_counts("scrub beside a read");
        expect_register(REG_SCRUB_DROPS, 32'h0, "no scrub lost beside a read");
      end
      clear_log();
    endtask

    // A data bit stuck at 0 in one data macro. A writeback stores a 1 there, a read finds the bit correctable and
    // queues a scrub, and the verify read after the rewrite finds it again. Responses on the held west link keep
    // the scrub waiting while the log is cleared, so that its hard error makes the record.
    task stuck_bit_scrub();
      localparam int SET = 214;
      localparam int SEGMENT = 1;
      localparam int POSITION = 77;
      lookup_t result;
      read_expectation read;
      address_t address;
      address_t others [3];
      logic [511:0] data;
      line_t line;
      line_t stored;
      logic [7:0] syndrome;
      int way;

      strict_memory = 1;
      address = line_address(SET, 1);
      model_read(CORE_NORTH, address, "stuck bit fill");
      for (int index = 0; index < 3; index++) begin
        others[index] = line_address(SET, 2 + index);
        model_read(CORE_NORTH, others[index], "stuck bit neighbours");
      end
      way = reference.find(address);

      // Store a 1 over the stuck bit in segment 1, and a 0 at the same place in segment 3, which shares the
      // other macro of the way
      data = memory_pattern(address, 31);
      data[128 * SEGMENT + POSITION] = 1'b1;
      data[128 * (SEGMENT + 2) + POSITION] = 1'b0;
      line = encode_line(data);
      stored = flip_line_bit(line, SEGMENT, POSITION);
      syndrome = flip_syndrome(POSITION % 64);
      stuck_address = SET;
      stuck_bit = 128 + POSITION;
      stuck_value = 1'b0;
      stuck_taken = 1'b0;
      stuck_armed = 1'b1;
      model_writeback(owner_of(SET), address, line, "writeback over a stuck bit");
      if (!stuck_taken) fail("no data macro took the stuck bit");
      clear_log();

      // Read the line on the held west link, with responses behind it that take both response line buffers
      drain_hold[PORT_WEST][1] = 1;
      read = model_read_start(CORE_WEST, address, result);
      read.exact_line = stored;
      for (int index = 0; index < (BUFFER_DEPTH >= 5 ? 3 : 2); index++) begin
        void'(model_read_start(CORE_WEST, others[index], result));
      end
      wait_cycles(60);
      count_event(COUNT_CORRECTED);
      check_record(1, {21'h0, 3'(way), 8'(SET)}, SEGMENT, POSITION / 64, way, syndrome, 0, "read of a stuck bit");
      check_counts("read of a stuck bit before its scrub");
      clear_log();

      // Let the scrub run, which finds the bit again in its verify read
      drain_hold[PORT_WEST][1] = 0;
      wait_idle("scrub of a stuck bit", 3000);
      wait_cycles(300);
      count_event(COUNT_HARD);
      check_record(3, {21'h0, 3'(way), 8'(SET)}, SEGMENT, POSITION / 64, way, syndrome, 0, "verify read of a stuck bit");
      check_counts("one scrub and one hard error");
      expect_register(REG_SCRUB_DROPS, 32'h0, "no scrub lost for a stuck bit");

      // Another read gives one more scrub and one more hard error, and nothing follows on its own
      first_response_exact(CORE_NORTH, address, stored);
      wait_cycles(300);
      count_event(COUNT_CORRECTED);
      count_event(COUNT_HARD);
      check_counts("second read of a stuck bit");
      wait_cycles(500);
      check_counts("no scrub without a read");

      // Free the bit and write the line clean again
      stuck_armed = 1'b0;
      model_writeback(owner_of(SET), address, new_line_value(address), "writeback after the stuck bit");
      model_read(CORE_NORTH, address, "line after the stuck bit");
      check_counts("clean line after the stuck bit");
      clear_log();
      strict_memory = 0;
    endtask

    // Flip bits of one tag slot in the tag macro that holds it
    task flip_tag_slot(input int set, input int way, input address_t address, input logic [63:0] mask);
      int done;
      done = flip_done;
      flip_address = set;
      flip_half = way % 2;
      flip_tag = tag_of(address);
      flip_mask = '0;
      flip_mask[64 * (way % 2) +: 64] = mask;
      flip_armed = 1'b1;
      wait_cycles(4);
      if (flip_done != done + 1) begin
        fail($sformatf("no tag macro held the slot of way %0d in set %0d", way, set));
        flip_armed = 1'b0;
      end
    endtask

    // Flip two tag bits in the slot of a dirty line and one in a slot of another tag macro, then read the dirty
    // line. The repair gives one uncorrected count and a kind 2 record with the tag flag that names the way of
    // the double flip, rewrites that slot as invalid and corrects the other without a count. The read then goes
    // to memory, because the dirty data is lost with its tag.
    task tag_slot_errors();
      localparam int SET = 215;
      lookup_t result;
      read_expectation read;
      address_t dirty;
      address_t single;
      logic [6:0] syndrome;
      int dirty_way;
      int single_way;

      strict_memory = 1;
      for (int tag = 0; tag < WAYS; tag++) begin
        model_read(cores[tag % 4], line_address(SET, tag), "tag error fill");
      end
      // Put the single flip in a lower way than the double flip, so that the record must pick the uncorrectable
      dirty = line_address(SET, 1);
      dirty_way = reference.find(dirty);
      single_way = (dirty_way + 4) % WAYS;
      if (single_way > dirty_way) fail("bench put the dirty line in a low way");
      single = line_in_way(SET, single_way);
      model_writeback(owner_of(SET), dirty, new_line_value(dirty), "dirty line for a tag error");
      clear_log();

      flip_tag_slot(SET, dirty_way, dirty, (64'(1) << 3) | (64'(1) << 17));
      flip_tag_slot(SET, single_way, single, 64'(1) << 5);
      syndrome = TAG_COLUMN[7 * 3 +: 7] ^ TAG_COLUMN[7 * 17 +: 7];

      // The repair leaves the dirty way invalid, so the replayed read misses and memory answers
      reference.ways[SET][dirty_way].valid = 0;
      reference.ways[SET][dirty_way].dirty = 0;
      read = model_read_start(CORE_SOUTH_EAST, dirty, result);
      if (result.outcome != LOOKUP_MISS) fail("model did not miss the line of the repaired slot");
      wait_idle("read after a tag repair", 3000);
      check_memory_expected("read after a tag repair");
      model_refill(read);
      count_event(COUNT_UNCORRECTED);
      check_record(2, {21'h0, 3'(dirty_way), 8'(SET)}, 0, 0, dirty_way, {1'b0, syndrome}, 0, "tag slot repair", 1);
      check_counts("tag slot repair");

      // The corrected slot still hits, with no further repair
      model_read(CORE_NORTH_WEST, single, "line of the corrected slot");
      check_counts("slot corrected without a count");
      clear_log();
      strict_memory = 0;
    endtask

    // Read a line without waiting, and require exactly the given stored value
    function void first_response_start(input node_t requester, input address_t address, input line_t line);
      read_expectation expectation;
      expectation = issue_read(requester, address);
      expectation.exact = 1;
      expectation.exact_line = line;
    endfunction

    // A miss times out while a second read of its line arrives, stepped a cycle at a time across the timeout.
    // A read that parks in the cycle of the timeout must be woken like one that parked earlier.
    task park_meets_timeout();
      localparam int TIMEOUT = 64;
      address_t address;
      read_expectation first;
      read_expectation second;
      longint start;
      write_register(REG_MISS_TIMEOUT, TIMEOUT);
      for (int offset = -6; offset <= 6; offset++) begin
        address = line_address(180 + offset + 6, 9);
        refill_hold = 1;
        first = issue_read(CORE_EAST, address);
        first.poison = POISON_ALWAYS;
        while (first.request.sent_cycle.size() == 0) wait_cycles(1);
        start = first.request.sent_cycle[0];
        second = issue_read(CORE_WEST, address, start + TIMEOUT + offset);
        while (cycle < start + TIMEOUT + 16) wait_cycles(1);
        refill_hold = 0;
        wait_idle("park in the cycle of a timeout", 2000);
        count_event(COUNT_FATAL);
      end
      check_counts("timeouts met by parked reads");
      write_register(REG_MISS_TIMEOUT, 32'd4096);
      clear_log();
    endtask

    // Misses in the two entries of one pair time out a cycle or two apart, while every lower entry holds a miss
    // of another line whose refill comes back. The record must name the line of the miss that retired first. The
    // pair is entries 2 and 3, then 6 and 7.
    task timeout_pair_record();
      localparam int TIMEOUT = 300;
      address_t refilled[$];
      address_t lost [2];
      read_expectation waiting [2];

      write_register(REG_MISS_TIMEOUT, TIMEOUT);
      refill_delay_min = 60;
      refill_delay_max = 60;
      for (int pair = 1; pair < MISS_ENTRIES / 2; pair += 2) begin
        clear_log();
        refilled.delete();
        for (int entry = 0; entry < 2 * pair; entry++) begin
          refilled.push_back(line_address(230 + entry, 40 + pair));
        end

        // Send every read on one link, so that the reads take the free entries from 0 up in this order
        foreach (refilled[index]) begin
          void'(issue_read(CORE_EAST, refilled[index]));
        end
        for (int index = 0; index < 2; index++) begin
          lost[index] = line_address(238 + index, 40 + pair);
          refill_lost[lost[index]] = 1;
          waiting[index] = issue_read(CORE_EAST, lost[index]);
          waiting[index].poison = POISON_ALWAYS;
        end
        wait_idle("timeouts in one pair of entries", 3000);
        count_event(COUNT_FATAL, 2);
        check_counts("timeouts in one pair of entries");
        check_record(6, lost[0][31:0], 0, 0, -1, 8'h0, 0,
          $sformatf("first of the timeouts in entries %0d and %0d", 2 * pair, 2 * pair + 1));
      end
      refill_delay_min = 20;
      refill_delay_max = 20;
      write_register(REG_MISS_TIMEOUT, 32'd4096);
      clear_log();
    endtask

    // A read of line X parks behind a miss of X whose refill is lost, and one tag slot of the set takes a single
    // flip while it waits. The miss times out and wakes the parked read, which finds the error on its replay and
    // goes back after the repair. Its next replay misses, with the refill lost again, and must time out in turn.
    // Each round puts the parked read in the next miss entry, with misses of other lines below it.
    task parked_repair_then_timeout();
      localparam int SET = 216;
      localparam int TAG_BIT = 9;
      localparam int TIMEOUT = 200;
      read_expectation early;
      read_expectation first;
      read_expectation parked;
      read_expectation filler;
      address_t resident;
      address_t missing;
      address_t address;
      int resident_way;

      strict_memory = 1;
      resident = line_address(SET, 1);
      model_read(CORE_NORTH, resident, "resident line of the repaired set");
      resident_way = reference.find(resident);
      strict_memory = 0;
      write_register(REG_MISS_TIMEOUT, TIMEOUT);

      for (int target = 0; target < MISS_ENTRIES; target++) begin
        clear_log();
        missing = line_address(SET, 10 + target);

        // Take entry 0 for a while with a miss that completes, so that the first round parks in entry 0
        if (target == 0) begin
          early = issue_read(CORE_EAST, line_address(SET + 1, 10));
        end
        refill_lost[missing] = 2;
        first = issue_read(CORE_EAST, missing);
        first.poison = POISON_ALWAYS;
        for (int index = 1; index < target; index++) begin
          address = line_address(SET + 1 + index, 10 + target);
          refill_lost[address] = 1;
          filler = issue_read(CORE_EAST, address);
          filler.poison = POISON_ALWAYS;
        end
        if (target == 0) begin
          wait_read(early, "miss ahead of the first parked read", 500);
        end

        // Park the second read of the line, then flip a tag bit of the other line in the set
        parked = issue_read(CORE_WEST, missing, cycle + 20);
        parked.poison = POISON_ALWAYS;
        wait_cycles(40);
        flip_tag_slot(SET, resident_way, resident, 64'(1) << TAG_BIT);
        wait_read(parked, $sformatf("read parked in miss entry %0d, repaired on its replay, then missed", target),
          2 * TIMEOUT + 400);
        wait_idle("parked read repaired on its replay", 1000);
        count_event(COUNT_CORRECTED);
        count_event(COUNT_FATAL, target == 0 ? 2 : target + 1);
        check_counts($sformatf("repair and timeouts with the parked read in entry %0d", target));

        // Check that the first miss timed out before the repair, so that the repair came from a replay
        check_record(6, missing[31:0], 0, 0, -1, 8'h0, 0, $sformatf("first timeout of round %0d", target));
      end
      write_register(REG_MISS_TIMEOUT, 32'd4096);
      clear_log();
    endtask

    // Time a miss out with its refill held, then change the line in memory by a writeback that goes around the
    // slice and miss again. The held refill carries the old data and must be dropped, so that the second read
    // returns the new data.
    task late_refill();
      address_t address;
      read_expectation first;
      read_expectation second;
      line_t line;
      longint start;
      address = line_address(95, 6);
      write_register(REG_MISS_TIMEOUT, 32'd64);
      refill_hold = 1;
      first = issue_read(CORE_NORTH, address);
      first.poison = POISON_ALWAYS;
      start = cycle;
      while (read_open(first) && cycle < start + 1000) wait_cycles(1);
      if (read_open(first)) fail("no poisoned response to a miss whose refill is held");
      write_register(REG_MISS_TIMEOUT, 32'd4096);
      count_event(COUNT_FATAL);
      check_record(6, address[31:0], 0, 0, -1, 8'h0, 0, "timeout before a late refill");

      line = new_line_value(address);
      void'(issue_writeback(CORE_SOUTH, address, line));
      wait_cycles(60);
      second = issue_read(CORE_SOUTH, address);
      second.exact = 1;
      second.exact_line = line;
      wait_cycles(40);
      refill_hold = 0;
      wait_idle("late refill beside a newer miss", 2000);
      check_counts("late refill dropped without a count");
      clear_log();
    endtask

    // Time a miss out with its refill held, change the set, and send a newer miss of another line before the late
    // refill arrives. The timed-out entry settles its read with a settle read, also held, so the newer miss takes
    // another entry. The late refill must write nothing and answer nobody, and the settle read's refill frees the
    // entry for the next miss. In the first round a writeback hits the way that the miss had chosen, and in the
    // second a new miss takes that way.
    task late_refill_after_set_change();
      localparam int TIMEOUT = 64;
      lookup_t result;
      read_expectation timed_out;
      read_expectation newer;
      address_t missing;
      address_t victim;
      address_t other;
      logic [TXN_WIDTH-1:0] first_txn;
      longint start;
      int set;
      int way;
      int steps;

      strict_memory = 1;
      for (int round = 0; round < 2; round++) begin
        set = 210 + round;
        for (int tag = 0; tag < WAYS; tag++) begin
          model_read(cores[tag % 4], line_address(set, tag), "late refill fill");
        end

        // Time a miss out with its refill held
        write_register(REG_MISS_TIMEOUT, TIMEOUT);
        missing = line_address(set, 20);
        refill_hold = 1;
        timed_out = model_read_start(CORE_NORTH, missing, result);
        timed_out.poison = POISON_ALWAYS;
        way = result.way;
        victim = result.victim_address;
        wait_memory_expected("miss that times out", 500);
        first_txn = memory_read_txn[missing];
        expect_settle(missing);

        // Lengthen the timeout at the poisoned response, so that the settle read is not sent again
        start = cycle;
        while (read_open(timed_out) && cycle < start + 1000) wait_cycles(1);
        if (read_open(timed_out)) fail("no poisoned response to a miss whose refill is held");
        write_register(REG_MISS_TIMEOUT, 32'd4096);
        wait_memory_expected("settle read of the timed-out miss", 200);
        void'(reference.refill(missing, '0, 1));
        count_event(COUNT_FATAL);

        // Change the set: write the line still in the chosen way, or steer the next victim to that way
        if (round == 0) begin
          model_writeback_start(owner_of(set + way), victim, new_line_value(victim));
          wait_cycles(40);
        end else begin
          steps = 0;
          while (reference.victim(set, '1) != way && steps < 16) begin
            model_hit(CORE_WEST, line_in_way(set, reference.victim(set, '1)), "steer pseudo-LRU to the released way");
            steps++;
          end
        end

        // Miss on another line, which must not take the settling entry, with its refill held behind the late one
        other = line_address(set, 21);
        newer = model_read_start(CORE_SOUTH, other, result);
        if (round == 1 && result.way != way) fail("model did not put the newer miss in the released way");
        wait_memory_expected("newer miss", 500);
        $display("BENCH errors: late refill txn %02h, newer miss txn %02h in way %0d", first_txn, memory_read_txn[other],
          result.way);
        if (memory_read_txn[other][2:0] == first_txn[2:0]) begin
          fail("newer miss took the entry of the timed-out miss before its settle read was answered");
        end
        refill_hold = 0;
        wait_idle("late refill after a set change", 3000);
        check_memory_expected("late refill after a set change");
        model_refill(newer);

        // Every line of the set reads back as the model holds it, and the timed-out line comes from memory
        for (int index = 0; index < WAYS; index++) begin
          model_read(cores[index % 4], line_in_way(set, index), "set after a late refill");
        end

        // The settled entry is free again, and takes the next miss with the generation after its settle read
        model_read(CORE_NORTH, missing, "timed-out line after its late refill");
        if (memory_read_txn[missing] != {first_txn[TXN_WIDTH-1:3] + 5'd2, first_txn[2:0]}) begin
          fail($sformatf("miss after the settle read's refill sent id %02h, expected %02h in the settled entry",
            memory_read_txn[missing], {first_txn[TXN_WIDTH-1:3] + 5'd2, first_txn[2:0]}));
        end
      end
      check_counts("late refills dropped without a count");
      clear_log();
      strict_memory = 0;
    endtask

    // A refill whose head cannot be corrected is dropped, so its miss times out. A second read of the line and a
    // read of the victim line park behind the miss, and both must replay after the timeout.
    task dropped_refill_waiters();
      localparam int SET = 212;
      lookup_t result;
      read_expectation first;
      read_expectation same_line;
      read_expectation victim_read;
      address_t missing;
      address_t victim;
      flit_t flips;

      strict_memory = 1;
      for (int tag = 0; tag < WAYS; tag++) begin
        model_read(cores[tag % 4], line_address(SET, tag), "dropped refill fill");
      end
      clear_log();
      write_register(REG_MISS_TIMEOUT, 32'd256);
      missing = line_address(SET, 20);
      flips = '0;
      flips[HEAD_SOURCE_LSB + 2] = 1;
      flips[HEAD_SOURCE_LSB + 5] = 1;
      refill_head_flips.push_back(flips);
      first = model_read_start(CORE_EAST, missing, result);
      first.poison = POISON_ALWAYS;
      victim = result.victim_address;
      wait_memory_expected("miss whose refill is dropped", 500);
      expect_settle(missing);

      // Park a read of the line, then a read of the victim line in the pending way
      same_line = issue_read(CORE_WEST, missing);
      victim_read = issue_read(CORE_SOUTH, victim, cycle + 10);

      // After the timeout the second read misses again and the victim line still hits
      void'(reference.refill(missing, '0, 1));
      result = reference.read_lookup(missing);
      if (result.outcome != LOOKUP_MISS) fail("model did not miss the line again after its timeout");
      expect_lookup(missing, result);
      same_line.exact = 1;
      same_line.exact_line = memory_line(missing);
      result = reference.read_lookup(victim);
      if (result.outcome != LOOKUP_HIT) fail("model did not hit the victim line after the timeout");
      victim_read.exact = 1;
      void'(reference.read_line(victim, victim_read.exact_line));
      wait_idle("requests behind a dropped refill", 3000);
      check_memory_expected("requests behind a dropped refill");
      model_refill(same_line);
      write_register(REG_MISS_TIMEOUT, 32'd4096);
      count_event(COUNT_FATAL, 2);
      check_counts("dropped refill and its timeout");
      clear_log();
      model_read(CORE_WEST, missing, "line after its waiters replayed");
      strict_memory = 0;
    endtask

    // A poisoned writeback is never kept. It goes to memory with its poison bit whether it hits a clean line,
    // hits a dirty line or misses, and a hit invalidates the way. A read of the line on the next cycle misses
    // behind it and gets the poison back from memory, and a clean writeback afterwards clears it.
    task poisoned_writebacks();
      localparam int SET = 213;
      lookup_t result;
      read_expectation reread;
      address_t address;
      string cases [3];

      cases = '{"clean hit", "dirty hit", "miss"};
      strict_memory = 1;
      for (int round = 0; round < 3; round++) begin
        $display("BENCH errors: poisoned writeback, %s", cases[round]);
        address = line_address(SET, round);
        if (round < 2) model_read(owner_of(round), address, "line for a poisoned writeback");
        if (round == 1) model_writeback(owner_of(round), address, new_line_value(address), "dirty the line");

        // Poisoned writeback, then a read from the same core on the next cycle
        model_writeback_start(owner_of(round), address, new_line_value(address), 1);
        reread = model_read_start(owner_of(round), address, result);
        if (result.outcome != LOOKUP_MISS) fail("model kept a poisoned line");
        reread.poison = POISON_ALWAYS;
        wait_idle("poisoned writeback", 3000);
        check_memory_expected("poisoned writeback");
        model_refill(reread);

        // A clean writeback goes around and clears the poison
        model_writeback(owner_of(round), address, new_line_value(address), "clean writeback after a poisoned one");
        model_read(owner_of(round), address, "line after the poison is cleared");
      end
      check_counts("poisoned writebacks are not errors");
      strict_memory = 0;
    endtask

    // Read a line and require exactly the given stored value
    task first_response_exact(input node_t requester, input address_t address, input line_t line);
      read_expectation expectation;
      expectation = issue_read(requester, address);
      expectation.exact = 1;
      expectation.exact_line = line;
      wait_idle("exact read", 2000);
    endtask

    // Freeze a record, then read it repeatedly while more errors arrive
    task log_read_race();
      flit_t flips;
      logic [31:0] status [3];
      logic [31:0] address [3];
      logic [31:0] syndrome [3];
      logic [31:0] counts;
      logic [31:0] previous_counts;
      read_expectation dropped;

      flips = '0;
      flips[HEAD_TXN_LSB + 1] = 1;
      flips[HEAD_TXN_LSB + 2] = 1;
      dropped = issue_read(CORE_EAST, line_address(20, 0), 0, flips);
      wait_cycles(100);
      expect_dropped(dropped.requester, dropped.txn);
      count_event(COUNT_FATAL);

      // Queue a second uncorrectable head every 40 cycles while the log is read
      for (int index = 0; index < 6; index++) begin
        flips = '0;
        flips[HEAD_SOURCE_LSB + index] = 1;
        flips[HEAD_TXN_LSB + index] = 1;
        dropped = issue_read(cores[index % 4], line_address(21, 0), cycle + 40 * (index + 1), flips);
        expect_dropped(dropped.requester, dropped.txn);
        count_event(COUNT_FATAL);
      end
      previous_counts = 0;
      for (int round = 0; round < 3; round++) begin
        read_register(REG_ERROR_STATUS, status[round]);
        read_register(REG_ERROR_ADDRESS, address[round]);
        read_register(REG_ERROR_SYNDROME, syndrome[round]);
        read_register(REG_ERROR_COUNTS, counts);
        if (counts[31:24] < previous_counts[31:24]) fail("fatal count went down while the log was read");
        previous_counts = counts;
        if (status[round] !== status[0] || address[round] !== address[0] || syndrome[round] !== syndrome[0]) begin
          fail("frozen record changed while new errors arrived");
        end
      end
      wait_idle("log read race", 2000);
      check_record(5, line_address(20, 0), 0, 0, -1, column(HEAD_TXN_LSB + 1) ^ column(HEAD_TXN_LSB + 2), 4,
        "record kept through later errors");
      check_counts("errors counted while the log was read");

      // A record that fills between the status read and the others
      clear_log();
      flips = '0;
      flips[HEAD_TXN_LSB + 4] = 1;
      flips[HEAD_TXN_LSB + 6] = 1;
      read_register(REG_ERROR_STATUS, status[0]);
      if (status[0][0] !== 1'b0) fail("record valid right after a clear");
      dropped = issue_read(CORE_SOUTH, line_address(22, 0), 0, flips);
      expect_dropped(dropped.requester, dropped.txn);
      count_event(COUNT_FATAL);
      wait_cycles(60);
      read_register(REG_ERROR_ADDRESS, address[0]);
      read_register(REG_ERROR_SYNDROME, syndrome[0]);
      read_register(REG_ERROR_STATUS, status[1]);
      if (status[1][0] !== 1'b1 || address[0] !== line_address(22, 0) ||
          syndrome[0][7:0] !== (column(HEAD_TXN_LSB + 4) ^ column(HEAD_TXN_LSB + 6))) begin
        fail($sformatf("record filled during a log read reads %08h %08h %08h", status[1], address[0], syndrome[0]));
      end
      check_counts("record filled during a read");
      clear_log();
    endtask

    // Freeze a record, then clear it while a second uncorrectable head arrives at each cycle of a window that
    // covers the clear. The second error lands wholly before the clear or wholly after it, so the record, the
    // fatal count and the head error flag must agree, and the outcome may change only once along the window.
    task log_clear_race(input logic [31:0] clear_bits);
      localparam int WINDOW = 30;
      flit_t flips;
      read_expectation dropped;
      address_t first_line;
      address_t second_line;
      logic [31:0] status;
      logic [31:0] address;
      logic [31:0] syndrome;
      logic [31:0] counts;
      logic [31:0] link_status;
      logic [7:0] second_syndrome;
      longint start;
      int ticket;
      int kept_count;
      bit after;
      int outcome [2];
      int first_after;

      outcome[0] = 0;
      outcome[1] = 0;
      first_after = -1;
      for (int offset = 0; offset < WINDOW; offset++) begin
        clear_log();

        // Freeze the first record
        first_line = line_address(23, offset);
        flips = '0;
        flips[HEAD_TXN_LSB] = 1;
        flips[HEAD_TXN_LSB + 5] = 1;
        dropped = issue_read(CORE_EAST, first_line, 0, flips);
        expect_dropped(dropped.requester, dropped.txn);
        wait_cycles(40);

        // Clear, with the second error on the link a set number of cycles after the clear is raised
        second_line = line_address(24, offset);
        flips = '0;
        flips[HEAD_SOURCE_LSB + offset % 8] = 1;
        flips[HEAD_TXN_LSB + (offset + 3) % 8] = 1;
        second_syndrome = column(HEAD_SOURCE_LSB + offset % 8) ^ column(HEAD_TXN_LSB + (offset + 3) % 8);
        @(register_tick);
        start = cycle;
        dropped = issue_read(CORE_WEST, second_line, start + offset, flips);
        expect_dropped(dropped.requester, dropped.txn);
        ticket = submit_register(1, REG_ERROR_CLEAR, clear_bits);
        wait (registers_finished >= ticket);
        if (!register_completed[ticket]) fail("clear during an arriving error did not complete");
        register_result.delete(ticket);
        register_completed.delete(ticket);
        while (cycle < start + offset + 40) wait_cycles(1);

        // Read the log and sort the outcome
        read_register(REG_ERROR_STATUS, status);
        read_register(REG_ERROR_ADDRESS, address);
        read_register(REG_ERROR_SYNDROME, syndrome);
        read_register(REG_ERROR_COUNTS, counts);
        read_register(REG_LINK_STATUS, link_status);
        after = status[0];
        kept_count = clear_bits[1] ? 0 : 1;
        if (after) begin
          if (status !== {28'h0, 3'd5, 1'b1} || address !== second_line[31:0] ||
              syndrome !== {16'h0, 8'(PORT_LOCAL), second_syndrome}) begin
            fail($sformatf("clear %0d with an error %0d cycles behind: record %08h %08h %08h, expected the second head",
              clear_bits, offset, status, address, syndrome));
          end
          if (counts !== {8'(kept_count + 1), 24'h0} || link_status !== 32'h10) begin
            fail($sformatf("clear %0d with an error %0d cycles behind: recorded the error, counts %08h, link status %08h",
              clear_bits, offset, counts, link_status));
          end
        end else begin
          if (status !== '0 || address !== '0 || syndrome !== '0) begin
            fail($sformatf("clear %0d with an error %0d cycles behind: record %08h %08h %08h, expected none", clear_bits,
              offset, status, address, syndrome));
          end
          if (counts !== {8'(clear_bits[1] ? 0 : 2), 24'h0} || link_status !== (clear_bits[1] ? 32'h0 : 32'h10)) begin
            fail($sformatf("clear %0d with an error %0d cycles behind: no record, counts %08h, link status %08h",
              clear_bits, offset, counts, link_status));
          end
        end
        outcome[after]++;
        if (after && first_after < 0) first_after = offset;
        if (!after && first_after >= 0) begin
          fail($sformatf("clear %0d: an error %0d cycles behind was cleared, one %0d cycles behind was kept", clear_bits,
            offset, first_after));
        end
      end
      $display("BENCH errors: clear %0d kept the second error from %0d cycles behind, cleared it %0d times", clear_bits,
        first_after, outcome[0]);
      if (outcome[0] == 0 || outcome[1] == 0) fail($sformatf("clear %0d sweep did not reach both outcomes", clear_bits));
      clear_log();
    endtask

    // One parity fault on one port, where faults 0 to 4 flip a control bit and 5 to 7 a credit bit or its parity
    task link_parity_fault(input int port, input int fault);
      int no_delay[LINKS];
      $display("BENCH errors: parity fault %0d on %s", fault, port_name(port));
      if (fault < 5) begin
        control_fault[port] = 5'(1 << fault);
      end else begin
        credit_fault[port] = fault - 4;
      end
      wait_cycles(2);
      link_dead[port] = 1;
      link_dead_cycle[port] = cycle + 3;
      wait_cycles(20);
      count_event(COUNT_FATAL);
      expect_register(REG_LINK_STATUS, 32'(1 << port), "stopped port");
      check_record(7, 32'h0, 0, 0, -1, 8'h0, port, "link parity error");
      check_counts("link parity error");

      // Traffic between two other ports keeps moving
      if (port == PORT_NORTH || port == PORT_SOUTH) begin
        void'(issue_pass(make_node(0, 4), make_node(7, 4), 1'b0, 3));
      end else begin
        void'(issue_pass(make_node(3, 0), make_node(3, 7), 1'b1, 3));
      end
      wait_idle("traffic beside a stopped port", 1000);

      for (int lane = 0; lane < LINKS; lane++) no_delay[lane] = 0;
      main_reset(32, no_delay);
      link_dead[port] = 0;
      wait_for_sweep();
      for (int kind = 0; kind < 4; kind++) expected_counts[kind] = 0;
      expect_register(REG_LINK_STATUS, 32'h0, "link restarted by the main reset");
      configure_memory_map();
      read_and_wait(port == PORT_WEST ? CORE_EAST : CORE_WEST, line_address(30 + fault, 1), "read after a link restart");
      void'(issue_pass(make_node(0, 4), make_node(7, 4), 1'b0, 3));
      void'(issue_pass(make_node(7, 4), make_node(0, 4), 1'b1, 3));
      void'(issue_pass(make_node(3, 0), make_node(3, 7), 1'b0, 3));
      void'(issue_pass(make_node(3, 7), make_node(3, 0), 1'b1, 3));
      wait_idle("all links after restart", 1000);
    endtask

    // Parity errors on all four ports in one cycle are all counted, and the lowest port is recorded
    task link_parity_all_ports();
      int no_delay[LINKS];
      $display("BENCH errors: parity faults on every port in one cycle");
      for (int port = 0; port < LINKS; port++) begin
        control_fault[port] = 5'b00100;
      end
      wait_cycles(2);
      for (int port = 0; port < LINKS; port++) begin
        link_dead[port] = 1;
        link_dead_cycle[port] = cycle + 3;
      end
      wait_cycles(20);
      count_event(COUNT_FATAL, 4);
      expect_register(REG_LINK_STATUS, 32'hF, "all ports stopped");
      check_record(7, 32'h0, 0, 0, -1, 8'h0, PORT_NORTH, "four parity errors in one cycle");
      check_counts("four parity errors in one cycle");
      for (int port = 0; port < LINKS; port++) no_delay[port] = 0;
      main_reset(32, no_delay);
      for (int port = 0; port < LINKS; port++) link_dead[port] = 0;
      wait_for_sweep();
      expect_register(REG_LINK_STATUS, 32'h0, "links restarted");
      check_counts_after_reset();
    endtask

    task check_counts_after_reset();
      for (int kind = 0; kind < 4; kind++) expected_counts[kind] = 0;
      check_counts("counts after the main reset");
      expect_no_record("record after the main reset");
    endtask

    // ------------------------------------------------------------------
    // Resets

    task test_resets();
      watchdog_cycles = cycle + 120000;
      configure_memory_map();

      $display("BENCH resets: main reset in mid-traffic");
      reset_in_traffic();

      $display("BENCH resets: neighbours released a cycle apart");
      reset_with_skew();

      $display("BENCH resets: flits of both VCs in the first cycles after reset");
      credits_after_quiet();

      $display("BENCH resets: links ignore flits during reset");
      reset_with_junk();

      $display("BENCH resets: register port ignores a request during its reset");
      request_in_port_reset();

      $display("BENCH resets: register-port reset swept around a write");
      sweep_port_reset();

      $display("BENCH resets: main reset swept around a register access");
      sweep_main_reset();

      $display("BENCH resets: main reset while an acknowledged request is held");
      request_held_through_reset();

      $display("BENCH resets: one-period register-port reset swept around a write");
      sweep_short_port_reset();
    endtask

    // Hold cfg_req after its acknowledge through a main reset. The acknowledge must fall in the reset, and the
    // write, done before the reset and undone by it, must not be carried out again while the request is held.
    task request_held_through_reset();
      logic [31:0] data;
      bit completed;
      write_register(REG_MEMORY_SELECT, 32'd33);
      request_hold_cycles = 12;
      request_acknowledged = 0;
      fork
        register_access(1, REG_MEMORY_SELECT, 32'd21, data, completed);
        begin
          wait (request_acknowledged);
          @(tick);
          main_reset_n = 0;
          neighbour_reset_n = '0;
          wait_cycles(40);
          main_reset_n = 1;
          neighbour_reset_n = '1;
        end
      join
      request_hold_cycles = 0;
      if (!completed) fail("register write held through a main reset did not complete");
      wait_cycles(20);
      forget_traffic();
      expect_register(REG_MEMORY_SELECT, 32'd14, "write acknowledged before a main reset, request held through it");
      check_counts_after_reset();
      wait_for_sweep();
      configure_memory_map();
      read_and_wait(CORE_SOUTH, line_address(141, 3), "read after a held request");
    endtask

    // Start traffic of every kind that a reset can cut
    task start_mixed_traffic(input int count);
      address_t address;
      for (int index = 0; index < count; index++) begin
        address = line_address(100 + index % 16, index % 5);
        case (index % 4)
          0: void'(issue_read(cores[index % 6], address, cycle + index));
          1: void'(issue_writeback(owner_of(index % 5 + 100 * (index % 16)), address, new_line_value(address), cycle + index));
          2: void'(issue_pass(make_node(0, 4), make_node(7, 4), 1'(index / 4), 5, cycle + index));
          default: void'(issue_read(cores[index % 4], line_address(150 + index, 2), cycle + index));
        endcase
      end
    endtask

    // Read every line that traffic may have touched and require the memory's value or a later one
    task check_after_reset(input string step);
      configure_memory_map();
      for (int index = 0; index < 16; index++) begin
        for (int tag = 0; tag < 5; tag++) begin
          void'(issue_read(owner_of(tag + 100 * index), line_address(100 + index, tag)));
        end
      end
      wait_idle(step, 5000);
    endtask

    task reset_in_traffic();
      int no_delay[LINKS];
      for (int port = 0; port < LINKS; port++) no_delay[port] = 0;
      for (int round = 0; round < 3; round++) begin
        start_mixed_traffic(40);
        wait_cycles(30 + 37 * round);
        main_reset(32 + 10 * round, no_delay);
        wait_for_sweep();
        check_counts_after_reset();
        check_after_reset("reads after a reset in traffic");
      end
    endtask

    // Release the tile and its neighbours a cycle apart with requests waiting at every neighbour
    task reset_with_skew();
      int delays[LINKS];
      read_expectation miss;
      longint miss_path;
      for (int round = 0; round < 2; round++) begin
        for (int port = 0; port < LINKS; port++) delays[port] = (port + round) % 2;
        @(tick);
        main_reset_n = 0;
        neighbour_reset_n = '0;
        wait_cycles(4);
        forget_traffic();
        wait_cycles(28);
        for (int index = 0; index < 8; index++) begin
          void'(issue_read(cores[index % 4], line_address(120 + index, 7)));
          void'(issue_pass(make_node(0, 4), make_node(7, 4), 1'(index), 2));
          void'(issue_pass(make_node(3, 7), make_node(3, 0), 1'(index), 2));
        end

        // Release one set of neighbours a cycle before the tile in the first round, after it in the second
        if (round == 0) begin
          for (int port = 0; port < LINKS; port++) if (delays[port] == 1) neighbour_reset_n[port] = 1;
          @(tick);
          main_reset_n = 1;
          for (int port = 0; port < LINKS; port++) neighbour_reset_n[port] = 1;
        end else begin
          main_reset_n = 1;
          for (int port = 0; port < LINKS; port++) if (delays[port] == 0) neighbour_reset_n[port] = 1;
          @(tick);
          neighbour_reset_n = '1;
        end
        wait_for_sweep();
        configure_memory_map();
        wait_idle("requests across a skewed release", 5000);
      end

      // Measure the miss path on an idle tile, from the request head to the memory read on the link
      miss = issue_read(CORE_EAST, line_address(131, 7));
      wait_idle("miss path", 3000);
      miss_path = last_memory_read_cycle - miss.request.sent_cycle[0];

      // A neighbour that starts four cycles early puts a flit on the link in the tile's first cycle out of reset
      @(tick);
      main_reset_n = 0;
      neighbour_reset_n = '0;
      wait_cycles(4);
      forget_traffic();
      wait_cycles(28);
      void'(issue_pass(make_node(0, 4), make_node(7, 4), 1'b0, 1));
      void'(issue_read(CORE_WEST, line_address(130, 7)));
      neighbour_reset_n[PORT_WEST] = 1;
      wait_cycles(4);
      main_reset_n = 1;
      neighbour_reset_n = '1;
      wait_cycles(4);
      if (send_queue[PORT_WEST][0].size() != 0) fail("west neighbour did not send in the tile's first cycle");
      wait_for_sweep();
      configure_memory_map();
      wait_idle("flits in the first cycle after reset", 3000);

      // The read waited at the network interface for the sweep. The tile leaves reset two cycles after the pin,
      // in the cycle in which it took the flit above, so the read issues 2 + 256 cycles after the pin rose and
      // its memory read follows after the miss path less the 3 cycles that the router takes.
      $display("BENCH resets: read waiting at release sent its memory read %0d cycles after rst_n rose",
        last_memory_read_cycle - tile_release_cycle);
      if (last_memory_read_cycle != tile_release_cycle + 2 + SETS + miss_path - 3) begin
        fail($sformatf("read waiting at reset release issued %0d cycles after the tile left reset, the sweep takes %0d",
          last_memory_read_cycle - tile_release_cycle - 2 - (miss_path - 3), SETS));
      end
    endtask

    // Send a VC0 read and a VC1 refill that matches no miss from the west in the tile's first cycles out of
    // reset. Their credits are held through the quiet window and leave together in its first cycle after.
    task credits_after_quiet();
      head_t head;
      flit_t flits[$];
      @(tick);
      main_reset_n = 0;
      neighbour_reset_n = '0;
      wait_cycles(4);
      forget_traffic();
      wait_cycles(28);
      void'(issue_read(CORE_WEST, line_address(132, 7)));
      head.destination = tile_node;
      head.source = make_node(0, 4);
      head.kind = TYPE_REFILL;
      head.txn = 8'h5A;
      head.address = line_address(133, 7);
      head.class_of_service = 4'h0;
      head.poison = 0;
      flits.push_back(encode_head(head));
      for (int segment = 0; segment < SEGMENTS; segment++) begin
        flits.push_back(encode_segment({$urandom, $urandom, $urandom, $urandom}));
      end
      send_raw(PORT_WEST, 1'b1, flits, 0, 0);
      neighbour_reset_n[PORT_WEST] = 1;
      wait_cycles(4);
      main_reset_n = 1;
      neighbour_reset_n = '1;
      wait_cycles(16);
      $display("BENCH resets: first west credit %b in cycle r + %0d", first_credit[PORT_WEST],
        first_credit_cycle[PORT_WEST] - tile_release_cycle - 2);
      if (first_credit_cycle[PORT_WEST] != tile_release_cycle + 2 + RESET_QUIET_CYCLES ||
          first_credit[PORT_WEST] != 2'b11) begin
        fail($sformatf("first credits after reset were %b in cycle r + %0d, expected both in r + %0d",
          first_credit[PORT_WEST], first_credit_cycle[PORT_WEST] - tile_release_cycle - 2, RESET_QUIET_CYCLES));
      end
      wait_for_sweep();
      configure_memory_map();
      wait_idle("flits of both VCs after reset", 3000);
      check_counts_after_reset();
    endtask

    // Drive junk flits into every input while the tile is in reset
    task reset_with_junk();
      @(tick);
      main_reset_n = 0;
      neighbour_reset_n = '0;
      wait_cycles(4);
      forget_traffic();
      push_junk[0] = 1;
      push_junk[1] = 1;
      push_junk[2] = 1;
      push_junk[3] = 1;
      wait_cycles(28);
      push_junk[0] = 0;
      push_junk[1] = 0;
      push_junk[2] = 0;
      push_junk[3] = 0;
      @(tick);
      main_reset_n = 1;
      neighbour_reset_n = '1;
      wait_for_sweep();
      configure_memory_map();
      read_and_wait(CORE_EAST, line_address(131, 7), "read after junk in reset");
      for (int index = 0; index < 6; index++) begin
        void'(issue_pass(make_node(0, 4), make_node(7, 4), 1'(index), 4));
        void'(issue_pass(make_node(7, 4), make_node(0, 4), 1'(index), 4));
        void'(issue_pass(make_node(3, 0), make_node(3, 7), 1'(index), 4));
        void'(issue_pass(make_node(3, 7), make_node(3, 0), 1'(index), 4));
      end
      wait_idle("full buffers after junk in reset", 2000);
    endtask

    // Hold a write request on the port only while cfg_rst_n is low, which must write nothing
    task request_in_port_reset();
      @(register_tick);
      port_reset_n = 0;
      wait_register_cycles(3);
      forced_address = REG_MISS_TIMEOUT;
      forced_data = 32'h0000_1234;
      forced_request = 1;
      wait_register_cycles(6);
      forced_request = 0;
      wait_register_cycles(2);
      port_reset_n = 1;
      expect_register(REG_MISS_TIMEOUT, 32'd4096, "request held during the register-port reset");
    endtask

    task wait_register_cycles(input int count);
      repeat (count) @(register_tick);
    endtask

    // Cut a register write with cfg_rst_n at each 1 ns offset, then access at once
    task sweep_port_reset();
      logic [31:0] data;
      logic [31:0] old_value;
      logic [31:0] new_value;
      bit completed;
      int outcome [2];
      outcome[0] = 0;
      outcome[1] = 0;
      for (int offset = 0; offset < 90; offset++) begin
        old_value = 32'(1000 + offset);
        new_value = 32'(5000 + offset);
        write_register(REG_MISS_TIMEOUT, old_value);
        @(register_tick);
        fork
          register_access(1, REG_MISS_TIMEOUT, new_value, data, completed);
          begin
            #(real'(offset));
            port_reset_n = 0;
            #30.0;
            port_reset_n = 1;
          end
        join

        // Access in the first register-clock cycle after the reset ends
        read_register(REG_MISS_TIMEOUT, data);
        if (data === old_value) begin
          outcome[0]++;
          if (completed) fail($sformatf("write acknowledged before cfg_rst_n at %0d ns was lost", offset));
        end else if (data === new_value) begin
          outcome[1]++;
        end else begin
          fail($sformatf("write cut by cfg_rst_n at %0d ns left %08h, neither %08h nor %08h", offset, data, old_value,
            new_value));
        end
        if (offset % 10 == 0) begin
          expect_register(REG_MEMORY_SELECT, 32'd14, "register beside a cut write");
          expect_register(REG_CONTROL, 32'd3, "control beside a cut write");
        end
      end
      $display("BENCH resets: cut writes kept the old value %0d times and the new %0d times", outcome[0], outcome[1]);
      if (outcome[0] == 0 || outcome[1] == 0) fail("the register-port reset sweep did not reach both outcomes");
      write_register(REG_MISS_TIMEOUT, 32'd4096);
    endtask

    // Cut a register write with a cfg_rst_n pulse of one register-clock period, the shortest allowed. The port
    // then leaves reset while the acknowledge of the cut write may still be high. The read that follows at once
    // must get its own data, and its acknowledge must wait for the port's quiet window: the port leaves reset at
    // the second edge with cfg_rst_n high and sees the acknowledge low at the next eight edges, so cfg_ack can
    // rise at the twelfth edge at the earliest.
    task sweep_short_port_reset();
      localparam int EARLIEST_ACK_TICKS = 12;
      logic [31:0] data;
      logic [31:0] old_value;
      logic [31:0] new_value;
      bit completed;
      int ticks;
      int fewest_ticks;
      int outcome [2];
      outcome[0] = 0;
      outcome[1] = 0;
      fewest_ticks = 1000;
      for (int offset = 0; offset < 90; offset++) begin
        old_value = 32'(2000 + offset);
        new_value = 32'(7000 + offset);
        write_register(REG_MISS_TIMEOUT, old_value);
        @(register_tick);
        fork
          register_access(1, REG_MISS_TIMEOUT, new_value, data, completed);
          begin
            #(real'(offset) + 0.5);
            port_reset_n = 0;
            #10.0;
            port_reset_n = 1;
          end
        join

        // Read another register in the first register-clock cycle after the reset ends, counting the ticks to its
        // acknowledge
        request_acknowledged = 0;
        ticks = 0;
        fork
          expect_register(REG_MEMORY_SELECT, 32'd14, $sformatf("read after a write cut by cfg_rst_n at %0d ns", offset));
          while (!request_acknowledged && ticks < 200) begin
            @(register_tick);
            ticks++;
          end
        join
        if (ticks < fewest_ticks) fewest_ticks = ticks;
        if (ticks < EARLIEST_ACK_TICKS) begin
          fail($sformatf("read acknowledged %0d register cycles after a short cfg_rst_n at %0d ns, before the quiet window",
            ticks, offset));
        end

        // Check that the cut write left the old or the new value
        read_register(REG_MISS_TIMEOUT, data);
        if (data === old_value) begin
          outcome[0]++;
          if (completed) fail($sformatf("write acknowledged before a short cfg_rst_n at %0d ns was lost", offset));
        end else if (data === new_value) begin
          outcome[1]++;
        end else begin
          fail($sformatf("write cut by a short cfg_rst_n at %0d ns left %08h, neither %08h nor %08h", offset, data,
            old_value, new_value));
        end
      end
      $display("BENCH resets: writes cut by a short port reset kept the old value %0d times and the new %0d times",
        outcome[0], outcome[1]);
      $display("BENCH resets: first read after a short port reset acknowledged %0d register cycles after the pin at the soonest",
        fewest_ticks);
      if (outcome[0] == 0 || outcome[1] == 0) fail("the short register-port reset sweep did not reach both outcomes");
      write_register(REG_MISS_TIMEOUT, 32'd4096);
    endtask

    // Assert rst_n at each 1 ns offset from the start of a write, and check the outcome the held request gives
    task sweep_main_reset();
      logic [31:0] data;
      logic [31:0] written;
      bit completed;
      bit held_at_release;
      bit ambiguous;
      int outcome [2];
      outcome[0] = 0;
      outcome[1] = 0;
      for (int offset = 0; offset < 90; offset++) begin
        written = 32'(20 + offset % 20);
        @(register_tick);
        held_at_release = 0;
        ambiguous = 0;
        fork
          register_access(1, REG_MEMORY_SELECT, written, data, completed);
          begin
            #(real'(offset));
            main_reset_n = 0;
            neighbour_reset_n = '0;
            #40.0;
            @(tick);
            main_reset_n = 1;
            neighbour_reset_n = '1;

            // The main domain leaves reset two edges later and sees the request two edges after that
            held_at_release = request_level;
            for (int edge_count = 0; edge_count < 6; edge_count++) begin
              @(tick);
              if (request_level !== held_at_release) ambiguous = 1;
            end
          end
        join
        if (!completed) fail($sformatf("register write with rst_n at %0d ns did not complete", offset));
        wait_cycles(20);
        forget_traffic();
        read_register(REG_MEMORY_SELECT, data);
        if (data === written) begin
          outcome[1]++;
          if (!held_at_release && !ambiguous) begin
            fail($sformatf("write seen after a main reset at %0d ns although the request had dropped", offset));
          end
        end else if (data === 32'd14) begin
          outcome[0]++;
          if (held_at_release && !ambiguous) begin
            fail($sformatf("write held through a main reset at %0d ns was not carried out after it", offset));
          end
        end else begin
          fail($sformatf("register after a main reset at %0d ns reads %08h", offset, data));
        end
        if (offset % 10 == 0) check_counts_after_reset();
      end
      $display("BENCH resets: main reset left the reset value %0d times and the write %0d times", outcome[0], outcome[1]);
      if (outcome[0] == 0 || outcome[1] == 0) fail("the main reset sweep did not reach both outcomes");
      wait_for_sweep();
      configure_memory_map();
      read_and_wait(CORE_WEST, line_address(140, 3), "read after the reset sweep");
    endtask

    // ------------------------------------------------------------------
    // Random traffic

    task test_random();
      localparam int OPERATIONS = 1500;
      address_t pool[$];
      node_t writers[$];
      int choice;
      int index;
      int sets_used [int];

      watchdog_cycles = cycle + 120000;
      configure_memory_map();

      // Vary each neighbour and the memory latency
      for (int port = 0; port < LINKS; port++) begin
        drain_stall_percent[port] = $urandom_range(40, 0);
        send_gap_percent[port] = $urandom_range(40, 0);
        credit_use_delay[port] = $urandom_range(3, 1);
        drain_both[port] = 1'($urandom);
      end
      refill_delay_min = 5;
      refill_delay_max = $urandom_range(150, 20);

      // Crowd four sets beyond their ways, and spread the rest
      for (int set = 0; set < 4; set++) begin
        for (int tag = 0; tag < 12; tag++) begin
          pool.push_back(line_address(200 + set * 13, tag + 20 * set));
        end
      end
      for (int line = 0; line < 64; line++) begin
        pool.push_back(line_address($urandom_range(SETS - 1, 0), 500 + line));
      end
      foreach (pool[slot]) begin
        writers.push_back(cores[$urandom_range(cores.size() - 1, 0)]);
        sets_used[set_of(pool[slot])] = 1;
      end
      $display("BENCH random: %0d lines in %0d sets, %0d operations", pool.size(), sets_used.size(), OPERATIONS);

      for (int operation = 0; operation < OPERATIONS; operation++) begin
        index = $urandom_range(pool.size() - 1, 0);
        choice = $urandom_range(99, 0);
        if (choice < 55) begin
          void'(issue_read(cores[$urandom_range(cores.size() - 1, 0)], pool[index]));
        end else if (choice < 60) begin
          void'(issue_read(writers[index], pool[index]));
        end else if (choice < 85) begin
          void'(issue_writeback(writers[index], pool[index], new_line_value(pool[index])));
        end else begin
          random_pass();
        end
        if (operation % 8 == 7) wait_cycles($urandom_range(40, 5));
      end
      wait_idle("random traffic", 40000);

      // Read every line back from its writer, who must see its last write
      $display("BENCH random: reading every line back");
      foreach (pool[slot]) begin
        void'(issue_read(writers[slot], pool[slot]));
      end
      wait_idle("random read back", 20000);

      // Miss once in every set, and read each line back
      $display("BENCH random: one line in every set");
      for (int set = 0; set < SETS; set++) begin
        void'(issue_read(cores[set % cores.size()], line_address(set, 900 + set % 7)));
        if (set % 16 == 15) wait_cycles(40);
      end
      wait_idle("every set", 20000);
      for (int set = 0; set < SETS; set += 5) begin
        void'(issue_read(cores[(set + 1) % cores.size()], line_address(set, 900 + set % 7)));
      end
      wait_idle("every set read back", 20000);
    endtask

    // A pass-through packet on a random legal turn
    task random_pass();
      node_t source;
      node_t destination;
      int tx;
      int ty;
      tx = int'(tile_node[3:0]);
      ty = int'(tile_node[7:4]);
      do begin
        case ($urandom_range(5, 0))
          0: begin source = make_node($urandom_range(tx - 1, 0), ty); destination = make_node($urandom_range(7, tx), $urandom_range(7, 0)); end
          1: begin source = make_node($urandom_range(7, tx + 1), ty); destination = make_node($urandom_range(tx, 0), $urandom_range(7, 0)); end
          2: begin source = make_node($urandom_range(7, 0), $urandom_range(ty - 1, 0)); destination = make_node(tx, $urandom_range(7, ty + 1)); end
          3: begin source = make_node($urandom_range(7, 0), $urandom_range(7, ty + 1)); destination = make_node(tx, $urandom_range(ty - 1, 0)); end
          4: begin source = make_node($urandom_range(tx - 1, 0), ty); destination = make_node(tx, $urandom_range(7, 0)); end
          default: begin source = make_node($urandom_range(7, tx + 1), ty); destination = make_node(tx, $urandom_range(7, 0)); end
        endcase
      end while (destination == tile_node || arrival_port(source, destination) == PORT_NONE);
      void'(issue_pass(source, destination, 1'($urandom), $urandom_range(5, 1)));
    endtask

    // ------------------------------------------------------------------
    // Hard tag error

    // One tag bit stuck in a valid slot. Each lookup of the set finds a correctable slot, rewrites the set
    // corrected and replays, and the stuck bit spoils every rewrite. The specification gives the repair and the
    // replay but no limit on repeats and no hard-error rule for tags. The test checks what it does give: a kind 1
    // record with the tag flag for the slot, corrected counts and no other count (the read never becomes a miss,
    // so nothing times out), a read of another set served while the first read repeats its repair, and every
    // read answered once the bit is freed. It prints what happens to the read of the stuck set, and to further
    // reads of that set and of the other set.
    task test_tag_hard_error();
      localparam int SET = 236;
      localparam int OTHER_SET = 237;
      localparam int TAG_BIT = 9;
      localparam int HOLD_CYCLES = 3000;
      lookup_t result;
      read_expectation stuck_read;
      read_expectation other_read;
      read_expectation crowd[$];
      read_expectation late_read;
      longint answered[$];
      address_t stuck_line;
      address_t other_line;
      logic [31:0] counts;
      logic [31:0] status;
      longint start;
      int way;

      watchdog_cycles = cycle + 40000;
      configure_memory_map();
      write_register(REG_MISS_TIMEOUT, 32'd256);
      strict_memory = 1;
      stuck_line = line_address(SET, 1);
      other_line = line_address(OTHER_SET, 1);
      model_read(CORE_NORTH, stuck_line, "stuck set fill");
      model_read(CORE_NORTH, other_line, "other set fill");
      way = reference.find(stuck_line);
      clear_log();

      // Stick one tag bit of the slot at the opposite of its stored value
      $display("BENCH tag_hard_error: tag bit %0d of way %0d in set %0d stuck", TAG_BIT, way, SET);
      tag_stuck_address = SET;
      tag_stuck_half = way % 2;
      tag_stuck_tag = tag_of(stuck_line);
      tag_stuck_bit = 64 * (way % 2) + TAG_BIT;
      tag_stuck_value = !tag_stuck_tag[TAG_BIT];
      tag_stuck_taken = 1'b0;
      tag_stuck_armed = 1'b1;
      wait_cycles(4);
      if (!tag_stuck_taken) fail("no tag macro took the stuck bit");

      // Read the line of the stuck slot, then a line of another set
      stuck_read = issue_read(CORE_NORTH, stuck_line);
      stuck_read.exact = 1;
      void'(reference.read_line(stuck_line, stuck_read.exact_line));
      start = cycle;
      wait_cycles(100);
      other_read = model_read_start(CORE_WEST, other_line, result);
      if (result.outcome != LOOKUP_HIT) fail("model did not hit the line of the other set");
      wait_read(other_read, "read of another set beside a stuck tag bit", 2000);
      if (!read_open(other_read)) begin
        $display("BENCH tag_hard_error: other set answered in %0d cycles, head in to first data flit out",
          last_hit_latency);
      end
      read_register(REG_ERROR_COUNTS, counts);
      $display("BENCH tag_hard_error: %0d repairs counted %0d cycles after the read of the stuck set", counts[7:0],
        cycle - start);

      // Hold the bit and watch the read of the stuck set
      while (read_open(stuck_read) && cycle < start + HOLD_CYCLES) wait_cycles(1);
      if (read_open(stuck_read)) begin
        $display("BENCH tag_hard_error: read of the stuck set unanswered after %0d cycles", cycle - start);
        fail("a read of a set with a stuck tag bit was not answered");
      end else begin
        $display("BENCH tag_hard_error: read of the stuck set answered after %0d cycles with the bit stuck",
          cycle - start);
      end
      read_register(REG_ERROR_COUNTS, counts);
      $display("BENCH tag_hard_error: counts corrected %0d uncorrected %0d hard %0d fatal %0d", counts[7:0],
        counts[15:8], counts[23:16], counts[31:24]);
      if (counts[7:0] == 8'd0) fail("no corrected count for the tag repair");
      if (counts[15:8] != 8'd0 || counts[31:24] != 8'd0) begin
        fail($sformatf("counts %08h show an uncorrected or fatal error for a correctable tag slot", counts));
      end
      if (counts[23:16] == 8'd0) fail("no hard-error count for a tag slot that failed again after its repair");
      check_record(1, {21'h0, 3'(way), 8'(SET)}, 0, 0, way, {1'b0, TAG_COLUMN[7 * TAG_BIT +: 7]}, 0,
        "first repair of a stuck tag bit", 1);
      strict_memory = 0;

      // Crowd the stuck set with reads of lines that it does not hold, then read the other set again
      $display("BENCH tag_hard_error: %0d more reads of the stuck set, then the other set", MISS_ENTRIES);
      for (int index = 0; index < MISS_ENTRIES; index++) begin
        crowd.push_back(issue_read(cores[index % 4], line_address(SET, 20 + index)));
      end
      start = cycle;
      for (int index = 0; index <= MISS_ENTRIES; index++) answered.push_back(-1);
      while (cycle < start + 1000) begin
        wait_cycles(1);
        foreach (crowd[index]) begin
          if (answered[index] < 0 && !read_open(crowd[index])) answered[index] = cycle - start;
        end
        if (answered[MISS_ENTRIES] < 0 && !read_open(stuck_read)) answered[MISS_ENTRIES] = cycle - start;
      end
      foreach (crowd[index]) begin
        $display("BENCH tag_hard_error: crowding read %0d %s", index,
          answered[index] < 0 ? "unanswered after 1000 cycles" : $sformatf("answered after %0d cycles", answered[index]));
        if (answered[index] < 0) fail("a read crowding the stuck set was not answered");
      end
      $display("BENCH tag_hard_error: first read of the stuck set %s", answered[MISS_ENTRIES] < 0 ?
        "still unanswered" : $sformatf("answered %0d cycles into the crowding", answered[MISS_ENTRIES]));
      late_read = issue_read(CORE_WEST, other_line);
      start = cycle;
      while (read_open(late_read) && cycle < start + 1000) wait_cycles(1);
      if (read_open(late_read)) begin
        $display("BENCH tag_hard_error: other set unanswered after %0d cycles", cycle - start);
        fail("a read of another set was not answered while the stuck set was crowded");
      end else begin
        $display("BENCH tag_hard_error: other set answered after %0d cycles", cycle - start);
      end
      read_register(REG_ERROR_STATUS, status);
      read_register(REG_ERROR_COUNTS, counts);
      $display("BENCH tag_hard_error: record status %08h, counts %08h", status, counts);
      if (counts[15:8] != 8'd0 || counts[31:24] != 8'd0) begin
        fail($sformatf("counts %08h show an uncorrected or fatal error while the set is crowded", counts));
      end

      // Free the bit, after which one more repair holds and every read is answered
      $display("BENCH tag_hard_error: bit freed");
      tag_stuck_armed = 1'b0;
      start = cycle;
      wait_idle("reads after the stuck tag bit is freed", 5000);
      $display("BENCH tag_hard_error: all reads answered %0d cycles after the bit was freed", cycle - start - 30);
      model_read(CORE_NORTH, other_line, "other set after the stuck bit");
      clear_log();
      read_and_wait(CORE_SOUTH, stuck_line, "stuck set after the bit is freed");
      check_counts("no repair once the bit is freed");
      write_register(REG_MISS_TIMEOUT, 32'd4096);
    endtask

    // ------------------------------------------------------------------
    // Late refills after a generation wrap

    // Reads of one line that the memory controllers hold unanswered, from one miss entry or from all
    function int held_reads(input address_t address, input int entry = -1);
      held_reads = 0;
      foreach (memory_waiting[index]) begin
        if (!memory_waiting[index].write && memory_waiting[index].address == address &&
            (entry < 0 || int'(memory_waiting[index].txn[2:0]) == entry)) held_reads++;
      end
    endfunction

    // Check that no held read of a line repeats the transaction id of an earlier one that is still held, unless
    // it is a settle read that repeats its entry's last one, with no other id of the entry held in between
    function void check_held_ids(input address_t address, input string step);
      memory_request earlier[$];
      memory_request request;
      bit repeated;
      foreach (memory_waiting[index]) begin
        request = memory_waiting[index];
        if (request.write || request.address != address) continue;
        foreach (earlier[position]) begin
          if (earlier[position].txn != request.txn) continue;
          repeated = request.read != null && request.read.repeated;
          for (int between = position + 1; between < earlier.size(); between++) begin
            if (earlier[between].txn[2:0] == request.txn[2:0] && earlier[between].txn != request.txn) repeated = 0;
          end
          if (!repeated) begin
            fail($sformatf("%s: memory read %0d of line %h carries id %02h, which read %0d still awaits", step,
              earlier.size() + 1, address, request.txn, position + 1));
          end
        end
        earlier.push_back(request);
      end
    endfunction

    // Generations of the read ids of one miss entry
    localparam int GENERATIONS = 32;

    // Generation of a miss entry's last memory read, 0 before its first after a main reset
    function logic [4:0] entry_generation(input int entry);
      return entry_read[entry] == null ? 5'd0 : entry_read[entry].generation();
    endfunction

    // Check the held reads of a line entry by entry against the settle rule. An entry whose miss timed out sends
    // its miss read with its next generation, then settle reads with the generations after it, all to the node
    // of the miss read, until it has sent one read of every generation, GENERATIONS in all. Every generation
    // may then still be answered, so the entry sends its last settle read again after each timeout.
    function void check_settle_order(input address_t address, input logic [4:0] last_generation [MISS_ENTRIES],
                                     input string step);
      memory_request request;
      logic [4:0] next [MISS_ENTRIES];
      node_t node [MISS_ENTRIES];
      int count [MISS_ENTRIES];
      int entry;
      foreach (count[index]) begin
        count[index] = 0;
        next[index] = last_generation[index] + 5'd1;
      end
      foreach (memory_waiting[index]) begin
        request = memory_waiting[index];
        if (request.write || request.address != address) continue;
        entry = int'(request.txn[2:0]);
        if (count[entry] == 0) node[entry] = request.controller;
        if (count[entry] == GENERATIONS) next[entry]--;
        if (request.txn[TXN_WIDTH-1:3] != next[entry]) begin
          fail($sformatf("%s: read %0d of entry %0d held for line %h carries id %02h, expected generation %0d", step,
            count[entry] + 1, entry, address, request.txn, next[entry]));
        end
        if (request.controller != node[entry]) begin
          fail($sformatf("%s: read %0d of entry %0d held for line %h went to %02h, its miss read to %02h", step,
            count[entry] + 1, entry, address, request.controller, node[entry]));
        end
        if (count[entry] < GENERATIONS) next[entry] = request.txn[TXN_WIDTH-1:3] + 5'd1;
        count[entry]++;
      end
      foreach (count[index]) begin
        if (count[index] <= GENERATIONS) begin
          fail($sformatf("%s: entry %0d sent %0d reads of line %h, expected its miss read, %0d settle reads and a repeat",
            step, index, count[index], address, GENERATIONS - 1));
        end
      end
    endfunction

    // Check that a miss took entry 0 with the generation after the given one
    function void check_entry_zero(input address_t address, input logic [4:0] last_generation, input string step);
      if (memory_read_txn[address] != {last_generation + 5'd1, 3'd0}) begin
        fail($sformatf("%s sent id %02h, expected %02h", step, memory_read_txn[address], {last_generation + 5'd1, 3'd0}));
      end
    endfunction

    // A slow memory controller holds the first memory read of a line and everything behind it. The read times
    // out, the core writes the line back around the slice, and it retries after each poisoned response. Each
    // entry whose miss timed out stays out of use while it settles its read, so each retry takes the next entry,
    // and the read after the eighth finds none. Each entry sends a settle read with the next generation after
    // every timeout until it has sent one read of every generation, and then repeats its last one after every
    // timeout, and no data read leaves. Memory then answers every read in order, the first with the data from
    // before the writeback, with the timeout kept. The late refills restart the wait of every settling entry, so
    // none resends once they flow. The first refill of its repeated generation lets entry 0 send one more settle
    // read, whose refill frees it, and it takes the waiting read. Each read after the writeback must be poisoned
    // or carry the new data, and the slice must never hold the old data. The second round sends the writeback
    // with the poison bit, so that every read behind it must be poisoned.
    task test_late_refill_wrap();
      watchdog_cycles = cycle + 40000;
      configure_memory_map();
      refill_delay_min = 0;
      refill_delay_max = 0;
      for (int round = 0; round < 2; round++) begin
        late_refill_round(line_address(120 + round, 7), round == 1);
      end
      refill_delay_min = 20;
      refill_delay_max = 20;
    endtask

    task late_refill_round(input address_t address, input bit poisoned_writeback);
      localparam int TIMEOUT = 30;
      localparam int SETTLE_CYCLES = (GENERATIONS + 1) * (TIMEOUT + 20) + MISS_ENTRIES * 100;
      localparam int WAITING_CYCLES = 400;
      localparam int RELEASE_CYCLES = 5000;
      read_expectation first;
      read_expectation retry;
      read_expectation waiting;
      logic [4:0] last_generation [MISS_ENTRIES];
      sent_read found[$];
      line_t stale;
      line_t line;
      longint start;
      int poisoned;
      int sent_reads;
      int logged;
      int delivered;
      int report;
      int repeats;
      bit every_entry;
      string step;

      step = poisoned_writeback ? "late refill after a poisoned writeback" : "late refill after a writeback";
      $display("BENCH late_refill_wrap: %s of line %h", step, address);
      clear_log();
      write_register(REG_MISS_TIMEOUT, TIMEOUT);
      foreach (last_generation[entry]) last_generation[entry] = entry_generation(entry);

      // Time the first read out with its memory read held
      stale = memory_line(address);
      refill_hold = 1;
      poisoned = reads_poisoned;
      first = issue_read(CORE_NORTH, address);
      first.poison = POISON_ALWAYS;
      wait_read(first, "first read with its memory read held", 500);
      if (held_reads(address) == 0) fail($sformatf("%s: no memory read held", step));

      // Write the line back around the slice, behind the held read
      line = new_line_value(address);
      void'(issue_writeback(CORE_NORTH, address, line, 0, '0, 1, poisoned_writeback));
      start = cycle;
      while (memory_line(address) != line && cycle < start + 500) wait_cycles(1);
      if (memory_line(address) != line) fail($sformatf("%s: the writeback did not reach memory", step));

      // Retry after each poisoned response, with every memory read held, until every entry is settling
      for (int index = 1; index < MISS_ENTRIES; index++) begin
        retry = issue_read(CORE_NORTH, address);
        retry.poison = poisoned_writeback ? POISON_ALWAYS : POISON_EITHER;
        retry.exact = 1;
        retry.exact_line = line;
        wait_read(retry, "retry with its memory read held", 500);
      end
      waiting = issue_read(CORE_NORTH, address);
      waiting.poison = poisoned_writeback ? POISON_ALWAYS : POISON_EITHER;
      waiting.exact = 1;
      waiting.exact_line = line;

      // Wait until every entry has sent one read of every generation and then its last settle read again
      start = cycle;
      report = (held_reads(address) / GENERATIONS + 1) * GENERATIONS;
      do begin
        wait_cycles(1);
        if (held_reads(address) >= report) begin
          $display("BENCH late_refill_wrap: %0d memory reads held after %0d cycles, last id %02h", held_reads(address),
            cycle - start, memory_waiting[memory_waiting.size() - 1].txn);
          report += GENERATIONS;
        end
        every_entry = 1;
        for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
          if (held_reads(address, entry) <= GENERATIONS) every_entry = 0;
        end
      end while (!every_entry && cycle < start + SETTLE_CYCLES);
      if (!every_entry) begin
        fail($sformatf("%s: %0d memory reads held after %0d cycles, expected %0d from each entry at least", step,
          held_reads(address), SETTLE_CYCLES, GENERATIONS + 1));
      end
      check_held_ids(address, step);
      check_settle_order(address, last_generation, step);

      // Every miss timed out once, and its settle reads logged nothing
      poisoned = reads_poisoned - poisoned;
      $display("BENCH late_refill_wrap: %0d reads poisoned, %0d memory reads held", poisoned, held_reads(address));
      if (poisoned != MISS_ENTRIES) begin
        fail($sformatf("%s: %0d reads poisoned while memory was held, expected one for each of the %0d entries", step,
          poisoned, MISS_ENTRIES));
      end
      count_event(COUNT_FATAL, MISS_ENTRIES);
      check_counts({step, ": one timeout for each entry"});
      check_record(6, address[31:0], 0, 0, -1, 8'h0, 0, {step, ": first timeout"});

      // Clear the log, so that the counts show any event of a late refill
      clear_log();

      // Stop at the first data read, so that a held refill with a reused id would reach it before its timeout.
      // Meanwhile every entry may only repeat its last settle read.
      sent_reads = memory_reads;
      logged = read_log.size();
      start = cycle;
      while (read_open(waiting) && memory_reads == sent_reads && cycle < start + WAITING_CYCLES) wait_cycles(1);
      if (!read_open(waiting)) fail($sformatf("%s: a read was answered while every entry was settling", step));
      if (memory_reads != sent_reads) begin
        fail($sformatf("%s: memory read %02h left after every entry had sent its last new generation", step,
          memory_read_txn[address]));
      end
      repeats = 0;
      for (int index = logged; index < read_log.size(); index++) begin
        if (read_log[index].repeated) begin
          repeats++;
        end else begin
          fail($sformatf("%s: read %02h left after every entry had sent its last new generation", step,
            read_log[index].txn));
        end
      end
      if (read_open(waiting) && memory_reads == sent_reads) begin
        $display("BENCH late_refill_wrap: read unanswered after %0d cycles with every entry settling, %0d repeats sent",
          cycle - start, repeats);
      end

      // Answer every read in order, the first with the data from before the writeback
      if (memory_waiting.size() == 0 || memory_waiting[0].line != stale || memory_waiting[0].poison) begin
        fail($sformatf("%s: the first held read does not carry the line from before the writeback", step));
      end
      foreach (last_generation[entry]) last_generation[entry] = entry_generation(entry);
      poisoned = reads_poisoned;
      delivered = refills_sent;
      sent_reads = memory_reads;
      logged = read_log.size();
      start = cycle;
      refill_hold = 0;
      wait_read(waiting, "waiting read after the held reads are released", RELEASE_CYCLES);
      $display("BENCH late_refill_wrap: waiting read answered %0d cycles after the release, %0s", cycle - start - 20,
        reads_poisoned > poisoned ? "poisoned" : "with data");
      poisoned = reads_poisoned - poisoned;
      if (memory_reads != sent_reads + 1) begin
        fail($sformatf("%s: the waiting read sent %0d memory reads, expected 1", step, memory_reads - sent_reads));
      end else begin
        check_entry_zero(address, last_generation[0] + 5'd1, {step, ": waiting read"});
      end

      // Check that entry 0 sent one settle read with the generation after its repeated one before the waiting
      // read, after any repeat that it gave up before the first late refill came
      found.delete();
      for (int index = logged; index < read_log.size(); index++) begin
        if (read_log[index].entry() != 0) continue;
        if (!read_log[index].settle) break;
        if (!read_log[index].repeated) found.push_back(read_log[index]);
      end
      if (found.size() != 1 || found[0].txn != {last_generation[0] + 5'd1, 3'd0}) begin
        fail($sformatf("%s: entry 0 sent %0d settle reads of a new generation before the waiting read, %s %02h", step,
          found.size(), "expected one with id", {last_generation[0] + 5'd1, 3'd0}));
      end
      while ((memory_waiting.size() > 0 || pending_sends() > 0) && cycle < start + RELEASE_CYCLES) wait_cycles(1);
      if (memory_waiting.size() > 0 || pending_sends() > 0) fail($sformatf("%s: refills still queued", step));

      // Check that no entry repeated a settle read once the late refills flowed
      repeats = 0;
      for (int index = logged; index < read_log.size(); index++) begin
        if (!read_log[index].repeated) continue;
        repeats++;
        if (read_log[index].cycle > start + 2 * TIMEOUT) begin
          fail($sformatf("%s: entry %0d repeated settle read %02h %0d cycles after the release, with late refills flowing",
            step, read_log[index].entry(), read_log[index].txn, read_log[index].cycle - start));
        end
      end
      $display("BENCH late_refill_wrap: %0d settle reads repeated after the release, none after cycle %0d of it", repeats,
        2 * TIMEOUT);
      wait_cycles(100);
      $display("BENCH late_refill_wrap: %0d refills delivered within %0d cycles of the release", refills_sent - delivered,
        cycle - start);
      count_event(COUNT_FATAL, poisoned);
      check_counts({step, ": no event for a late refill"});

      // Read the line again with a long timeout. It must carry the new data, or the poison from memory. Every
      // entry has settled, so each miss takes entry 0 again.
      write_register(REG_MISS_TIMEOUT, 32'd4096);
      for (int index = 0; index < 3; index++) begin
        sent_reads = memory_reads;
        last_generation[0] = entry_generation(0);
        retry = issue_read(CORE_NORTH, address);
        retry.poison = poisoned_writeback ? POISON_ALWAYS : POISON_NEVER;
        retry.exact = 1;
        retry.exact_line = line;
        wait_read(retry, {step, ": read after the late refills"}, 1000);
        if (memory_reads != sent_reads) begin
          check_entry_zero(address, last_generation[0], {step, ": read after the late refills"});
        end
      end
      check_counts({step, ": reads after the late refills"});
      clear_log();
    endtask

    // ------------------------------------------------------------------
    // Lost refill heads

    // Eight misses of lines in different sets, sent back to back, take the eight miss entries, and every refill
    // head arrives with two flips in word 0. Each refill is dropped as fatal and each miss times out with a
    // poisoned response, after which each entry sends one settle read of its line to the node of its lost read,
    // whose refill arrives intact. New lines are then read one at a time, each when the previous one is answered,
    // with every 16th read a hit on a line that the slice holds. There are enough of them for every entry to come
    // round to the generation of its lost read many times over, and bursts of eight misses follow. Every read must
    // be answered with the line that memory holds, and none may be poisoned.
    task test_lost_refill_heads();
      lost_refill_run("lost_refill_heads", 0, 400);
    endtask

    // The same with the controllers split between two nodes: the eight lost reads go to node A, and the 320 reads
    // that follow go to node B alone, so that no later read goes to the node that the lost reads were owed by.
    task test_lost_refill_one_node();
      lost_refill_run("lost_refill_one_node", 1, 320);
    endtask

    // Give controller indices 0 to 3 one node and 4 to 7 another
    task configure_two_nodes(input node_t low, input node_t high);
      write_register(REG_MEMORY_SELECT, 32'd14);
      write_register(REG_MEMORY_NODE_LOW, {4{low}});
      write_register(REG_MEMORY_NODE_HIGH, {4{high}});
    endtask

    // Line in a set whose controller index names node A (0 to 3) or node B (4 to 7) of configure_two_nodes
    function address_t line_at_node(input int set, input int tag, input bit high);
      return line_for_controller(set, tag, (high ? 4 : 0) + tag % 4);
    endfunction

    task lost_refill_run(input string name, input bit one_node, input int follow_up_reads);
      localparam int TIMEOUT = 40;
      localparam int HIT_SPACING = 16;
      localparam int ANSWER_LIMIT = 2000;
      localparam int FIRST_SET = 40;
      localparam int FIRST_TAG = 300;
      localparam int FOLLOW_UP_TAG = 600;
      localparam int FLIP_FIRST = HEAD_TXN_LSB + 1;
      localparam int FLIP_SECOND = HEAD_SOURCE_LSB + 4;
      lookup_t result;
      read_expectation lost [MISS_ENTRIES];
      longint lost_answered [MISS_ENTRIES];
      address_t lost_lines [MISS_ENTRIES];
      bit entry_seen [MISS_ENTRIES];
      int entry_misses [MISS_ENTRIES];
      read_expectation read;
      read_expectation late_hit;
      address_t missed_lines[$];
      address_t address;
      logic [TXN_WIDTH-1:0] id;
      logic [7:0] syndrome;
      logic [31:0] value;
      flit_t flips;
      longint start;
      longint phase_start;
      string step;
      string spread;
      int poisoned;
      int sent_reads;
      int misses;
      int hits;
      int recorded;
      bit expect_hit;
      bit stopped;
      sent_read miss_read;
      sent_read settle_read;
      int extra_reads;
      int settled;

      watchdog_cycles = cycle + 60000;
      if (one_node) begin
        configure_two_nodes(NODE_A, NODE_B);
      end else begin
        configure_memory_map();
      end
      write_register(REG_MISS_TIMEOUT, TIMEOUT);
      clear_log();
      refill_delay_min = 2;
      refill_delay_max = 4;
      strict_memory = 1;

      // Send eight misses back to back on one link, each refill head with two flips in word 0
      flips = '0;
      flips[FLIP_FIRST] = 1;
      flips[FLIP_SECOND] = 1;
      syndrome = flip_syndrome(FLIP_FIRST) ^ flip_syndrome(FLIP_SECOND);
      $display("BENCH %s: %0d misses back to back%s, every refill head with head bits %0d and %0d flipped", name,
        MISS_ENTRIES, one_node ? $sformatf(" to node %02h", NODE_A) : "", FLIP_FIRST, FLIP_SECOND);
      poisoned = reads_poisoned;
      settled = settle_reads;
      for (int index = 0; index < MISS_ENTRIES; index++) begin
        lost_lines[index] = one_node ? line_at_node(FIRST_SET + index, FIRST_TAG + index, 0) :
          line_address(FIRST_SET + index, FIRST_TAG + index);
        refill_head_flips.push_back(flips);
        lost[index] = model_read_start(CORE_EAST, lost_lines[index], result);
        if (result.outcome != LOOKUP_MISS) begin
          fail($sformatf("model did not miss line %h of the first eight", lost_lines[index]));
        end
        expect_settle(lost_lines[index]);
        lost[index].poison = POISON_ALWAYS;
        lost_answered[index] = -1;
        entry_seen[index] = 0;
        entry_misses[index] = 0;
      end

      // Wait for the poisoned response of every miss, none of them before its timeout
      start = cycle;
      while (cycle < start + ANSWER_LIMIT) begin
        wait_cycles(1);
        recorded = 0;
        foreach (lost[index]) begin
          if (lost_answered[index] < 0 && !read_open(lost[index])) lost_answered[index] = cycle;
          if (lost_answered[index] >= 0) recorded++;
        end
        if (recorded == MISS_ENTRIES) break;
      end
      foreach (lost[index]) begin
        if (lost_answered[index] < 0) begin
          fail($sformatf("read %0d of the first eight (line %h) not answered within %0d cycles", index + 1,
            lost_lines[index], ANSWER_LIMIT));
        end else if (lost[index].request.sent_cycle.size() == 0) begin
          fail($sformatf("read %0d of the first eight answered without entering the tile", index + 1));
        end else if (lost_answered[index] - lost[index].request.sent_cycle[0] < TIMEOUT) begin
          fail($sformatf("read %0d of the first eight answered %0d cycles after its head, before the timeout of %0d",
            index + 1, lost_answered[index] - lost[index].request.sent_cycle[0], TIMEOUT));
        end
      end
      $display("BENCH %s: first eight reads answered %0d to %0d cycles after they were queued", name,
        lost_answered.min()[0] - start, lost_answered.max()[0] - start);
      wait_idle("eight misses with lost refill heads", 2000);
      check_memory_expected("eight misses with lost refill heads");
      poisoned = reads_poisoned - poisoned;
      $display("BENCH %s: %0d of %0d first reads poisoned, %0d settle reads", name, poisoned, MISS_ENTRIES,
        settle_reads - settled);
      if (poisoned != MISS_ENTRIES) begin
        fail($sformatf("%0d of the first eight reads poisoned, expected %0d", poisoned, MISS_ENTRIES));
      end
      if (refill_head_flips.size() != 0) begin
        fail($sformatf("%0d refill heads with flips were never sent", refill_head_flips.size()));
      end

      // Check that each miss took its own entry and sent generation 1, and that the entry then sent one settle
      // read of the line with generation 2 to the node of its miss read
      foreach (lost_lines[index]) begin
        miss_read = null;
        settle_read = null;
        extra_reads = 0;
        foreach (read_log[position]) begin
          if (read_log[position].address != lost_lines[index]) continue;
          if (miss_read == null) begin
            miss_read = read_log[position];
          end else if (settle_read == null) begin
            settle_read = read_log[position];
          end else begin
            extra_reads++;
          end
        end
        reference.retire(lost_lines[index]);
        if (miss_read == null) begin
          fail($sformatf("no memory read of line %h", lost_lines[index]));
          continue;
        end
        id = miss_read.txn;
        if (id[TXN_WIDTH-1:3] != 1) begin
          fail($sformatf("memory read of line %h carries id %02h, not generation 1", lost_lines[index], id));
        end
        if (entry_seen[id[2:0]]) begin
          fail($sformatf("memory read of line %h carries id %02h, whose entry another miss took", lost_lines[index], id));
        end
        entry_seen[id[2:0]] = 1;
        if (one_node && miss_read.node != NODE_A) begin
          fail($sformatf("memory read of line %h went to %02h, not node %02h", lost_lines[index], miss_read.node, NODE_A));
        end
        if (settle_read == null) begin
          fail($sformatf("no settle read of line %h after its miss timed out", lost_lines[index]));
        end else if (settle_read.txn != {5'd2, id[2:0]} || settle_read.node != miss_read.node) begin
          fail($sformatf("settle read of line %h carries id %02h to %02h, expected %02h to %02h", lost_lines[index],
            settle_read.txn, settle_read.node, {5'd2, id[2:0]}, miss_read.node));
        end
        if (extra_reads != 0) fail($sformatf("%0d more memory reads of line %h", extra_reads, lost_lines[index]));
      end

      // Check one kind 5 and one kind 6 event per head, with the first dropped head recorded
      count_event(COUNT_FATAL, 2 * MISS_ENTRIES);
      check_counts("eight dropped refill heads and their timeouts");
      read_register(REG_ERROR_COUNTS, value);
      $display("BENCH %s: counts corrected %0d uncorrected %0d hard %0d fatal %0d", name, value[7:0],
        value[15:8], value[23:16], value[31:24]);
      read_register(REG_ERROR_ADDRESS, value);
      recorded = -1;
      foreach (lost_lines[index]) begin
        if (lost_lines[index][31:0] == value) recorded = index;
      end
      if (recorded < 0) begin
        fail($sformatf("record address %08h names none of the first eight lines", value));
      end else begin
        check_record(5, value, 0, 0, -1, syndrome, 4, "first dropped refill head");
      end
      expect_register(REG_LINK_STATUS, 32'h10, "uncorrectable refill heads at the local port");

      // Read new lines one at a time, every 16th read a hit on a line that missed eight reads before
      $display("BENCH %s: %0d follow-up reads one at a time%s, every %0dth a hit", name, follow_up_reads,
        one_node ? $sformatf(" to node %02h", NODE_B) : "", HIT_SPACING);
      misses = 0;
      hits = 0;
      stopped = 0;
      phase_start = cycle;
      for (int index = 0; index < follow_up_reads; index++) begin
        expect_hit = index % HIT_SPACING == HIT_SPACING - 1;
        if (expect_hit) begin
          address = missed_lines[missed_lines.size() - 8];
        end else if (one_node) begin
          address = line_at_node((index * 37 + 11) % SETS, FOLLOW_UP_TAG + index, 1);
        end else begin
          address = line_address((index * 37 + 11) % SETS, FOLLOW_UP_TAG + index);
        end
        step = $sformatf("follow-up read %0d of %0d, a %s of line %h", index + 1, follow_up_reads,
          expect_hit ? "hit" : "miss", address);
        sent_reads = memory_reads;
        read = model_read_start(cores[index % cores.size()], address, result);
        if (result.outcome != (expect_hit ? LOOKUP_HIT : LOOKUP_MISS)) begin
          fail($sformatf("%s: model outcome %0d", step, result.outcome));
        end

        // Wait a bounded time for the answer
        start = cycle;
        while (read_open(read) && cycle < start + ANSWER_LIMIT) wait_cycles(1);
        if (read_open(read)) begin
          fail($sformatf("%s: not answered within %0d cycles, after %0d misses and %0d hits were answered", step,
            ANSWER_LIMIT, misses, hits));
          stopped = 1;
          break;
        end
        check_memory_expected(step);
        if (expect_hit) begin
          hits++;
        end else begin
          model_refill(read);
          misses++;
          if (memory_reads != sent_reads + 1) begin
            fail($sformatf("%s: %0d memory reads, expected 1", step, memory_reads - sent_reads));
          end else begin
            entry_misses[memory_read_txn[address][2:0]]++;
          end
          missed_lines.push_back(address);
        end
        if ((index + 1) % 50 == 0) begin
          $display("BENCH %s: %0d follow-up reads answered, %0d misses and %0d hits, %0d cycles, %s %02h", name,
            index + 1, misses, hits, cycle - phase_start, "last memory read id",
            memory_read_txn[missed_lines[missed_lines.size() - 1]]);
        end
      end
      spread = "";
      foreach (entry_misses[entry]) spread = {spread, $sformatf(" %0d", entry_misses[entry])};
      $display("BENCH %s: follow-up misses answered per miss entry:%s", name, spread);

      // Send a hit behind a read that was not answered
      if (stopped) begin
        $display("BENCH %s: stopped after %0d misses and %0d hits, %0d cycles into the follow-up reads", name,
          misses, hits, cycle - phase_start);
        late_hit = model_read_start(CORE_WEST, missed_lines[missed_lines.size() - 1], result);
        if (result.outcome != LOOKUP_HIT) fail("model did not hit the line of the last answered miss");
        start = cycle;
        while (read_open(late_hit) && cycle < start + ANSWER_LIMIT) wait_cycles(1);
        if (read_open(late_hit)) begin
          fail($sformatf("hit on line %h, sent after the unanswered read, not answered within %0d cycles",
            late_hit.address, ANSWER_LIMIT));
        end else begin
          $display("BENCH %s: hit sent after the unanswered read answered after %0d cycles", name, cycle - start);
        end
      end else begin
        $display("BENCH %s: all %0d follow-up reads answered, %0d misses and %0d hits, in %0d cycles", name,
          follow_up_reads, misses, hits, cycle - phase_start);
        wait_idle("follow-up reads", 2000);
        if (!one_node) burst_misses(follow_up_reads, FOLLOW_UP_TAG);
      end

      // Check that the follow-up reads logged no event
      check_counts("follow-up reads after the lost refill heads");
      write_register(REG_MISS_TIMEOUT, 32'd4096);
      strict_memory = 0;
      refill_delay_min = 20;
      refill_delay_max = 20;
    endtask

    // Send bursts of eight misses, which spread over the miss entries, so that every entry comes round past
    // the generation of its lost read. The timeout goes back to its reset value, because eight refills in a
    // row can take longer than 40 cycles, and a miss that retires here would be a normal timeout.
    task burst_misses(input int first_index, input int first_tag);
      localparam int BURSTS = 40;
      localparam int ANSWER_LIMIT = 2000;
      lookup_t result;
      read_expectation burst [MISS_ENTRIES];
      address_t address;
      int entry_misses [MISS_ENTRIES];
      int index;
      int answered;
      longint start;
      longint phase_start;
      string spread;
      bit stopped;

      write_register(REG_MISS_TIMEOUT, 32'd4096);
      $display("BENCH lost_refill_heads: %0d bursts of %0d misses", BURSTS, MISS_ENTRIES);
      foreach (entry_misses[entry]) entry_misses[entry] = 0;
      stopped = 0;
      phase_start = cycle;
      for (int round = 0; round < BURSTS && !stopped; round++) begin
        for (int slot = 0; slot < MISS_ENTRIES; slot++) begin
          index = first_index + MISS_ENTRIES * round + slot;
          address = line_address((index * 37 + 11) % SETS, first_tag + index);
          burst[slot] = model_read_start(cores[slot % cores.size()], address, result);
          if (result.outcome != LOOKUP_MISS) begin
            fail($sformatf("model did not miss line %h of burst %0d", address, round + 1));
          end
        end

        // Wait a bounded time for every answer of the burst
        start = cycle;
        do begin
          wait_cycles(1);
          answered = 0;
          foreach (burst[slot]) if (!read_open(burst[slot])) answered++;
        end while (answered < MISS_ENTRIES && cycle < start + ANSWER_LIMIT);
        foreach (burst[slot]) begin
          if (read_open(burst[slot])) begin
            fail($sformatf("read %0d of burst %0d, a miss of line %h, not answered within %0d cycles", slot + 1,
              round + 1, burst[slot].address, ANSWER_LIMIT));
            stopped = 1;
          end
        end
        if (stopped) break;
        check_memory_expected($sformatf("burst %0d", round + 1));
        foreach (burst[slot]) begin
          model_refill(burst[slot]);
          entry_misses[memory_read_txn[burst[slot].address][2:0]]++;
        end
        if ((round + 1) % 10 == 0) begin
          $display("BENCH lost_refill_heads: %0d bursts answered, %0d cycles", round + 1, cycle - phase_start);
        end
      end
      spread = "";
      foreach (entry_misses[entry]) spread = {spread, $sformatf(" %0d", entry_misses[entry])};
      $display("BENCH lost_refill_heads: burst misses answered per miss entry:%s", spread);
      if (!stopped) wait_idle("bursts of misses", 2000);
    endtask

    // ------------------------------------------------------------------
    // Node registers changed under an owed read

    // Memory reads of a line since the last main reset, in the order they reached their node
    function void reads_of(input address_t address, output sent_read found[$]);
      found.delete();
      foreach (read_log[index]) begin
        if (read_log[index].address == address) found.push_back(read_log[index]);
      end
    endfunction

    // Reads that a node holds unanswered
    function int held_at(input node_t node);
      held_at = 0;
      foreach (memory_waiting[index]) begin
        if (!memory_waiting[index].write && memory_waiting[index].controller == node) held_at++;
      end
    endfunction

    // Check that no read held by a node carries the id of a later read held anywhere, unless the later one is a
    // settle read that repeats its entry's last one, with no other id of the entry held in between
    function void check_ids_held_by(input node_t node, input string step);
      bit repeated;
      for (int earlier = 0; earlier < memory_waiting.size(); earlier++) begin
        if (memory_waiting[earlier].write || memory_waiting[earlier].controller != node) continue;
        for (int later = earlier + 1; later < memory_waiting.size(); later++) begin
          if (memory_waiting[later].write || memory_waiting[later].txn != memory_waiting[earlier].txn) continue;
          repeated = memory_waiting[later].read != null && memory_waiting[later].read.repeated;
          for (int between = earlier + 1; between < later; between++) begin
            if (!memory_waiting[between].write && memory_waiting[between].txn[2:0] == memory_waiting[later].txn[2:0] &&
                memory_waiting[between].txn != memory_waiting[later].txn) repeated = 0;
          end
          if (!repeated) begin
            fail($sformatf("%s: read %02h of line %h to %02h sent while %02h holds the read of line %h with that id", step,
              memory_waiting[later].txn, memory_waiting[later].address, memory_waiting[later].controller, node,
              memory_waiting[earlier].address));
          end
        end
      end
    endfunction

    // Every controller index names node A, which holds the memory read of a read of X until the read times out.
    // Every index is then moved to node B, and 31 reads of new lines, one at a time, are answered by B. X is
    // written back, which goes around the slice to B, and read again, and A answers all it holds, X as it was
    // before the writeback, and the settle read that the settling entry sends after the first refill of its
    // repeated generation, before B answers. No data read may carry an id that A holds, and every read of X
    // after the writeback must return the writeback's data.
    task test_late_refill_node_change();
      localparam int TIMEOUT = 40;
      localparam int NEW_LINES = 31;
      read_expectation first;
      read_expectation read;
      read_expectation second;
      address_t address;
      address_t other;
      line_t line;
      longint start;
      int sent_reads;
      int quiet;
      int owed_entry;
      sent_read settle_read;
      string ids;

      watchdog_cycles = cycle + 30000;
      configure_two_nodes(NODE_A, NODE_A);
      write_register(REG_MISS_TIMEOUT, TIMEOUT);
      clear_log();
      address = line_address(150, 3);

      // Time the read of X out with its memory read held by A
      $display("BENCH late_refill_node_change: read of line %h, its memory read held by node %02h", address, NODE_A);
      node_hold[NODE_A] = 1;
      first = issue_read(CORE_NORTH, address);
      first.poison = POISON_ALWAYS;
      wait_read(first, "read held by node A", 500);
      owed_entry = 0;
      if (!memory_read_txn.exists(address)) begin
        fail("no memory read of the line held by node A");
      end else begin
        $display("BENCH late_refill_node_change: memory read %02h timed out", memory_read_txn[address]);
        owed_entry = int'(memory_read_txn[address][2:0]);
      end
      count_event(COUNT_FATAL);
      check_counts("timeout of the read held by node A");
      check_record(6, address[31:0], 0, 0, -1, 8'h0, 0, "timeout of the read held by node A");

      // Move every controller index to B, and read new lines one at a time
      $display("BENCH late_refill_node_change: every controller index moved to node %02h, %0d reads of new lines",
        NODE_B, NEW_LINES);
      configure_two_nodes(NODE_B, NODE_B);
      for (int index = 0; index < NEW_LINES; index++) begin
        other = line_address(151 + index, 3);
        read = issue_read(cores[index % 4], other);
        read.exact = 1;
        read.exact_line = memory_line(other);
        wait_read(read, $sformatf("read %0d of a new line at node B", index + 1), 1000);
        if (index % 8 == 7 || index == NEW_LINES - 1) begin
          $display("BENCH late_refill_node_change: %0d reads answered by node %02h, last id %02h, node %02h holds %0d reads",
            index + 1, NODE_B, memory_read_txn[other], NODE_A, held_at(NODE_A));
        end
      end

      // Lengthen the timeout, so that the read after the writeback waits for B however long A takes
      write_register(REG_MISS_TIMEOUT, 32'd4096);

      // Write X back, which misses and goes around the slice to B
      line = new_line_value(address);
      void'(issue_writeback(CORE_SOUTH, address, line));
      start = cycle;
      while (memory_line(address) != line && cycle < start + 500) wait_cycles(1);
      if (memory_line(address) != line) fail("the writeback of the line did not reach memory");

      // Read X with B holding its reads, and check the ids against those that A holds
      node_hold[NODE_B] = 1;
      sent_reads = memory_reads;
      second = issue_read(CORE_SOUTH, address);
      second.exact = 1;
      second.exact_line = line;
      start = cycle;
      while (memory_reads == sent_reads && cycle < start + 500) wait_cycles(1);
      if (memory_reads == sent_reads) begin
        fail("the read of the line after its writeback sent no memory read");
      end else begin
        $display("BENCH late_refill_node_change: read after the writeback sent %02h to %02h", memory_read_txn[address],
          read_log[read_log.size() - 1].node);
      end
      check_ids_held_by(NODE_A, "read after the writeback");
      ids = "";
      foreach (memory_waiting[index]) begin
        if (memory_waiting[index].controller != NODE_A) continue;
        ids = {ids, $sformatf(" %02h", memory_waiting[index].txn)};
        if (memory_waiting[index].address != address) begin
          fail($sformatf("node %02h holds a read of line %h after the node change", NODE_A, memory_waiting[index].address));
        end
      end
      $display("BENCH late_refill_node_change: node %02h holds%s", NODE_A, ids);
      if (held_at(NODE_A) < 2) fail($sformatf("node %02h holds %0d reads, expected the owed read and a settle read",
        NODE_A, held_at(NODE_A)));

      // Let A answer all it holds with the line from before the writeback, and the settle read that follows,
      // until nothing has been in flight at A for a while, then let B answer
      node_hold[NODE_A] = 0;
      start = cycle;
      quiet = 0;
      while (quiet < 60 && cycle < start + 2000) begin
        wait_cycles(1);
        quiet = held_at(NODE_A) > 0 || pending_sends() > 0 ? 0 : quiet + 1;
      end
      if (held_at(NODE_A) > 0) fail($sformatf("node %02h still holds %0d reads", NODE_A, held_at(NODE_A)));
      settle_read = entry_read[owed_entry];
      if (settle_read == null || settle_read.address != address || !settle_read.settle || settle_read.repeated ||
          !settle_read.answered) begin
        fail("the settling entry did not end with a settle read of a new generation that node A answered");
      end else begin
        $display("BENCH late_refill_node_change: settling entry sent %02h to %02h after the refills of node %02h",
          settle_read.txn, settle_read.node, NODE_A);
      end
      if (!read_open(second)) fail("the read after the writeback was answered before node B answered it");
      node_hold[NODE_B] = 0;
      wait_read(second, "read after the writeback", 1000);

      // Later reads of X return the writeback's data too
      for (int index = 0; index < 2; index++) begin
        read = issue_read(cores[index], address);
        read.exact = 1;
        read.exact_line = line;
        wait_read(read, "later read of the written-back line", 1000);
      end
      wait_idle("reads after the node change", 2000);
      check_counts("late refills from the old node");
    endtask

    // ------------------------------------------------------------------
    // Settle reads sent again

    // Check the reads of a line from one entry against the settle rule from a given one on. Each read carries the
    // next generation and goes to the node, until the entry has sent one read of every generation, after which
    // it repeats the last. Each settle read after the first follows the previous one by the timeout. The gap
    // before a read is not held to the timeout where the timeout was turned off.
    function void check_settle_reads(input sent_read found[$], input int from, input logic [TXN_WIDTH-1:0] owed,
                                     input node_t node, input int timeout, input int free_gap, input string step);
      logic [TXN_WIDTH-1:0] expected;
      longint gap;
      for (int index = from; index < found.size(); index++) begin
        expected = {owed[TXN_WIDTH-1:3] + 5'(index < GENERATIONS ? index : GENERATIONS - 1), owed[2:0]};
        if (found[index].txn != expected || found[index].node != node) begin
          fail($sformatf("%s: read %0d of line %h carries id %02h to %02h, expected %02h to %02h", step, index + 1,
            found[index].address, found[index].txn, found[index].node, expected, node));
        end
        if (index >= 2 && index != free_gap) begin
          gap = found[index].cycle - found[index - 1].cycle;
          if (gap < timeout - SETTLE_JITTER_CYCLES || gap > timeout + 30) begin
            fail($sformatf("%s: settle read %02h sent %0d cycles after %02h, the timeout is %0d", step, found[index].txn,
              gap, found[index - 1].txn, timeout));
          end
        end
      end
    endfunction

    // Wait until a line has a given number of memory reads, or a limit passes
    task wait_reads_of(input address_t address, input int count, input int limit, output sent_read found[$]);
      longint start;
      start = cycle;
      reads_of(address, found);
      while (found.size() < count && cycle < start + limit) begin
        wait_cycles(1);
        reads_of(address, found);
      end
    endtask

    // A miss whose refill head and whose settle read's refill head are both dropped: the entry sends its settle
    // read again after the timeout, and the answer to that one frees it. Then node A holds every read, and a
    // miss to A times out. Its entry sends settle reads with the following generations, one each timeout, every
    // one to A although the node registers move every index to B after the first, and none while the timeout is
    // turned off. After the 31st it repeats that one each timeout and is not allocated: with B holding its reads
    // too, eight misses send seven memory reads. Once A answers, the first refill of the repeated generation
    // lets the entry send one more settle read to A, with the owed read's id, whose refill frees it. The eighth
    // miss takes the entry with the id after that, and every entry is free again. A main reset while an entry
    // settles leaves every entry free, and each later timeout sends its settle read at once.
    task test_settle_read_resend();
      localparam int TIMEOUT = 60;
      localparam int OFF_AFTER = 4;
      localparam int OFF_CYCLES = 4 * TIMEOUT;
      localparam int FLIP_FIRST = HEAD_LA_LSB + 3;
      localparam int FLIP_SECOND = HEAD_LA_LSB + 9;
      read_expectation read;
      read_expectation crowd [MISS_ENTRIES];
      sent_read found[$];
      address_t address;
      flit_t flips;
      logic [TXN_WIDTH-1:0] owed;
      bit entry_used [MISS_ENTRIES];
      int no_delay [LINKS];
      longint start;
      int sent_reads;
      int sent_settle;

      watchdog_cycles = cycle + 40000;
      configure_two_nodes(NODE_A, NODE_A);
      write_register(REG_MISS_TIMEOUT, TIMEOUT);
      clear_log();

      // Drop the refill heads of a miss read and of its settle read
      address = line_address(170, 2);
      $display("BENCH settle_read_resend: refill heads of a miss and of its settle read with bits %0d and %0d flipped",
        FLIP_FIRST, FLIP_SECOND);
      flips = '0;
      flips[FLIP_FIRST] = 1;
      flips[FLIP_SECOND] = 1;
      refill_head_flips.push_back(flips);
      refill_head_flips.push_back(flips);
      owed = {entry_generation(0) + 5'd1, 3'd0};
      read = issue_read(CORE_WEST, address);
      read.poison = POISON_ALWAYS;
      wait_read(read, "miss whose refill head is dropped", 500);
      wait_reads_of(address, 3, 3 * TIMEOUT, found);
      $display("BENCH settle_read_resend: %0d reads of line %h from entry %0d", found.size(), address, owed[2:0]);
      if (found.size() != 3) begin
        fail($sformatf("%0d memory reads of line %h, expected its miss read, its settle read and the settle read sent again",
          found.size(), address));
      end
      check_settle_reads(found, 0, owed, NODE_A, TIMEOUT, -1, "settle read after a dropped settle refill");
      wait_idle("settle read sent again", 1000);
      count_event(COUNT_FATAL, 3);
      check_counts("two dropped refill heads and a timeout");
      // Expect the record to name the address as received, with both flipped bits
      check_record(5, address[31:0] ^ (32'd1 << (FLIP_FIRST - HEAD_LA_LSB)) ^ (32'd1 << (FLIP_SECOND - HEAD_LA_LSB)),
        0, 1, -1, flip_syndrome(FLIP_FIRST - 64) ^ flip_syndrome(FLIP_SECOND - 64), 4, "dropped refill head of the miss");
      clear_log();

      // The entry is free, and takes the next miss of the line
      sent_reads = memory_reads;
      read = issue_read(CORE_WEST, address);
      read.exact = 1;
      read.exact_line = memory_line(address);
      wait_read(read, "miss after the settle read was answered", 500);
      if (memory_reads != sent_reads + 1 || memory_read_txn[address] != {owed[TXN_WIDTH-1:3] + 5'd3, 3'd0}) begin
        fail($sformatf("miss after the settle read was answered sent %0d reads, last id %02h, expected one with %02h",
          memory_reads - sent_reads, memory_read_txn[address], {owed[TXN_WIDTH-1:3] + 5'd3, 3'd0}));
      end

      // Time a miss out at A with A holding every read, then move every index to B
      address = line_address(171, 2);
      $display("BENCH settle_read_resend: node %02h holds every read, miss of line %h times out", NODE_A, address);
      node_hold[NODE_A] = 1;
      owed = {entry_generation(0) + 5'd1, 3'd0};
      read = issue_read(CORE_WEST, address);
      read.poison = POISON_ALWAYS;
      wait_read(read, "miss held by node A", 500);
      wait_reads_of(address, 2, TIMEOUT, found);
      configure_two_nodes(NODE_B, NODE_B);
      count_event(COUNT_FATAL);

      // Turn the timeout off for a while after a few settle reads
      wait_reads_of(address, OFF_AFTER, OFF_AFTER * (TIMEOUT + 30), found);
      write_register(REG_CONTROL, 32'h1);
      wait_cycles(TIMEOUT);
      reads_of(address, found);
      sent_reads = found.size();
      wait_cycles(OFF_CYCLES);
      reads_of(address, found);
      if (found.size() != sent_reads) begin
        fail($sformatf("%0d settle reads sent with the timeout off", found.size() - sent_reads));
      end
      $display("BENCH settle_read_resend: no settle read in %0d cycles with the timeout off, %0d reads so far",
        OFF_CYCLES, found.size());
      write_register(REG_CONTROL, 32'h3);
      wait_reads_of(address, sent_reads + 1, TIMEOUT, found);
      if (found.size() <= sent_reads) fail("no settle read sent once the timeout was turned back on");

      // Collect every settle read up to the generation before the owed one, and repeats of the last
      wait_reads_of(address, GENERATIONS, GENERATIONS * (TIMEOUT + 30), found);
      wait_cycles(3 * TIMEOUT);
      reads_of(address, found);
      $display("BENCH settle_read_resend: %0d reads of line %h, the last %02h", found.size(), address,
        found.size() > 0 ? found[found.size() - 1].txn : 8'h00);
      if (found.size() < GENERATIONS + 2 || found.size() > GENERATIONS + 3) begin
        fail($sformatf("%0d memory reads of line %h, expected the owed read, %0d settle reads and two or three repeats",
          found.size(), address, GENERATIONS - 1));
      end
      check_settle_reads(found, 0, owed, NODE_A, TIMEOUT, sent_reads, "settle reads with node A holding them");
      check_counts("settle reads make no record");

      // With B holding its reads too, eight misses of lines at B take the seven other entries
      write_register(REG_MISS_TIMEOUT, 32'd4096);
      node_hold[NODE_B] = 1;
      sent_reads = memory_reads;
      foreach (entry_used[entry]) entry_used[entry] = 0;
      for (int index = 0; index < MISS_ENTRIES; index++) begin
        crowd[index] = issue_read(CORE_EAST, line_address(180 + index, 2));
        crowd[index].exact = 1;
        crowd[index].exact_line = memory_line(crowd[index].address);
      end
      wait_cycles(300);
      foreach (crowd[index]) begin
        if (memory_read_txn.exists(crowd[index].address)) entry_used[memory_read_txn[crowd[index].address][2:0]] = 1;
      end
      $display("BENCH settle_read_resend: %0d memory reads for %0d misses with entry %0d settling", memory_reads - sent_reads,
        MISS_ENTRIES, owed[2:0]);
      if (memory_reads - sent_reads != MISS_ENTRIES - 1 || entry_used[owed[2:0]]) begin
        fail($sformatf("%0d memory reads for %0d misses, expected %0d in the entries other than settling entry %0d",
          memory_reads - sent_reads, MISS_ENTRIES, MISS_ENTRIES - 1, owed[2:0]));
      end

      // Let A answer: the first refill of the repeated generation lets the entry send one more settle read, with
      // the owed read's id, whose refill frees the entry, and the eighth miss takes it
      reads_of(address, found);
      sent_settle = found.size();
      node_hold[NODE_A] = 0;
      start = cycle;
      while (memory_reads - sent_reads < MISS_ENTRIES && cycle < start + 1000) wait_cycles(1);
      reads_of(address, found);
      if (found.size() != sent_settle + 1 || found[found.size() - 1].txn != owed ||
          found[found.size() - 1].node != NODE_A) begin
        fail($sformatf("%0d reads of line %h after node %02h answered, last %02h to %02h, expected one with %02h to %02h",
          found.size() - sent_settle, address, NODE_A, found[found.size() - 1].txn, found[found.size() - 1].node, owed,
          NODE_A));
      end
      if (memory_reads - sent_reads < MISS_ENTRIES) begin
        fail("the eighth miss sent no memory read after node A answered");
      end else if (memory_read_txn[crowd[MISS_ENTRIES - 1].address] != {owed[TXN_WIDTH-1:3] + 5'd1, owed[2:0]}) begin
        fail($sformatf("the eighth miss sent id %02h, expected %02h, after the last settle read's, in the settled entry",
          memory_read_txn[crowd[MISS_ENTRIES - 1].address], {owed[TXN_WIDTH-1:3] + 5'd1, owed[2:0]}));
      end else begin
        $display("BENCH settle_read_resend: eighth miss sent %02h %0d cycles after node %02h answered",
          memory_read_txn[crowd[MISS_ENTRIES - 1].address], cycle - start, NODE_A);
      end
      node_hold[NODE_B] = 0;
      wait_idle("misses after node A answered", 2000);

      // Every entry is free again
      node_hold[NODE_B] = 1;
      sent_reads = memory_reads;
      foreach (entry_used[entry]) entry_used[entry] = 0;
      for (int index = 0; index < MISS_ENTRIES; index++) begin
        crowd[index] = issue_read(CORE_EAST, line_address(190 + index, 2));
        crowd[index].exact = 1;
        crowd[index].exact_line = memory_line(crowd[index].address);
      end
      wait_cycles(300);
      foreach (crowd[index]) begin
        if (memory_read_txn.exists(crowd[index].address)) entry_used[memory_read_txn[crowd[index].address][2:0]] = 1;
      end
      if (memory_reads - sent_reads != MISS_ENTRIES || entry_used.sum() with (int'(item)) != MISS_ENTRIES) begin
        fail($sformatf("%0d memory reads for %0d misses once every entry had settled", memory_reads - sent_reads,
          MISS_ENTRIES));
      end
      node_hold[NODE_B] = 0;
      wait_idle("misses in every entry", 2000);
      check_counts("settle reads answered");

      // Reset the tile while an entry waits for its settle read
      address = line_address(172, 2);
      $display("BENCH settle_read_resend: main reset while a settle read of line %h is held", address);
      configure_two_nodes(NODE_A, NODE_A);
      write_register(REG_MISS_TIMEOUT, TIMEOUT);
      node_hold[NODE_A] = 1;
      read = issue_read(CORE_WEST, address);
      read.poison = POISON_ALWAYS;
      wait_read(read, "miss held by node A before the reset", 500);
      wait_reads_of(address, 2, TIMEOUT, found);
      if (found.size() != 2) fail($sformatf("%0d memory reads of line %h before the reset, expected 2", found.size(), address));
      foreach (no_delay[port]) no_delay[port] = 0;
      main_reset(60, no_delay);
      wait_for_sweep();
      node_hold.delete();
      clear_log();

      // Every entry is free with generation 0, and each miss that times out sends its settle read at once
      configure_two_nodes(NODE_A, NODE_A);
      write_register(REG_MISS_TIMEOUT, TIMEOUT);
      node_hold[NODE_A] = 1;
      for (int index = 0; index < MISS_ENTRIES; index++) begin
        crowd[index] = issue_read(CORE_EAST, line_address(200 + index, 2));
        crowd[index].poison = POISON_ALWAYS;
      end
      start = cycle;
      while (reads_open() > 0 && cycle < start + 1000) wait_cycles(1);
      wait_cycles(20);
      foreach (entry_used[entry]) entry_used[entry] = 0;
      foreach (crowd[index]) begin
        reads_of(crowd[index].address, found);
        if (found.size() < 2 || found[0].txn[TXN_WIDTH-1:3] != 5'd1 || found[1].txn != {5'd2, found[0].txn[2:0]}
            || found[1].cycle - found[0].cycle > TIMEOUT + 100) begin
          fail($sformatf("miss %0d after the reset: %0d memory reads, %s", index + 1, found.size(), found.size() < 2 ?
            "no settle read" : $sformatf("ids %02h and %02h %0d cycles apart", found[0].txn, found[1].txn,
            found[1].cycle - found[0].cycle)));
        end else begin
          entry_used[found[0].txn[2:0]] = 1;
        end
      end
      if (entry_used.sum() with (int'(item)) != MISS_ENTRIES) fail("misses after the reset did not take every entry");
      count_event(COUNT_FATAL, MISS_ENTRIES);
      check_counts("timeouts after the reset");

      // Stop the resends before A answers, since eight entries would resend faster than one node answers
      write_register(REG_MISS_TIMEOUT, 32'd4096);
      node_hold[NODE_A] = 0;
      wait_idle("settle reads after the reset", 2000);
      clear_log();
    endtask

    // ------------------------------------------------------------------
    // Settle reads whose refills are lost

    // Issue a read that the model decides, with its memory packets left unmatched while settle reads may leave
    function read_expectation model_read_loose(input node_t requester, input address_t address,
                                               output lookup_t result);
      read_expectation expectation;
      result = reference.read_lookup(address);
      if (result.outcome == LOOKUP_PARK) fail($sformatf("directed read of line %h would park", address));
      expectation = issue_read(requester, address);
      expectation.exact = 1;
      if (result.outcome == LOOKUP_HIT) begin
        void'(reference.read_line(address, expectation.exact_line));
      end else begin
        expectation.exact_line = memory_line(address);
        if (memory_poisoned(address)) expectation.poison = POISON_ALWAYS;
      end
      return expectation;
    endfunction

    // Check that eight misses, with every read held and a long timeout, take the eight miss entries, then let
    // memory answer them
    task misses_take_every_entry(input string name, input int first_set);
      localparam int SEND_LIMIT = 300;
      lookup_t result;
      read_expectation crowd [MISS_ENTRIES];
      bit entry_used [MISS_ENTRIES];
      longint start;
      int sent_reads;

      write_register(REG_MISS_TIMEOUT, 32'd4096);
      refill_hold = 1;
      sent_reads = memory_reads;
      foreach (crowd[index]) begin
        crowd[index] = model_read_loose(cores[index % 4], line_address(first_set + index, 900), result);
        if (result.outcome != LOOKUP_MISS) fail($sformatf("%s: model did not miss line %h", name, crowd[index].address));
      end
      start = cycle;
      while (memory_reads - sent_reads < MISS_ENTRIES && cycle < start + SEND_LIMIT) wait_cycles(1);
      foreach (entry_used[entry]) entry_used[entry] = 0;
      foreach (crowd[index]) begin
        if (memory_read_txn.exists(crowd[index].address)) entry_used[memory_read_txn[crowd[index].address][2:0]] = 1;
      end
      $display("BENCH %s: %0d memory reads in %0d entries for %0d misses with every read held", name,
        memory_reads - sent_reads, entry_used.sum() with (int'(item)), MISS_ENTRIES);
      if (memory_reads - sent_reads != MISS_ENTRIES || entry_used.sum() with (int'(item)) != MISS_ENTRIES) begin
        fail($sformatf("%s: %0d memory reads in %0d entries for %0d misses, expected one in each entry", name,
          memory_reads - sent_reads, entry_used.sum() with (int'(item)), MISS_ENTRIES));
      end
      refill_hold = 0;
      wait_idle({name, ": misses in every entry"}, 2000);
      foreach (crowd[index]) model_refill(crowd[index]);
    endtask

    // Reset a slice that has stopped, so that the next test starts on a clean tile
    task settle_fault_stop(input string name);
      int no_delay [LINKS];
      $display("BENCH %s: slice stopped with %0d packets waiting to enter it, main reset", name, pending_sends());
      foreach (no_delay[port]) no_delay[port] = 0;
      main_reset(60, no_delay);
      wait_for_sweep();
      reset_knobs();
    endtask

    // Misses of lines in different sets, sent back to back, each take their own entry and time out, and each
    // entry then settles its read. With a fault on the refill path, every refill head arrives with two flipped
    // bits in one codeword until every entry has sent its 31st settle read and one timeout more has passed, so
    // every refill is dropped. For a slow node, the controllers instead hold every read until then, and answer
    // them in order with the refill of each entry's 31st settle read dropped. Each entry must have repeated its
    // 31st settle read meanwhile. Once the fault ends or the node has answered, a read of a new line and a hit
    // must be answered within 2,000 cycles, every entry must end on the refill of a settle read of a new
    // generation, and eight misses must take the eight entries.
    task settle_fault_run(input string name, input int misses, input bit slow_node, input int timeout);
      localparam int ANSWER_LIMIT = 2000;
      localparam int FIRST_SET = 60;
      localparam int FIRST_TAG = 700;
      localparam int FLIP_FIRST = HEAD_TXN_LSB + 1;
      localparam int FLIP_SECOND = HEAD_SOURCE_LSB + 4;
      lookup_t result;
      read_expectation lost[$];
      longint answered[$];
      address_t lines[$];
      address_t held_line;
      read_expectation read;
      read_expectation hit;
      sent_read found[$];
      sent_read last;
      flit_t flips;
      logic [7:0] syndrome;
      logic [31:0] value;
      longint start;
      longint fault_end;
      longint first_answer;
      longint last_answer;
      int poisoned;
      int dropped;
      int marked;
      int recorded;
      int limit;
      int repeats;
      int least_repeats;
      bit entry_seen [MISS_ENTRIES];
      bit every_entry;

      watchdog_cycles = cycle + 20000 + GENERATIONS * timeout * 2;
      configure_memory_map();
      write_register(REG_MISS_TIMEOUT, timeout);
      refill_delay_min = 2;
      refill_delay_max = 4;

      // Fill the line of the later hit
      held_line = line_address(FIRST_SET + MISS_ENTRIES, FIRST_TAG);
      strict_memory = 1;
      model_read(CORE_WEST, held_line, {name, ": line for the later hit"});
      strict_memory = 0;
      clear_log();

      // Hold every read, or flip two bits of word 0 of every refill head, neither in a destination copy
      flips = '0;
      flips[FLIP_FIRST] = 1;
      flips[FLIP_SECOND] = 1;
      syndrome = flip_syndrome(FLIP_FIRST) ^ flip_syndrome(FLIP_SECOND);
      if (slow_node) begin
        $display("BENCH %s: %0d misses back to back, the controllers holding every read", name, misses);
        refill_hold = 1;
      end else begin
        $display("BENCH %s: %0d misses back to back, every refill head with head bits %0d and %0d flipped", name,
          misses, FLIP_FIRST, FLIP_SECOND);
        refill_head_fault = flips;
      end

      // Send the misses, each of its own set
      poisoned = reads_poisoned;
      dropped = refill_heads_dropped;
      for (int index = 0; index < misses; index++) begin
        lines.push_back(line_address(FIRST_SET + index, FIRST_TAG + index));
        result = reference.read_lookup(lines[index]);
        if (result.outcome != LOOKUP_MISS) fail($sformatf("%s: model did not miss line %h", name, lines[index]));
        read = issue_read(CORE_EAST, lines[index]);
        read.poison = POISON_ALWAYS;
        lost.push_back(read);
        answered.push_back(-1);
      end

      // Wait for the poisoned response of every miss, none of them before its timeout
      start = cycle;
      do begin
        wait_cycles(1);
        recorded = 0;
        foreach (lost[index]) begin
          if (answered[index] < 0 && !read_open(lost[index])) answered[index] = cycle;
          if (answered[index] >= 0) recorded++;
        end
      end while (recorded < misses && cycle < start + ANSWER_LIMIT);
      first_answer = -1;
      last_answer = -1;
      foreach (lost[index]) begin
        reference.retire(lines[index]);
        if (answered[index] < 0) begin
          fail($sformatf("%s: miss %0d (line %h) not answered within %0d cycles", name, index + 1, lines[index],
            ANSWER_LIMIT));
        end else if (lost[index].request.sent_cycle.size() == 0) begin
          fail($sformatf("%s: miss %0d answered without entering the tile", name, index + 1));
        end else if (answered[index] - lost[index].request.sent_cycle[0] < timeout) begin
          fail($sformatf("%s: miss %0d answered %0d cycles after its head, before the timeout of %0d", name, index + 1,
            answered[index] - lost[index].request.sent_cycle[0], timeout));
        end
        if (answered[index] >= 0 && (first_answer < 0 || answered[index] < first_answer)) first_answer = answered[index];
        if (answered[index] > last_answer) last_answer = answered[index];
      end
      if (reads_poisoned - poisoned != misses) begin
        fail($sformatf("%s: %0d of %0d misses poisoned", name, reads_poisoned - poisoned, misses));
      end
      $display("BENCH %s: %0d misses timed out and poisoned %0d to %0d cycles after they were queued", name, misses,
        first_answer - start, last_answer - start);

      // Wait until every entry has sent its 31st settle read
      start = cycle;
      do begin
        wait_cycles(1);
        every_entry = 1;
        foreach (lines[index]) begin
          reads_of(lines[index], found);
          if (found.size() < GENERATIONS) every_entry = 0;
        end
      end while (!every_entry && cycle < start + GENERATIONS * (timeout + 20) + 400);

      // Check that each miss took its own entry, which sent every generation once, the owed read's first, all to
      // the owed read's node
      foreach (entry_seen[entry]) entry_seen[entry] = 0;
      foreach (lines[index]) begin
        reads_of(lines[index], found);
        if (found.size() < GENERATIONS) begin
          fail($sformatf("%s: line %h has %0d memory reads after %0d cycles, expected its miss read and %0d settle reads",
            name, lines[index], found.size(), cycle - start, GENERATIONS - 1));
          continue;
        end
        if (found[0].settle || entry_seen[found[0].entry()]) begin
          fail($sformatf("%s: memory read %02h of line %h is not a miss read in an entry of its own", name,
            found[0].txn, lines[index]));
        end
        entry_seen[found[0].entry()] = 1;
        for (int position = 1; position < GENERATIONS; position++) begin
          if (found[position].txn != {found[0].generation() + 5'(position), found[0].txn[2:0]} ||
              found[position].node != found[0].node || !found[position].settle) begin
            fail($sformatf("%s: read %0d of line %h is %02h to %02h, expected settle read %02h to %02h", name,
              position + 1, lines[index], found[position].txn, found[position].node,
              {found[0].generation() + 5'(position), found[0].txn[2:0]}, found[0].node));
          end
        end
        if (index == 0) begin
          $display("BENCH %s: entry %0d, owed read %02h: settle read %02h %0d cycles after the poisoned response, %s",
            name, found[0].entry(), found[0].txn, found[1].txn, found[1].cycle - answered[0],
            $sformatf("the 31st %02h %0d cycles after it", found[GENERATIONS - 1].txn,
              found[GENERATIONS - 1].cycle - answered[0]));
        end
      end

      // Wait one timeout more, in which each entry repeats its 31st settle read, with the refills still dropped or held
      wait_cycles(timeout + 30);
      least_repeats = -1;
      foreach (lines[index]) begin
        reads_of(lines[index], found);
        repeats = 0;
        for (int position = GENERATIONS; position < found.size(); position++) begin
          if (found[position].repeated) repeats++;
        end
        if (least_repeats < 0 || repeats < least_repeats) least_repeats = repeats;
        if (repeats == 0 || repeats != found.size() - GENERATIONS) begin
          fail($sformatf("%s: entry %0d sent %0d reads after its 31st settle read, %0d of them repeats, %s", name,
            found.size() > 0 ? found[0].entry() : -1, found.size() - GENERATIONS, repeats, "expected repeats alone"));
        end
      end
      $display("BENCH %s: each entry repeated its 31st settle read at least %0d times", name, least_repeats);

      // End the fault, or drop the refill of each entry's 31st settle read and answer every held read in order
      if (slow_node) begin
        marked = 0;
        foreach (lines[index]) begin
          reads_of(lines[index], found);
          foreach (memory_waiting[position]) begin
            if (found.size() >= GENERATIONS && memory_waiting[position].read == found[GENERATIONS - 1]) begin
              memory_waiting[position].own_head_flips = 1;
              memory_waiting[position].head_flips = flips;
              marked++;
            end
          end
        end
        if (marked != misses) fail($sformatf("%s: %0d of %0d 31st settle reads held", name, marked, misses));
        $display("BENCH %s: %0d held reads answered in order, each 31st settle read's refill head with two flips", name,
          memory_waiting.size());
        refill_hold = 0;
        start = cycle;
        limit = 16 * memory_waiting.size() + 1000;
        while ((memory_waiting.size() > 0 || pending_sends() > 0) && cycle < start + limit) wait_cycles(1);
        if (memory_waiting.size() > 0 || pending_sends() > 0) begin
          fail($sformatf("%s: %0d reads held and %0d refills queued %0d cycles after the release", name,
            memory_waiting.size(), pending_sends(), cycle - start));
          settle_fault_stop(name);
          return;
        end
        $display("BENCH %s: held reads answered in %0d cycles", name, cycle - start);
      end else begin
        $display("BENCH %s: fault ends", name);
        refill_head_fault = '0;
      end
      fault_end = cycle;

      // Read a new line, then a line that the slice holds. After a fault on the refill path the new line's refill
      // may come behind the dropped ones after its timeout.
      read = model_read_loose(CORE_NORTH, line_address(FIRST_SET + MISS_ENTRIES + 1, FIRST_TAG), result);
      if (result.outcome != LOOKUP_MISS) fail($sformatf("%s: model did not miss the new line", name));
      if (!slow_node) read.poison = POISON_EITHER;
      poisoned = reads_poisoned;
      hit = model_read_loose(CORE_SOUTH, held_line, result);
      if (result.outcome != LOOKUP_HIT) fail($sformatf("%s: model did not hit line %h", name, held_line));
      start = cycle;
      while ((read_open(read) || read_open(hit)) && cycle < start + ANSWER_LIMIT) wait_cycles(1);
      if (read_open(read)) begin
        fail($sformatf("%s: read of new line %h not answered within %0d cycles", name, read.address, ANSWER_LIMIT));
      end else if (reads_poisoned > poisoned) begin
        reference.retire(read.address);
      end else begin
        model_refill(read);
      end
      if (read_open(hit)) begin
        fail($sformatf("%s: hit on line %h not answered within %0d cycles", name, held_line, ANSWER_LIMIT));
      end
      $display("BENCH %s: new line %0s, hit %0s", name, read_open(read) ? "unanswered" :
        reads_poisoned > poisoned ? "answered poisoned" : "answered", read_open(hit) ? "unanswered" : "answered");

      if (read_open(read) || read_open(hit)) begin
        settle_fault_stop(name);
        return;
      end

      // Wait until each entry, after its repeats, has left SETTLE on the refill of a settle read of a new generation
      do begin
        wait_cycles(1);
        every_entry = 1;
        foreach (lines[index]) every_entry &= settled(lines[index]);
      end while (!every_entry && cycle < fault_end + ANSWER_LIMIT);
      foreach (lines[index]) begin
        reads_of(lines[index], found);
        if (found.size() == 0) continue;
        last = found[found.size() - 1];
        if (!settled(lines[index])) begin
          fail($sformatf("%s: entry %0d ended with read %02h of line %h %0d cycles after the fault ended, %s", name,
            last.entry(), last.txn, lines[index], cycle - fault_end,
            "expected a settle read of a new generation answered in time"));
        end
      end
      $display("BENCH %s: every entry free %0d cycles after the fault ended", name, cycle - fault_end);
      wait_idle({name, ": entries after the fault"}, 2000);

      // Check one timeout per miss and one fatal event per dropped head, with the first of them recorded
      dropped = refill_heads_dropped - dropped;
      $display("BENCH %s: %0d refill heads dropped", name, dropped);
      count_event(COUNT_FATAL, misses + dropped);
      check_counts({name, ": timeouts and dropped refill heads"});
      read_register(REG_ERROR_ADDRESS, value);
      if (lines.find_first_index(line) with (line[31:0] == value).size() == 0) begin
        fail($sformatf("%s: record address %08h names none of the missed lines", name, value));
      end else if (slow_node) begin
        check_record(6, value, 0, 0, -1, 8'h0, 0, {name, ": first timeout"});
      end else begin
        check_record(5, value, 0, 0, -1, syndrome, 4, {name, ": first dropped refill head"});
      end
      expect_register(REG_LINK_STATUS, 32'h10, {name, ": uncorrectable refill heads at the local port"});
      clear_log();

      // Every entry is in use again
      misses_take_every_entry(name, FIRST_SET + 16);
      check_counts({name, ": no event after the fault"});
      refill_delay_min = 20;
      refill_delay_max = 20;
    endtask

    // Eight misses and every refill head dropped until each entry has sent its 31st settle read
    task test_settle_refill_fault();
      settle_fault_run("settle_refill_fault", MISS_ENTRIES, 0, 40);
    endtask

    // A slow node holds every read until then, and the refill of each 31st settle read is dropped
    task test_settle_slow_node();
      settle_fault_run("settle_slow_node", MISS_ENTRIES, 1, 40);
    endtask

    // Input A with one miss, which leaves seven entries free
    task test_settle_refill_fault_one_entry();
      settle_fault_run("settle_refill_fault_one_entry", 1, 0, 40);
    endtask

    // Whether the entry of a line has left SETTLE on the refill of a settle read of a new generation
    function bit settled(input address_t address);
      sent_read found[$];
      reads_of(address, found);
      return found.size() > 0 && found[found.size() - 1].settle && !found[found.size() - 1].repeated &&
             found[found.size() - 1].answered && !checks.settle_refill_late(found[found.size() - 1]);
    endfunction

    // Eight misses of lines at eight nodes, each node holding every read, time out. Once an entry has sent three
    // to six settle reads, more for the later entries so that the nodes answer one after another, its node
    // answers all it holds in order, the owed read's refill intact, and every other refill head is dropped from
    // then on. The owed read's refill comes while a settle read is outstanding, so each entry sends one more new
    // generation, the owed read's own, before it repeats. When the fault ends every entry must return to use.
    task test_settle_late_owed_refill();
      localparam string NAME = "settle_late_owed_refill";
      localparam int TIMEOUT = 100;
      localparam int FIRST_SET = 100;
      localparam int FIRST_TAG = 800;
      localparam int FLIP_FIRST = HEAD_TXN_LSB + 1;
      localparam int FLIP_SECOND = HEAD_SOURCE_LSB + 4;
      read_expectation lost [MISS_ENTRIES];
      address_t lines [MISS_ENTRIES];
      node_t nodes [MISS_ENTRIES];
      bit released [MISS_ENTRIES];
      sent_read found[$];
      flit_t flips;
      longint start;
      int dropped;
      int waiting;
      bit every_entry;

      watchdog_cycles = cycle + 20000 + GENERATIONS * TIMEOUT * 2;
      configure_memory_map();
      write_register(REG_MISS_TIMEOUT, TIMEOUT);
      refill_delay_min = 2;
      refill_delay_max = 4;
      clear_log();

      // Hold every read at the node of each line, and drop the head of every refill not named otherwise
      flips = '0;
      flips[FLIP_FIRST] = 1;
      flips[FLIP_SECOND] = 1;
      foreach (lines[index]) begin
        lines[index] = line_for_controller(FIRST_SET + index, FIRST_TAG + index, index);
        nodes[index] = memory_node(lines[index], memory_select, memory_table);
        node_hold[nodes[index]] = 1;
        released[index] = 0;
      end
      if (node_hold.size() != MISS_ENTRIES) fail($sformatf("%s: the lines name %0d nodes", NAME, node_hold.size()));
      refill_head_fault = flips;
      dropped = refill_heads_dropped;
      $display("BENCH %s: %0d misses back to back, each node holding its reads", NAME, MISS_ENTRIES);
      foreach (lines[index]) begin
        lost[index] = issue_read(CORE_EAST, lines[index]);
        lost[index].poison = POISON_ALWAYS;
      end

      // Let each node answer once its entry has sent its settle reads, the owed read's refill intact
      start = cycle;
      do begin
        wait_cycles(1);
        waiting = 0;
        foreach (lines[index]) begin
          if (released[index]) continue;
          reads_of(lines[index], found);
          if (found.size() < 4 + index / 2) begin
            waiting++;
            continue;
          end
          foreach (memory_waiting[position]) begin
            if (memory_waiting[position].read == found[0]) begin
              memory_waiting[position].own_head_flips = 1;
              memory_waiting[position].head_flips = '0;
            end
          end
          node_hold[nodes[index]] = 0;
          released[index] = 1;
        end
      end while (waiting > 0 && cycle < start + 8 * (TIMEOUT + 20) + 400);
      if (waiting > 0) fail($sformatf("%s: %0d entries sent too few settle reads", NAME, waiting));
      wait_read(lost[MISS_ENTRIES - 1], {NAME, ": misses held"}, 100);

      // Wait until every entry has repeated a settle read
      start = cycle;
      do begin
        wait_cycles(1);
        every_entry = 1;
        foreach (lines[index]) begin
          reads_of(lines[index], found);
          if (found.size() < GENERATIONS + 2) every_entry = 0;
        end
      end while (!every_entry && cycle < start + (GENERATIONS + 2) * (TIMEOUT + 20));

      // Check that each entry stepped to the owed read's generation after its refill, and then repeated it
      foreach (lines[index]) begin
        reads_of(lines[index], found);
        if (found.size() < GENERATIONS + 2) begin
          fail($sformatf("%s: %0d reads of line %h, expected %0d", NAME, found.size(), lines[index], GENERATIONS + 2));
          continue;
        end
        if (index == 0) begin
          $display("BENCH %s: entry %0d, owed read %02h answered %0d cycles after settle read 3, reads %0d and %0d %s",
            NAME, found[0].entry(), found[0].txn, found[0].refill_cycle - found[3].cycle, GENERATIONS + 1,
            GENERATIONS + 2, $sformatf("%02h and %02h", found[GENERATIONS].txn, found[GENERATIONS + 1].txn));
        end
        if (!checks.refill_seen(found, 0, found[found.size() - 1], 0)) begin
          fail($sformatf("%s: the refill of owed read %02h did not surely come while a settle read was outstanding",
            NAME, found[0].txn));
        end
        if (found[GENERATIONS].txn != found[0].txn || found[GENERATIONS].repeated) begin
          fail($sformatf("%s: read %0d of line %h is %02h, expected a new generation with the owed read's id %02h",
            NAME, GENERATIONS + 1, lines[index], found[GENERATIONS].txn, found[0].txn));
        end
        if (!found[GENERATIONS + 1].repeated || found[GENERATIONS + 1].txn != found[0].txn) begin
          fail($sformatf("%s: read %0d of line %h is %02h, expected a repeat of %02h", NAME, GENERATIONS + 2,
            lines[index], found[GENERATIONS + 1].txn, found[0].txn));
        end
      end

      // End the fault, after which every entry must leave SETTLE on a settle read of a new generation
      $display("BENCH %s: fault ends", NAME);
      refill_head_fault = '0;
      start = cycle;
      do begin
        wait_cycles(1);
        every_entry = 1;
        foreach (lines[index]) every_entry &= settled(lines[index]);
      end while (!every_entry && cycle < start + 3 * TIMEOUT + 500);
      foreach (lines[index]) begin
        if (!settled(lines[index])) begin
          fail($sformatf("%s: entry of line %h did not end on the refill of a settle read of a new generation", NAME,
            lines[index]));
        end
      end
      $display("BENCH %s: every entry free %0d cycles after the fault ended", NAME, cycle - start);
      wait_idle({NAME, ": entries after the fault"}, 2000);
      count_event(COUNT_FATAL, MISS_ENTRIES + refill_heads_dropped - dropped);
      check_counts({NAME, ": timeouts and dropped refill heads"});
      clear_log();
      misses_take_every_entry(NAME, FIRST_SET + 16);
      check_counts({NAME, ": no event after the fault"});
      refill_delay_min = 20;
      refill_delay_max = 20;
    endtask

    // ------------------------------------------------------------------
    // Scrub queued ahead of a write

    // A read finds a correctable word and queues a scrub, and a writeback of the line with two flips in one word
    // follows on the same link, so that its data write reaches the way before the scrub's reread. The scrub must
    // not count a hard error for a line that it could not correct, and the line stays as written. In the first
    // rounds reads of two other lines just ahead of it, with their responses held on the stopped west link, keep
    // the scrub waiting while the record is cleared. In the last rounds it runs at once.
    task test_scrub_queued_write();
      localparam int POSITION = 21;
      address_t address;
      address_t others[2];
      read_expectation read;
      packet writeback;
      line_t stored;
      line_t uncorrectable;
      int set;

      watchdog_cycles = cycle + 30000;
      configure_memory_map();
      for (int round = 0; round < 7; round++) begin
        set = 140 + 3 * round;
        address = line_address(set, 5);
        others = '{line_address(set + 1, 5), line_address(set + 2, 5)};
        $display("BENCH scrub_queued_write: writeback queued %0d cycles after the read, %0s", round % 4,
          round < 3 ? "scrub held" : "scrub free to run");
        read_and_wait(CORE_WEST, address, "scrub queued write fill");
        if (round < 3) begin
          foreach (others[index]) read_and_wait(CORE_NORTH_WEST, others[index], "scrub queued write other lines");
        end
        clear_log();

        // Store a line with one flip in segment 0, word 0
        stored = flip_line_bit(new_line_value(address), 0, segment_position(0, POSITION));
        void'(issue_writeback(CORE_WEST, address, stored));
        wait_idle("writeback with one flip", 2000);
        count_event(COUNT_CORRECTED);
        check_record(4, address[31:0], 0, 0, -1, flip_syndrome(POSITION), 0, "incoming line with one flip");
        write_register(REG_ERROR_CLEAR, 32'h1);

        // Read it, which queues a scrub, and write it back on the same link with two flips in one word
        if (round < 3) begin
          drain_hold[PORT_WEST][1] = 1;
          foreach (others[index]) void'(issue_read(CORE_NORTH_WEST, others[index]));
        end
        uncorrectable = flip_line_bit(flip_line_bit(new_line_value(address), 1, segment_position(1, 10)), 1,
          segment_position(1, 40));
        read = issue_read(CORE_WEST, address, cycle + 2);
        read.exact = 1;
        read.exact_line = stored;
        writeback = issue_writeback(CORE_WEST, address, uncorrectable, cycle + 2 + round % 4);
        wait_cycles(80);
        if (read.request.sent_cycle.size() > 0 && writeback.sent_cycle.size() > 0) begin
          $display("BENCH scrub_queued_write: writeback head %0d cycles after the read head",
            writeback.sent_cycle[0] - read.request.sent_cycle[0]);
        end
        count_event(COUNT_CORRECTED);
        count_event(COUNT_UNCORRECTED);
        check_counts("read and uncorrectable writeback");
        check_record(1, {24'h0, 8'(set)}, 0, 0, -1, flip_syndrome(POSITION), 0, "read that queued the scrub");

        // Let the scrub run, which must log nothing for a reread that it cannot correct
        if (round < 3) begin
          write_register(REG_ERROR_CLEAR, 32'h1);
          drain_hold[PORT_WEST][1] = 0;
        end
        wait_idle("scrub after an uncorrectable writeback", 2000);
        wait_cycles(100);
        check_counts("scrub after an uncorrectable writeback");
        if (round < 3) expect_no_record("scrub after an uncorrectable writeback");
        expect_register(REG_SCRUB_DROPS, 32'h0, "no scrub lost");

        // The line stays as written, and a read of it counts one uncorrected error
        first_response_exact(CORE_WEST, address, uncorrectable);
        count_event(COUNT_UNCORRECTED);
        check_counts("read of the uncorrectable line after the scrub");
        clear_log();
      end
    endtask
  endclass

endpackage
