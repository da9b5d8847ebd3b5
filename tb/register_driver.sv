// Register port master
`timescale 1ns / 1ps

module register_driver
  import bench_env::*;
(
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic rst_n,
  output logic cfg_req,
  output logic cfg_we,
  output logic [7:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic cfg_ack,
  input  logic [31:0] cfg_rdata
);

  // Register clock cycles to wait for each phase of the handshake
  int ack_timeout;
  bit busy;
  bit previous_request;
  int main_reset_cycles;
  int port_reset_cycles;

  initial begin
    ack_timeout = 100;
    request_hold_cycles = 0;
    request_acknowledged = 0;
    forced_request = 0;
    forced_address = 8'h00;
    forced_data = 32'h0;
    busy = 0;
    previous_request = 0;
    main_reset_cycles = 0;
    port_reset_cycles = 0;
    cfg_req = 0;
    cfg_we = 0;
    cfg_addr = 8'h00;
    cfg_wdata = 32'h0;
  end

  // Drive junk on the held fields while idle
  task automatic idle_fields();
    cfg_we <= 1'($urandom);
    cfg_addr <= 8'($urandom);
    cfg_wdata <= $urandom;
  endtask

  // One four-phase access, with completed low if a register-port reset cut it off
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit completed);
    int waited;
    bit reset_during_hold;
    completed = 0;
    read_data = 32'h0;
    @(negedge cfg_clk);
    if (!cfg_rst_n) return;
    busy = 1;
    cfg_addr <= address;
    cfg_we <= write;
    cfg_wdata <= data;
    cfg_req <= 1;

    // Wait for the acknowledge
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_rst_n && cfg_ack !== 1'b1 && (waited < ack_timeout || !rst_n));
    if (!cfg_rst_n) begin
      cfg_req <= 0;
      busy = 0;
      return;
    end
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("register %s of %02h got no acknowledge", write ? "write" : "read", address));
      cfg_req <= 0;
      busy = 0;
      return;
    end
    read_data = cfg_rdata;
    request_acknowledged = 1;
    if (!write && $isunknown(cfg_rdata)) begin
      fail($sformatf("register read of %02h returned unknown bits", address));
    end

    // Hold the request a while after the acknowledge, which must then stay up with the same read data
    reset_during_hold = 0;
    for (int held = 0; held < request_hold_cycles && cfg_rst_n; held++) begin
      @(negedge cfg_clk);
      if (!rst_n) reset_during_hold = 1;
      if (!reset_during_hold && cfg_rst_n && cfg_ack !== 1'b1) begin
        fail($sformatf("acknowledge of %02h fell while the request was held", address));
      end
      if (!reset_during_hold && !write && cfg_rdata !== read_data) begin
        fail($sformatf("read data of %02h changed while the request was held", address));
      end
    end
    cfg_req <= 0;
    idle_fields();

    // Wait for the acknowledge to fall
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (cfg_ack === 1'b1 && cfg_rdata !== read_data && !write) begin
        fail($sformatf("read data of %02h changed while acknowledged", address));
      end
    end while (cfg_rst_n && cfg_ack !== 1'b0 && (waited < ack_timeout || !rst_n));
    if (cfg_rst_n && cfg_ack !== 1'b0) begin
      fail($sformatf("acknowledge of %02h never fell", address));
    end
    busy = 0;
    completed = cfg_rst_n;
    register_accesses++;
  endtask

  // Carry out queued accesses one at a time, in order
  initial begin
    logic [31:0] read_data;
    bit completed;
    registers_submitted = 0;
    registers_finished = 0;
    register_accesses = 0;
    forever begin
      wait (register_write.size() > 0);
      access(register_write[0], register_address[0], register_data[0], read_data, completed);
      void'(register_write.pop_front());
      void'(register_address.pop_front());
      void'(register_data.pop_front());
      register_result[registers_finished + 1] = read_data;
      register_completed[registers_finished + 1] = completed;
      registers_finished++;
    end
  end

  // Show the request level to the test program
  always @(cfg_req) begin
    request_level = cfg_req;
  end

  // Drop the request as soon as the register-port reset is seen, unless one is forced on
  always @(negedge cfg_clk) begin
    if (forced_request) begin
      cfg_req <= 1;
      cfg_we <= 1;
      cfg_addr <= forced_address;
      cfg_wdata <= forced_data;
    end else if (!cfg_rst_n) begin
      cfg_req <= 0;
    end
  end

  // Check the handshake
  always @(negedge cfg_clk) begin
    main_reset_cycles = rst_n ? 0 : main_reset_cycles + 1;
    port_reset_cycles = cfg_rst_n ? 0 : port_reset_cycles + 1;
    if (checks_armed && port_reset_cycles == 0 && main_reset_cycles == 0) begin
      if ($isunknown(cfg_ack)) begin
        fail("cfg_ack is unknown");
      end else if (cfg_ack && !previous_request) begin
        if (!busy) fail("cfg_ack rose without a request");
      end
    end
    if (checks_armed && cfg_ack !== 1'b0 && (main_reset_cycles >= 4 || port_reset_cycles >= 4)) begin
      fail($sformatf("cfg_ack high while the %s domain is in reset", main_reset_cycles >= 4 ? "main" : "register"));
    end
    previous_request = cfg_req;
  end

endmodule
