// Data bank testbench

`timescale 1ns/1ps

module data_bank_tb;
  import llc_pkg::*;

  localparam int TEST_SETS = 12;
  localparam int RANDOM_OPERATIONS = 3000;

  logic clk = 1'b0;
  logic read_enable;
  logic [2:0] read_way;
  logic [SET_WIDTH-1:0] read_set;
  logic write_enable;
  logic [2:0] write_way;
  logic [SET_WIDTH-1:0] write_set;
  logic [LINE_WIDTH-1:0] write_line;
  logic [LINE_WIDTH-1:0] read_line;

  logic [LINE_WIDTH-1:0] stored [WAYS][SETS];
  logic [SET_WIDTH-1:0] test_set [TEST_SETS];

  logic expect_read;
  logic [LINE_WIDTH-1:0] expected_line;
  int errors = 0;
  int reads_checked = 0;
  int idle_checked = 0;
  int unknown_idle_outputs = 0;
  logic four_state;

  data_bank dut (
    .clk(clk),
    .read_enable(read_enable),
    .read_way(read_way),
    .read_set(read_set),
    .write_enable(write_enable),
    .write_way(write_way),
    .write_set(write_set),
    .write_line(write_line),
    .read_line(read_line)
  );

  always #0.5 clk = ~clk;

  // Stop a hung run
  initial begin
    #200000;
    $display("BENCH FAIL watchdog expired");
    $finish;
  end

  function automatic logic [LINE_WIDTH-1:0] random_line();
    for (int chunk = 0; chunk < LINE_WIDTH / 32; chunk++) begin
      random_line[32*chunk +: 32] = $urandom;
    end
  endfunction

  // Drive one command from the caller's flops
  task automatic idle_cycle();
    @(posedge clk);
    read_enable <= 1'b0;
    write_enable <= 1'b0;
    read_way <= 3'($urandom);
    read_set <= 8'($urandom);
    write_way <= 3'($urandom);
    write_set <= 8'($urandom);
    write_line <= random_line();
  endtask

  task automatic write_cycle(input int way, input int set, input logic [LINE_WIDTH-1:0] line);
    @(posedge clk);
    read_enable <= 1'b0;
    write_enable <= 1'b1;
    write_way <= 3'(way);
    write_set <= 8'(set);
    write_line <= line;
    read_way <= 3'($urandom);
    read_set <= 8'($urandom);
  endtask

  task automatic read_cycle(input int way, input int set);
    @(posedge clk);
    read_enable <= 1'b1;
    write_enable <= 1'b0;
    read_way <= 3'(way);
    read_set <= 8'(set);
    write_way <= 3'($urandom);
    write_set <= 8'($urandom);
    write_line <= random_line();
  endtask

  // Compare the read data in the cycle after each command
  always @(posedge clk) begin
    #0.1;
    if (expect_read) begin
      reads_checked++;
      if (read_line !== expected_line) begin
        errors++;
        if (errors < 10) begin
          $display("BENCH FAIL read data mismatch at %0t: got %h expected %h", $time, read_line, expected_line);
        end
      end
    end else if (read_enable !== 1'bx) begin
      idle_checked++;
      if (read_line !== '0) begin
        errors++;
        if (errors < 10) begin
          $display("BENCH FAIL idle read bus not zero at %0t: %h", $time, read_line);
        end
      end
    end
  end

  // Follow the commands at the capture edge
  always @(posedge clk) begin
    expect_read <= read_enable === 1'b1;
    if (read_enable === 1'b1) begin
      expected_line <= stored[read_way][read_set];
    end
    if (write_enable === 1'b1) begin
      stored[write_way][write_set] <= write_line;
    end
  end

  // Count idle macros whose outputs are unknown, so that a four-state run
  // shows that it exercised the hazard
  always @(posedge clk) begin
    #0.1;
    if (four_state && $isunknown(dut.data_macro[15].u_sram.u_macro.rd_out) &&
        $isunknown(dut.data_macro[0].u_sram.u_macro.rd_out)) begin
      unknown_idle_outputs++;
    end
  end

  // Check where each line was stored: way w in data macros 2w and 2w+1,
  // check bytes at {way, set} with bits 38 to 32 zero
  event check_layout;
  int layout_errors = 0;
  int layout_checks = 0;

  for (genvar macro = 0; macro < 2 * WAYS; macro++) begin : data_layout
    always @(check_layout) begin
      logic [LINE_WIDTH-1:0] line;
      logic [255:0] expected;
      for (int index = 0; index < TEST_SETS; index++) begin
        line = stored[macro / 2][test_set[index]];
        expected = {line[FLIT_WIDTH*(2*(macro % 2) + 1) +: 128], line[FLIT_WIDTH*(2*(macro % 2)) +: 128]};
        layout_checks++;
        if (dut.data_macro[macro].u_sram.u_macro.memory[test_set[index]] !== expected) begin
          layout_errors++;
        end
      end
    end
  end

  for (genvar macro = 0; macro < 2; macro++) begin : check_layout_macro
    always @(check_layout) begin
      logic [LINE_WIDTH-1:0] line;
      logic [38:0] expected;
      for (int index = 0; index < TEST_SETS; index++) begin
        for (int way = 0; way < WAYS; way++) begin
          line = stored[way][test_set[index]];
          expected = {7'd0, line[FLIT_WIDTH*(2*macro + 1) + CHECK_BASE +: 16], line[FLIT_WIDTH*(2*macro) + CHECK_BASE +: 16]};
          layout_checks++;
          if (dut.check_macro[macro].u_sram.u_macro.memory[{3'(way), test_set[index]}] !== expected) begin
            layout_errors++;
          end
        end
      end
    end
  end

  initial begin
    logic probe;
    int way;
    int set;
    probe = 1'bx;
    four_state = $isunknown(probe);
    read_enable = 1'b0;
    write_enable = 1'b0;
    read_way = '0;
    read_set = '0;
    write_way = '0;
    write_set = '0;
    write_line = '0;
    expect_read = 1'b0;
    test_set[0] = 8'd0;
    test_set[1] = 8'd255;
    for (int index = 2; index < TEST_SETS; index++) begin
      test_set[index] = 8'($urandom);
    end
    $display("data_bank_tb: %s simulator", four_state ? "four-state" : "two-state");
    repeat (3) idle_cycle();

    // Fill every way of the test sets
    $display("data_bank_tb: writing %0d ways by %0d sets", WAYS, TEST_SETS);
    for (int index = 0; index < TEST_SETS; index++) begin
      for (int w = 0; w < WAYS; w++) begin
        write_cycle(w, test_set[index], random_line());
      end
    end

    // Check the macro contents
    repeat (2) idle_cycle();
    -> check_layout;
    #0.01;
    $display("data_bank_tb: %0d macro words checked, %0d misplaced", layout_checks, layout_errors);
    if (layout_errors != 0 || layout_checks != 2 * WAYS * TEST_SETS + 2 * WAYS * TEST_SETS) begin
      $display("BENCH FAIL lines stored in the wrong macros or words");
      errors++;
    end

    // Read every way back, with idle cycles between some reads
    $display("data_bank_tb: reading every way back");
    for (int index = 0; index < TEST_SETS; index++) begin
      for (int w = 0; w < WAYS; w++) begin
        read_cycle(w, test_set[index]);
        if ($urandom_range(3) == 0) begin
          idle_cycle();
        end
      end
    end

    // Overwrite a line with one that has fewer ones, so an ORed write shows
    $display("data_bank_tb: overwriting lines");
    for (int w = 0; w < WAYS; w++) begin
      write_cycle(w, test_set[0], '1);
      write_cycle(w, test_set[0], random_line() & random_line());
      read_cycle(w, test_set[0]);
    end

    // Mix writes, reads and idle cycles
    $display("data_bank_tb: %0d random operations", RANDOM_OPERATIONS);
    for (int operation = 0; operation < RANDOM_OPERATIONS; operation++) begin
      way = $urandom_range(WAYS - 1);
      set = test_set[$urandom_range(TEST_SETS - 1)];
      case ($urandom_range(2))
        0: write_cycle(way, set, random_line());
        1: read_cycle(way, set);
        default: idle_cycle();
      endcase
    end
    repeat (3) idle_cycle();

    $display("data_bank_tb: %0d reads and %0d idle cycles checked, %0d cycles with unknown idle macro outputs",
             reads_checked, idle_checked, unknown_idle_outputs);
    if (reads_checked < 1000) begin
      $display("BENCH FAIL too few reads checked");
      errors++;
    end
    if (four_state && unknown_idle_outputs < 1000) begin
      $display("BENCH FAIL idle macro outputs were not unknown, the hazard was not exercised");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
