// Register port, cfg_clk side

module cfg_port
  import llc_pkg::*;
(
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic main_reset_n,

  // Register port pins
  input  logic cfg_req,
  input  logic cfg_we,
  input  logic [7:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,

  // Held access, towards the main domain
  output logic request,
  output logic request_write,
  output logic [7:0] request_address,
  output logic [31:0] request_data,
  input  logic acknowledge,
  input  logic [31:0] acknowledge_data
);

  typedef enum logic [2:0] {
    STATE_RECOVER,
    STATE_IDLE,
    STATE_REQUEST,
    STATE_ACKED,
    STATE_RELEASE
  } port_state_t;

  // Cycles with the acknowledge low before a port reset is taken as
  // complete. An acknowledge to a cut-off request can still be on its way,
  // and this covers main clocks down to the cfg_clk frequency.
  localparam logic [2:0] QUIET_CYCLES = 3'd7;

  logic cfg_reset_n;
  logic main_ready;
  logic acknowledge_seen;
  port_state_t state;
  logic [2:0] quiet_count;

  // Synchronize the resets and the acknowledge
  reset_sync u_reset_sync (
    .clk(cfg_clk),
    .reset_in_n(cfg_rst_n),
    .reset_out_n(cfg_reset_n)
  );

  sync_cell u_main_reset_sync (
    .clk(cfg_clk),
    .reset_n(1'b1),
    .data_in(main_reset_n),
    .data_out(main_ready)
  );

  sync_cell u_acknowledge_sync (
    .clk(cfg_clk),
    .reset_n(1'b1),
    .data_in(acknowledge),
    .data_out(acknowledge_seen)
  );

  // Run the handshake
  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      state <= STATE_RECOVER;
      quiet_count <= '0;
      request <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      case (state)
        STATE_RECOVER: begin
          quiet_count <= acknowledge_seen ? 3'd0 : quiet_count + 1'b1;
          if (!acknowledge_seen && quiet_count == QUIET_CYCLES) begin
            state <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (cfg_req && main_ready) begin
            request <= 1'b1;
            state <= STATE_REQUEST;
          end
        end
        STATE_REQUEST: begin
          // Withdraw the request if the requester gives up, which it can do
          // only in its own reset, or if the main domain goes into reset.
          // A withdrawn access is offered again once the main reset is over.
          if (!cfg_req || !main_ready) begin
            request <= 1'b0;
            state <= STATE_RELEASE;
          end else if (acknowledge_seen) begin
            cfg_ack <= 1'b1;
            state <= STATE_ACKED;
          end
        end
        STATE_ACKED: begin
          if (!cfg_req) begin
            cfg_ack <= 1'b0;
            request <= 1'b0;
            state <= STATE_RELEASE;
          end else begin
            cfg_ack <= main_ready;
          end
        end
        default: begin
          if (!acknowledge_seen) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the access. The port reset leaves these alone, so that a cut-off
  // access can only complete with its own address and data.
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset_n && state == STATE_IDLE && cfg_req && main_ready) begin
      request_write <= cfg_we;
      request_address <= cfg_addr;
      request_data <= cfg_wdata;
    end
  end

  // Capture the read data with the acknowledge
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset_n && state == STATE_REQUEST && cfg_req && main_ready && acknowledge_seen) begin
      cfg_rdata <= acknowledge_data;
    end
  end

endmodule
