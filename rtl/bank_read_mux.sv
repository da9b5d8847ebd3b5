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
  localparam int ROW_WAYS = WAYS / ROWS;
  localparam int WAY_BITS = SEGMENTS * SEGMENT_DATA_WIDTH;

  logic [WAYS-1:0] way_selected;
  logic check_selected;
  logic [WAYS-1:0][WAY_BITS-1:0] way_data;
  logic [ROWS-1:0][WAY_BITS-1:0] row_data;
  logic [WAY_BITS-1:0] line_data;
  logic [1:0][2*SEGMENT_CHECK_WIDTH-1:0] check_data;

  // Register the way enables at the capture edge. The outputs of an idle
  // macro are unknown, so only these flops may steer the mux.
  always_ff @(posedge clk) begin
    for (int way = 0; way < WAYS; way++) begin
      way_selected[way] <= read_enable && read_way == 3'(way);
    end
    check_selected <= read_enable;
  end

  // Gate each way at its pin channel
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_data[way] = {data_read[2*way + 1], data_read[2*way]} & {WAY_BITS{way_selected[way]}};
    end
  end

  // OR the ways along each row
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      row_data[row] = '0;
      for (int slot = 0; slot < ROW_WAYS; slot++) begin
        row_data[row] = row_data[row] | way_data[ROW_WAYS*row + slot];
      end
    end
  end

  // Join the rows and the check bytes at the center
  assign line_data = row_data[0] | row_data[1];

  assign check_data[0] = check_read[0][2*SEGMENT_CHECK_WIDTH-1:0] & {2*SEGMENT_CHECK_WIDTH{check_selected}};
  assign check_data[1] = check_read[1][2*SEGMENT_CHECK_WIDTH-1:0] & {2*SEGMENT_CHECK_WIDTH{check_selected}};

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : segment_bus
    assign read_line[FLIT_WIDTH*segment +: SEGMENT_DATA_WIDTH] =
      line_data[SEGMENT_DATA_WIDTH*segment +: SEGMENT_DATA_WIDTH];
    assign read_line[FLIT_WIDTH*segment + CHECK_BASE +: SEGMENT_CHECK_WIDTH] =
      check_data[segment / 2][SEGMENT_CHECK_WIDTH*(segment % 2) +: SEGMENT_CHECK_WIDTH];
  end

endmodule
