// Bank read mux

module bank_read_mux
  import llc_pkg::*;
(
  input  logic clk,
  input  logic read_enable,
  input  logic [2:0] read_way,
  input  logic [2*WAYS-1:0][2*SEGMENT_DATA_WIDTH-1:0] data_read,
  input  logic [1:0][38:0] check_read,
  output logic [LINE_WIDTH-1:0] read_line
);

  localparam int ROWS = 2;
  localparam int CHANNELS = WAYS / 2;
  localparam int ROW_BITS = 2 * SEGMENT_DATA_WIDTH;

  logic [WAYS-1:0] way_selected;
  logic check_selected;
  logic [ROWS-1:0][CHANNELS-1:0][ROW_BITS-1:0] chain;
  logic [ROWS-1:0][ROW_BITS-1:0] row_data;
  logic [ROWS*ROW_BITS-1:0] line_data;
  logic [1:0][2*SEGMENT_CHECK_WIDTH-1:0] check_data;

  // Register the way enables at the capture edge. The outputs of an idle
  // macro are unknown, so only these flops may steer the mux.
  always_ff @(posedge clk) begin
    for (int way = 0; way < WAYS; way++) begin
      way_selected[way] <= read_enable && read_way == 3'(way);
    end
    check_selected <= read_enable;
  end

  // Chain each macro row from both ends to the center
  // Row 0 holds the north macros (2w, segments 0 and 1) and row 1 the south
  // macros (2w + 1, segments 2 and 3), ways in order from west to east. The
  // pin channel of ways 2k and 2k + 1 takes both ways and the chain from the
  // channel outside it, so one 256-bit bus crosses each macro instead of the
  // buses of every macro beyond it.
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
      localparam int OUTSIDE = channel == 0 || channel == CHANNELS - 1 ? channel :
        channel < CHANNELS / 2 ? channel - 1 : channel + 1;
      localparam bit OUTER = channel == 0 || channel == CHANNELS - 1;

      read_mux_stage #(
        .WIDTH(ROW_BITS),
        .OUTER(OUTER)
      ) u_stage (
        .first_data(data_read[2*(2*channel) + row]),
        .first_select(way_selected[2*channel]),
        .second_data(data_read[2*(2*channel + 1) + row]),
        .second_select(way_selected[2*channel + 1]),
        .chain_in(OUTER ? '0 : chain[row][OUTSIDE]),
        .chain_out(chain[row][channel])
      );
    end

    assign row_data[row] = chain[row][CHANNELS/2 - 1] | chain[row][CHANNELS/2];
  end

  // Join the rows and the check bytes at the center
  assign line_data = {row_data[1], row_data[0]};

  assign check_data[0] = check_read[0][2*SEGMENT_CHECK_WIDTH-1:0] & {2*SEGMENT_CHECK_WIDTH{check_selected}};
  assign check_data[1] = check_read[1][2*SEGMENT_CHECK_WIDTH-1:0] & {2*SEGMENT_CHECK_WIDTH{check_selected}};

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : segment_bus
    assign read_line[FLIT_WIDTH*segment +: SEGMENT_DATA_WIDTH] =
      line_data[SEGMENT_DATA_WIDTH*segment +: SEGMENT_DATA_WIDTH];
    assign read_line[FLIT_WIDTH*segment + CHECK_BASE +: SEGMENT_CHECK_WIDTH] =
      check_data[segment / 2][SEGMENT_CHECK_WIDTH*(segment % 2) +: SEGMENT_CHECK_WIDTH];
  end

endmodule
