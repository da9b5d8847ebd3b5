// Data and check-byte arrays

module data_bank
  import llc_pkg::*;
(
  input  logic clk,
  input  logic read_enable,
  input  logic [2:0] read_way,
  input  logic [SET_WIDTH-1:0] read_set,
  input  logic write_enable,
  input  logic [2:0] write_way,
  input  logic [SET_WIDTH-1:0] write_set,
  input  logic [LINE_WIDTH-1:0] write_line,
  output logic [LINE_WIDTH-1:0] read_line
);

  localparam int DATA_MACROS = 2 * WAYS;
  localparam int DATA_BITS = 2 * SEGMENT_DATA_WIDTH;
  localparam int CHECK_MACROS = 2;
  localparam int CHECK_BITS = 39;
  localparam int CHECK_ADDRESS_WIDTH = 3 + SET_WIDTH;

  logic [WAYS-1:0] way_enable;
  logic [SET_WIDTH-1:0] data_address;
  logic [CHECK_ADDRESS_WIDTH-1:0] check_address;
  logic check_enable;
  logic [1:0][DATA_BITS-1:0] data_write;
  logic [CHECK_MACROS-1:0][CHECK_BITS-1:0] check_write;
  logic [DATA_MACROS-1:0][DATA_BITS-1:0] data_read;
  logic [CHECK_MACROS-1:0][CHECK_BITS-1:0] check_read;

  // Decode the way enables
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_enable[way] = (read_enable && read_way == 3'(way)) || (write_enable && write_way == 3'(way));
    end
  end

  // Select the addresses
  assign data_address = write_enable ? write_set : read_set;
  assign check_address = write_enable ? {write_way, write_set} : {read_way, read_set};
  assign check_enable = read_enable || write_enable;

  // Split the line into the macro words
  assign data_write[0] = {write_line[FLIT_WIDTH +: SEGMENT_DATA_WIDTH], write_line[0 +: SEGMENT_DATA_WIDTH]};
  assign data_write[1] = {write_line[3*FLIT_WIDTH +: SEGMENT_DATA_WIDTH], write_line[2*FLIT_WIDTH +: SEGMENT_DATA_WIDTH]};
  assign check_write[0] = {7'd0, write_line[FLIT_WIDTH + CHECK_BASE +: SEGMENT_CHECK_WIDTH],
                           write_line[CHECK_BASE +: SEGMENT_CHECK_WIDTH]};
  assign check_write[1] = {7'd0, write_line[3*FLIT_WIDTH + CHECK_BASE +: SEGMENT_CHECK_WIDTH],
                           write_line[2*FLIT_WIDTH + CHECK_BASE +: SEGMENT_CHECK_WIDTH]};

  // Data macros, way w in macros 2w and 2w+1
  for (genvar macro = 0; macro < DATA_MACROS; macro++) begin : data_macro
    sram_256x256 u_sram (
      .clk(clk),
      .enable(way_enable[macro / 2]),
      .write_enable(write_enable),
      .address(data_address),
      .write_data(data_write[macro % 2]),
      .read_data(data_read[macro])
    );
  end

  // Check-byte macros, segments 0 and 1 in macro 0
  for (genvar macro = 0; macro < CHECK_MACROS; macro++) begin : check_macro
    sram_2048x39 u_sram (
      .clk(clk),
      .enable(check_enable),
      .write_enable(write_enable),
      .address(check_address),
      .write_data(check_write[macro]),
      .read_data(check_read[macro])
    );
  end

  bank_read_mux u_read_mux (
    .clk(clk),
    .read_enable(read_enable),
    .read_way(read_way),
    .data_read(data_read),
    .check_read(check_read),
    .read_line(read_line)
  );

endmodule
