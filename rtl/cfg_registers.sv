// Configuration and status registers

module cfg_registers
  import llc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  // Held access from the register port
  input  logic request,
  input  logic request_write,
  input  logic [7:0] request_address,
  input  logic [31:0] request_data,
  output logic acknowledge,
  output logic [31:0] acknowledge_data,

  // Configuration
  output logic scrub_enable,
  output logic timeout_enable,
  output logic [15:0] miss_timeout,
  output logic [5:0] memory_select,
  output logic [63:0] memory_node,

  // Segment checker events
  input  logic array_error_valid,
  input  logic [2:0] array_error_kind,
  input  logic [1:0] array_error_segment,
  input  logic array_error_word,
  input  logic [2:0] array_error_way,
  input  logic [SET_WIDTH-1:0] array_error_set,
  input  logic [CHECK_WIDTH-1:0] array_error_syndrome,
  input  logic line_error_valid,
  input  logic line_error_uncorrectable,
  input  logic [1:0] line_error_segment,
  input  logic line_error_word,
  input  logic [31:0] line_error_address,
  input  logic [CHECK_WIDTH-1:0] line_error_syndrome,
  input  logic [7:0] scrub_drop_count,
  output logic scrub_drop_clear,

  // Other events
  input  logic tag_error_valid,
  input  logic tag_error_fatal,
  input  logic tag_error_hard,
  input  logic [2:0] tag_error_way,
  input  logic [SET_WIDTH-1:0] tag_error_set,
  input  logic [TAG_CHECK_WIDTH-1:0] tag_error_syndrome,
  input  logic head_error_valid,
  input  logic head_error_fatal,
  input  logic head_error_word,
  input  logic [CHECK_WIDTH-1:0] head_error_syndrome,
  input  logic [31:0] head_error_address,
  input  logic timeout_valid,
  input  logic [31:0] timeout_address,
  input  logic [LINKS-1:0] link_error
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_EXECUTE,
    STATE_ACK
  } access_state_t;

  logic request_seen;
  access_state_t state;
  logic access_write;
  logic [7:0] access_address;
  logic [31:0] access_data;
  logic writing;
  logic clear_record;
  logic clear_counts;
  logic [31:0] read_data;
  logic [31:0] error_counts;
  logic [31:0] error_status;
  logic [31:0] error_address;
  logic [31:0] error_syndrome;
  logic [4:0] link_status;

  // Synchronize the request
  sync_cell u_request_sync (
    .clk(clk),
    .reset_n(1'b1),
    .data_in(request),
    .data_out(request_seen)
  );

  // Run the handshake. Leave reset waiting for the request to fall, so that
  // an access carried out before the reset is not repeated after it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_ACK;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (request_seen) begin
            state <= STATE_EXECUTE;
          end
        end
        STATE_EXECUTE: begin
          acknowledge <= 1'b1;
          state <= STATE_ACK;
        end
        default: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Capture the held access once the request is seen
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && request_seen) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  assign writing = state == STATE_EXECUTE && access_write;
  assign clear_record = writing && access_address == REG_ERROR_CLEAR && access_data[0];
  assign clear_counts = writing && access_address == REG_ERROR_CLEAR && access_data[1];
  assign scrub_drop_clear = clear_counts;

  // Write the configuration
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scrub_enable <= 1'b1;
      timeout_enable <= 1'b1;
      miss_timeout <= 16'd4096;
      memory_select <= 6'd14;
      memory_node <= '0;
    end else if (writing) begin
      case (access_address)
        REG_CONTROL: begin
          scrub_enable <= access_data[0];
          timeout_enable <= access_data[1];
        end
        REG_MISS_TIMEOUT: begin
          miss_timeout <= access_data[15:0];
        end
        REG_MEMORY_SELECT: begin
          memory_select <= access_data[5:0];
        end
        REG_MEMORY_NODE_LOW: begin
          memory_node[31:0] <= access_data;
        end
        REG_MEMORY_NODE_HIGH: begin
          memory_node[63:32] <= access_data;
        end
        default: begin
        end
      endcase
    end
  end

  // Select the read data. The class-of-service range reads 0 in this
  // revision, with every other unused address.
  always_comb begin
    case (access_address)
      REG_ID: read_data = TILE_ID;
      REG_CONTROL: read_data = {30'd0, timeout_enable, scrub_enable};
      REG_MISS_TIMEOUT: read_data = {16'd0, miss_timeout};
      REG_MEMORY_SELECT: read_data = {26'd0, memory_select};
      REG_MEMORY_NODE_LOW: read_data = memory_node[31:0];
      REG_MEMORY_NODE_HIGH: read_data = memory_node[63:32];
      REG_ERROR_COUNTS: read_data = error_counts;
      REG_ERROR_STATUS: read_data = error_status;
      REG_ERROR_ADDRESS: read_data = error_address;
      REG_ERROR_SYNDROME: read_data = error_syndrome;
      REG_SCRUB_DROPS: read_data = {24'd0, scrub_drop_count};
      REG_LINK_STATUS: read_data = {27'd0, link_status};
      default: read_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == STATE_EXECUTE) begin
      acknowledge_data <= read_data;
    end
  end

  error_log u_error_log (
    .clk(clk),
    .reset_n(reset_n),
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
    .tag_error_valid(tag_error_valid),
    .tag_error_fatal(tag_error_fatal),
    .tag_error_hard(tag_error_hard),
    .tag_error_way(tag_error_way),
    .tag_error_set(tag_error_set),
    .tag_error_syndrome(tag_error_syndrome),
    .head_error_valid(head_error_valid),
    .head_error_fatal(head_error_fatal),
    .head_error_word(head_error_word),
    .head_error_syndrome(head_error_syndrome),
    .head_error_address(head_error_address),
    .timeout_valid(timeout_valid),
    .timeout_address(timeout_address),
    .link_error(link_error),
    .clear_record(clear_record),
    .clear_counts(clear_counts),
    .error_counts(error_counts),
    .error_status(error_status),
    .error_address(error_address),
    .error_syndrome(error_syndrome),
    .link_status(link_status)
  );

endmodule
