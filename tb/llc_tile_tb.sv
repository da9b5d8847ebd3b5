// LLC tile testbench
`timescale 1ns / 1ps

module llc_tile_tb;
  import llc_pkg::*;
  import llc_reference::*;
  import bench_env::*;
  import bench_scoreboard::*;
  import core_model::*;
  import bench_tests::*;

  // ------------------------------------------------------------------
  // Clocks and resets

  real cfg_period_ns;
  real cfg_phase_ns;
  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;
  logic [LINKS-1:0] neighbour_resets_n;
  logic [3:0] node_x;
  logic [3:0] node_y;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Register clock runs at its own period with an odd phase to the main clock
  initial begin
    cfg_period_ns = 10.0;
    cfg_phase_ns = 3.3;
    void'($value$plusargs("cfg_phase_ns=%f", cfg_phase_ns));
    cfg_clk = 0;
    #(cfg_phase_ns);
    forever #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
  end

  // Drive the reset pins as the test program asks
  assign rst_n = main_reset_n;
  assign cfg_rst_n = port_reset_n;
  assign neighbour_resets_n = neighbour_reset_n;

  // Step the test program a tenth of a period after each falling edge, so that what it
  // changes is seen at the next edge by the design and by the link models alike
  initial begin
    forever begin
      @(negedge clk);
      #(period_ns / 10.0);
      ->tick;
    end
  end

  initial begin
    forever begin
      @(negedge cfg_clk);
      #(cfg_period_ns / 10.0);
      ->register_tick;
    end
  end

  // Count cycles and follow the main reset pin
  int reset_low_cycles;

  always @(posedge clk) begin
    cycle++;
    tile_reset_pin = rst_n;
    if (!rst_n) begin
      reset_low_cycles++;
      tile_in_reset = reset_low_cycles >= 3;
    end else begin
      if (reset_low_cycles > 0) begin
        tile_release_cycle = cycle - 1;
      end
      reset_low_cycles = 0;
      tile_in_reset = 0;
    end
  end

  // ------------------------------------------------------------------
  // Design and its surroundings

  logic [LINKS-1:0][FLIT_WIDTH-1:0] in_flit;
  logic [LINKS-1:0] in_valid;
  logic [LINKS-1:0] in_vc;
  logic [LINKS-1:0] in_head;
  logic [LINKS-1:0] in_tail;
  logic [LINKS-1:0] in_parity;
  logic [LINKS-1:0][1:0] in_credit;
  logic [LINKS-1:0] in_credit_parity;
  logic [LINKS-1:0][FLIT_WIDTH-1:0] out_flit;
  logic [LINKS-1:0] out_valid;
  logic [LINKS-1:0] out_vc;
  logic [LINKS-1:0] out_head;
  logic [LINKS-1:0] out_tail;
  logic [LINKS-1:0] out_parity;
  logic [LINKS-1:0][1:0] out_credit;
  logic [LINKS-1:0] out_credit_parity;

  logic cfg_req;
  logic cfg_we;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  llc_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .node_x(node_x),
    .node_y(node_y),
    .north_in_flit(in_flit[PORT_NORTH]),
    .north_in_valid(in_valid[PORT_NORTH]),
    .north_in_vc(in_vc[PORT_NORTH]),
    .north_in_head(in_head[PORT_NORTH]),
    .north_in_tail(in_tail[PORT_NORTH]),
    .north_in_parity(in_parity[PORT_NORTH]),
    .north_in_credit(in_credit[PORT_NORTH]),
    .north_in_credit_parity(in_credit_parity[PORT_NORTH]),
    .north_out_flit(out_flit[PORT_NORTH]),
    .north_out_valid(out_valid[PORT_NORTH]),
    .north_out_vc(out_vc[PORT_NORTH]),
    .north_out_head(out_head[PORT_NORTH]),
    .north_out_tail(out_tail[PORT_NORTH]),
    .north_out_parity(out_parity[PORT_NORTH]),
    .north_out_credit(out_credit[PORT_NORTH]),
    .north_out_credit_parity(out_credit_parity[PORT_NORTH]),
    .south_in_flit(in_flit[PORT_SOUTH]),
    .south_in_valid(in_valid[PORT_SOUTH]),
    .south_in_vc(in_vc[PORT_SOUTH]),
    .south_in_head(in_head[PORT_SOUTH]),
    .south_in_tail(in_tail[PORT_SOUTH]),
    .south_in_parity(in_parity[PORT_SOUTH]),
    .south_in_credit(in_credit[PORT_SOUTH]),
    .south_in_credit_parity(in_credit_parity[PORT_SOUTH]),
    .south_out_flit(out_flit[PORT_SOUTH]),
    .south_out_valid(out_valid[PORT_SOUTH]),
    .south_out_vc(out_vc[PORT_SOUTH]),
    .south_out_head(out_head[PORT_SOUTH]),
    .south_out_tail(out_tail[PORT_SOUTH]),
    .south_out_parity(out_parity[PORT_SOUTH]),
    .south_out_credit(out_credit[PORT_SOUTH]),
    .south_out_credit_parity(out_credit_parity[PORT_SOUTH]),
    .east_in_flit(in_flit[PORT_EAST]),
    .east_in_valid(in_valid[PORT_EAST]),
    .east_in_vc(in_vc[PORT_EAST]),
    .east_in_head(in_head[PORT_EAST]),
    .east_in_tail(in_tail[PORT_EAST]),
    .east_in_parity(in_parity[PORT_EAST]),
    .east_in_credit(in_credit[PORT_EAST]),
    .east_in_credit_parity(in_credit_parity[PORT_EAST]),
    .east_out_flit(out_flit[PORT_EAST]),
    .east_out_valid(out_valid[PORT_EAST]),
    .east_out_vc(out_vc[PORT_EAST]),
    .east_out_head(out_head[PORT_EAST]),
    .east_out_tail(out_tail[PORT_EAST]),
    .east_out_parity(out_parity[PORT_EAST]),
    .east_out_credit(out_credit[PORT_EAST]),
    .east_out_credit_parity(out_credit_parity[PORT_EAST]),
    .west_in_flit(in_flit[PORT_WEST]),
    .west_in_valid(in_valid[PORT_WEST]),
    .west_in_vc(in_vc[PORT_WEST]),
    .west_in_head(in_head[PORT_WEST]),
    .west_in_tail(in_tail[PORT_WEST]),
    .west_in_parity(in_parity[PORT_WEST]),
    .west_in_credit(in_credit[PORT_WEST]),
    .west_in_credit_parity(in_credit_parity[PORT_WEST]),
    .west_out_flit(out_flit[PORT_WEST]),
    .west_out_valid(out_valid[PORT_WEST]),
    .west_out_vc(out_vc[PORT_WEST]),
    .west_out_head(out_head[PORT_WEST]),
    .west_out_tail(out_tail[PORT_WEST]),
    .west_out_parity(out_parity[PORT_WEST]),
    .west_out_credit(out_credit[PORT_WEST]),
    .west_out_credit_parity(out_credit_parity[PORT_WEST]),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  for (genvar port = 0; port < LINKS; port++) begin : neighbour
    link_neighbour #(.PORT(port)) link (
      .clk(clk),
      .reset_n(neighbour_resets_n[port]),
      .tile_flit(out_flit[port]),
      .tile_valid(out_valid[port]),
      .tile_vc(out_vc[port]),
      .tile_head(out_head[port]),
      .tile_tail(out_tail[port]),
      .tile_parity(out_parity[port]),
      .tile_credit(out_credit[port]),
      .tile_credit_parity(out_credit_parity[port]),
      .flit(in_flit[port]),
      .valid(in_valid[port]),
      .vc(in_vc[port]),
      .head(in_head[port]),
      .tail(in_tail[port]),
      .parity(in_parity[port]),
      .credit(in_credit[port]),
      .credit_parity(in_credit_parity[port])
    );
  end

  memory_controllers memory (
    .clk(clk)
  );

  register_driver registers (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .rst_n(rst_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  // ------------------------------------------------------------------
  // Run

  test_suite suite;
  string test_name;
  int seed;
  int tile_x;
  int tile_y;

  initial begin
    int model_failures;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    cycle = 0;
    failures = 0;
    checks_armed = 0;
    tile_in_reset = 1;
    tile_release_cycle = 0;
    reset_low_cycles = 0;
    watchdog_cycles = 200000;
    // Place the tile at (3, 4) unless a run names another inner position of the mesh
    if (!$value$plusargs("tile_x=%d", tile_x)) tile_x = 3;
    if (!$value$plusargs("tile_y=%d", tile_y)) tile_y = 4;
    tile_node = make_node(tile_x, tile_y);
    node_x = tile_node[3:0];
    node_y = tile_node[7:4];
    scan_en = 0;
    scan_in = '0;
    memory_select = 14;
    memory_table = '0;
    timeouts_seen = 0;
    reset_knobs();
    reset_requesters();
    main_reset_n = 0;
    port_reset_n = 0;
    neighbour_reset_n = '0;
    suite = new();
    $display("BENCH test %s seed %0d clock %0.3f ns, tile at node %02h", test_name, seed, period_ns, tile_node);

    // Check the model's code against the column rule before using it
    model_failures = self_test();
    if (COLUMN_TABLE !== WORD_COLUMN) model_failures++;
    if (model_failures != 0) fail($sformatf("reference model self-test failed %0d checks", model_failures));

    // Arm the checks once the reset has acted, hold both resets for six register clock periods,
    // then leave reset and wait for the tag sweep
    suite.wait_cycles(8);
    checks_armed = 1;
    suite.wait_cycles(52);
    port_reset_n = 1;
    suite.wait_cycles(1);
    main_reset_n = 1;
    neighbour_reset_n = '1;
    suite.wait_for_sweep();

    suite.run_list(test_name);
    finish_run();
  end

  // Stop a run that hangs
  initial begin
    forever begin
      repeat (100) @(negedge clk);
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
        finish_run();
      end
    end
  end

  task automatic finish_run();
    report_open("end of test");
    if (reads_completed != reads_issued || passes_completed != passes_issued) begin
      fail($sformatf("%0d of %0d reads and %0d of %0d pass-through packets completed", reads_completed, reads_issued,
        passes_completed, passes_issued));
    end
    $display("BENCH %0d reads, %0d poisoned, %0d writebacks, %0d memory reads, %0d memory writebacks, %0d refills, %0d pass-through, %0d register accesses",
      reads_completed, reads_poisoned, writebacks_issued, memory_reads, memory_writebacks, refills_sent,
      passes_completed, register_accesses);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", failures);
    end
    $finish;
  endtask

endmodule
