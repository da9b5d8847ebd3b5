// Four-state reset check
`timescale 1ns / 1ps

module four_state_tb;
  import llc_pkg::*;

  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Idle link inputs
  logic [FLIT_WIDTH-1:0] in_flit [LINKS];
  logic [LINKS-1:0] in_valid;
  logic [LINKS-1:0] in_vc;
  logic [LINKS-1:0] in_head;
  logic [LINKS-1:0] in_tail;
  logic [LINKS-1:0] in_parity;
  logic [1:0] in_credit [LINKS];
  logic [LINKS-1:0] in_credit_parity;

  // Link outputs
  logic [FLIT_WIDTH-1:0] out_flit [LINKS];
  logic [LINKS-1:0] out_valid;
  logic [LINKS-1:0] out_vc;
  logic [LINKS-1:0] out_head;
  logic [LINKS-1:0] out_tail;
  logic [LINKS-1:0] out_parity;
  logic [1:0] out_credit [LINKS];
  logic [LINKS-1:0] out_credit_parity;

  // Register port
  logic cfg_req;
  logic cfg_we;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  int failures;
  int checked_cycles;
  bit checking;
  string phase;

  initial begin
    clk = 0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    cfg_clk = 0;
    #3.3;
    forever #5.0 cfg_clk = ~cfg_clk;
  end

  initial begin
    for (int link = 0; link < LINKS; link++) begin
      in_flit[link] = '0;
      in_valid[link] = 1'b0;
      in_vc[link] = 1'b0;
      in_head[link] = 1'b0;
      in_tail[link] = 1'b0;
      in_parity[link] = 1'b0;
      in_credit[link] = 2'b00;
      in_credit_parity[link] = 1'b0;
    end
  end

  llc_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .node_x(4'd3),
    .node_y(4'd4),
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

  // Check the control outputs at every main clock edge while checking is on
  function automatic bit unknown(input logic [31:0] value);
    return $isunknown(value);
  endfunction

  always @(posedge clk) begin
    if (checking) begin
      checked_cycles++;
      for (int link = 0; link < LINKS; link++) begin
        if (unknown({out_valid[link], out_vc[link], out_head[link], out_tail[link],
                     out_parity[link], out_credit[link], out_credit_parity[link]})) begin
          failures++;
          if (failures <= 10) begin
            $display("four_state: FAIL %s: link %0d control unknown at %0t (valid %b vc %b head %b tail %b parity %b credit %b credit_parity %b)",
                     phase, link, $time, out_valid[link], out_vc[link], out_head[link], out_tail[link],
                     out_parity[link], out_credit[link], out_credit_parity[link]);
          end
        end
      end
      if (unknown({cfg_ack, scan_out})) begin
        failures++;
        if (failures <= 10) begin
          $display("four_state: FAIL %s: cfg_ack %b or scan_out %h unknown at %0t", phase, cfg_ack, scan_out, $time);
        end
      end
      if (cfg_ack === 1'b1 && unknown(cfg_rdata)) begin
        failures++;
        if (failures <= 10) begin
          $display("four_state: FAIL %s: cfg_rdata %h unknown with cfg_ack high at %0t", phase, cfg_rdata, $time);
        end
      end
    end
  end

  // Read one register through the four-phase handshake
  task automatic read_register(input logic [7:0] address);
    @(posedge cfg_clk);
    cfg_addr <= address;
    cfg_we <= 1'b0;
    cfg_req <= 1'b1;
    wait (cfg_ack === 1'b1);
    @(posedge cfg_clk);
    cfg_req <= 1'b0;
    wait (cfg_ack === 1'b0);
  endtask

  // Check a stretch of cycles after a reset ends
  task automatic check_after(input string name, input int cycles);
    phase = name;
    repeat (4) @(posedge clk);
    checking = 1'b1;
    repeat (cycles) @(posedge clk);
    read_register(8'h00);
    repeat (20) @(posedge clk);
    checking = 1'b0;
    $display("four_state: %s checked", name);
  endtask

  initial begin
    failures = 0;
    checked_cycles = 0;
    checking = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = 8'h00;
    cfg_wdata = 32'h0;

    // Both resets from power-up, through the tag sweep
    // Each reset changes after the clock edge that it follows, as a flop would
    // drive it.
    rst_n <= 1'b0;
    cfg_rst_n <= 1'b0;
    repeat (20) @(posedge cfg_clk);
    rst_n <= 1'b1;
    cfg_rst_n <= 1'b1;
    check_after("power-up reset", 400);

    // Main reset alone
    rst_n <= 1'b0;
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    check_after("main reset alone", 400);

    // Register-port reset alone
    cfg_rst_n <= 1'b0;
    repeat (3) @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
    check_after("register-port reset alone", 50);

    if (checked_cycles == 0) begin
      $display("four_state: FAIL no cycle was checked");
      failures++;
    end
    if (failures == 0) begin
      $display("four_state: PASS, %0d cycles checked", checked_cycles);
    end else begin
      $display("four_state: FAIL, %0d unknown control outputs in %0d cycles", failures, checked_cycles);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("four_state: FAIL watchdog");
    $finish;
  end
endmodule
