// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;
  import llc_pkg::*;

  localparam realtime PERIOD = 10.0;

  logic clk;
  logic rst_n;
  logic cfg_rst_n;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Chain lengths, inversions and taps on every chain element
  `include "scan_chains.svh"

  // Drive both clocks from one source, as the tester does in shift
  llc_tile dut (
    .clk(clk),
    .cfg_clk(clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .node_x(4'd0),
    .node_y(4'd0),
    .north_in_flit('0),
    .north_in_valid(1'b0),
    .north_in_vc(1'b0),
    .north_in_head(1'b0),
    .north_in_tail(1'b0),
    .north_in_parity(1'b0),
    .north_in_credit(2'b00),
    .north_in_credit_parity(1'b0),
    .south_in_flit('0),
    .south_in_valid(1'b0),
    .south_in_vc(1'b0),
    .south_in_head(1'b0),
    .south_in_tail(1'b0),
    .south_in_parity(1'b0),
    .south_in_credit(2'b00),
    .south_in_credit_parity(1'b0),
    .east_in_flit('0),
    .east_in_valid(1'b0),
    .east_in_vc(1'b0),
    .east_in_head(1'b0),
    .east_in_tail(1'b0),
    .east_in_parity(1'b0),
    .east_in_credit(2'b00),
    .east_in_credit_parity(1'b0),
    .west_in_flit('0),
    .west_in_valid(1'b0),
    .west_in_vc(1'b0),
    .west_in_head(1'b0),
    .west_in_tail(1'b0),
    .west_in_parity(1'b0),
    .west_in_credit(2'b00),
    .west_in_credit_parity(1'b0),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr(8'd0),
    .cfg_wdata(32'd0)
  );

  // Bits shifted in, newest in bit 0, and which of them are defined
  logic [DEPTH-1:0] history [CHAIN_COUNT];
  logic [DEPTH-1:0] known [CHAIN_COUNT];

  // Values that each flop has been checked to hold
  logic [DEPTH-1:0] held_zero [CHAIN_COUNT];
  logic [DEPTH-1:0] held_one [CHAIN_COUNT];

  int cycle;
  int failures;
  int chain_failures [CHAIN_COUNT];
  int checked_bits;

  // Compare every flop, latch and scan output with the table's prediction
  // Flop j of a chain, counted from scan_in, holds the bit shifted in j + 1
  // edges ago, inverted once for each inverting element up to and including it.
  task automatic check_chains(string pattern);
    logic [DEPTH-1:0] expected;
    logic [DEPTH-1:0] seen;
    logic [DEPTH-1:0] mask;
    logic want;
    int last;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      expected = history[chain] ^ flop_parity[chain];
      seen = flop_values(chain);
      mask = known[chain] & ((DEPTH'(1) << flop_count[chain]) - 1);
      if (((seen ^ expected) & mask) !== '0) begin
        for (int flop = 0; flop < flop_count[chain]; flop++) begin
          if (mask[flop] && seen[flop] !== expected[flop]) begin
            report(chain, pattern, flop_label[chain * DEPTH + flop], expected[flop], seen[flop]);
          end
        end
      end
      checked_bits += $countones(mask);
      held_zero[chain] |= ~expected & mask;
      held_one[chain] |= expected & mask;
      last = flop_count[chain] - 1;
      if (known[chain][last]) begin
        want = expected[last];
        if (scan_out[chain] !== want) begin
          report(chain, pattern, $sformatf("scan_out[%0d]", chain), want, scan_out[chain]);
        end
        checked_bits++;
      end
    end
    for (int latch = 0; latch < LATCH_COUNT; latch++) begin
      int chain;
      int source;
      chain = latch_chain[latch];
      source = latch_source[latch] < 0 ? 0 : latch_source[latch];
      if (known[chain][source]) begin
        want = history[chain][source] ^ latch_parity[latch];
        if (latch_value(latch) !== want) begin
          report(chain, pattern, latch_label[latch], want, latch_value(latch));
        end
        checked_bits++;
      end
    end
  endtask

  // Print the first mismatch of each chain and pattern, count the rest
  string reported [CHAIN_COUNT];
  string first_failure;

  task automatic report(int chain, string pattern, string where, logic want, logic got);
    failures++;
    chain_failures[chain]++;
    if (first_failure == "") begin
      first_failure = $sformatf("chain %0d %s after cycle %0d", chain, where, cycle);
    end
    if (reported[chain] != pattern) begin
      reported[chain] = pattern;
      $display("scan_shift: chain %0d mismatch: %s is %b after cycle %0d (%s pattern), expected %b",
               chain, where, got, cycle, pattern, want);
      $fflush;
    end
  endtask

  // Shift one bit into every chain, then check in the low phase
  // The lockup latches are transparent while their clock is low, so each
  // then shows the output of the flop before it.
  task automatic shift(logic [SCAN_CHAINS-1:0] bits, string pattern);
    scan_in = bits;
    #(PERIOD / 4);
    clk = 1'b1;
    #(PERIOD / 2);
    clk = 1'b0;
    cycle++;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      history[chain] = {history[chain][DEPTH-2:0], bits[chain]};
      known[chain] = {known[chain][DEPTH-2:0], 1'b1};
    end
    #(PERIOD / 4);
    check_chains(pattern);
    if (cycle % 250 == 0) begin
      $display("scan_shift: cycle %0d, %0d bits checked", cycle, checked_bits);
      $fflush;
    end
  endtask

  // Summarize a pattern chain by chain
  int pattern_start [CHAIN_COUNT];

  task automatic start_pattern(string pattern, int cycles, string resets);
    $display("scan_shift: %s pattern, %0d cycles, resets %s", pattern, cycles, resets);
    $fflush;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      pattern_start[chain] = chain_failures[chain];
    end
  endtask

  task automatic summarize(string pattern);
    int mismatched;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      mismatched = chain_failures[chain] - pattern_start[chain];
      if (mismatched == 0) begin
        $display("scan_shift: chain %0d, %s pattern: %0d flops passed", chain, pattern, flop_count[chain]);
      end else begin
        $display("scan_shift: chain %0d, %s pattern: %0d flops, %0d mismatched bits", chain, pattern,
                 flop_count[chain], mismatched);
      end
    end
    $fflush;
  endtask

  int longest;
  int cycles;
  int seed;
  logic [SCAN_CHAINS-1:0] bits;

  initial begin
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      history[chain] = 'x;
      known[chain] = '0;
      held_zero[chain] = '0;
      held_one[chain] = '0;
    end
    if (CHAIN_COUNT != SCAN_CHAINS) begin
      $display("scan_shift: shift failed, the table has %0d chains, the tile %0d", CHAIN_COUNT, SCAN_CHAINS);
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      longest = flop_count[chain] > longest ? flop_count[chain] : longest;
    end
    #(PERIOD);

    // Walk a single one through every chain with the resets asserted
    // Every reset is synchronous and enters through D, so its level must not
    // disturb the shift.
    cycles = longest + 16;
    start_pattern("walking", cycles, "asserted");
    for (int step = 0; step < cycles; step++) begin
      shift({SCAN_CHAINS{step == 0}}, "walking");
    end
    summarize("walking");

    // Shift random bits with the resets released
    // Flip each input with a probability of 1/8, because at 1/2 the whole
    // tile toggles every cycle and the run takes twice as long. Every flop
    // must still have held both values by the end.
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cycles = longest + 64;
    start_pattern("random", cycles, "released");
    seed = 1;
    bits = '0;
    for (int step = 0; step < cycles; step++) begin
      bits ^= SCAN_CHAINS'($random(seed) & $random(seed) & $random(seed));
      shift(bits, "random");
    end
    summarize("random");

    // Check that every flop has held both values
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int flop = 0; flop < flop_count[chain]; flop++) begin
        if (!(held_zero[chain][flop] && held_one[chain][flop])) begin
          failures++;
          chain_failures[chain]++;
          if (first_failure == "") begin
            first_failure = $sformatf("chain %0d %s never held %0d", chain,
                                      flop_label[chain * DEPTH + flop], held_one[chain][flop] ? 0 : 1);
          end
          $display("scan_shift: chain %0d mismatch: %s never held %0d", chain,
                   flop_label[chain * DEPTH + flop], held_one[chain][flop] ? 0 : 1);
        end
      end
    end

    if (failures == 0 && checked_bits > 0) begin
      $display("scan_shift: shift passed, %0d bits checked in %0d cycles", checked_bits, cycle);
    end else begin
      $display("scan_shift: shift failed, %0d of %0d checked bits mismatched, first at %s",
               failures, checked_bits, first_failure);
    end
    $finish;
  end

endmodule
