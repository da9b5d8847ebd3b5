// Tag slot SEC-DED decoder

module tag_secded
  import llc_pkg::*;
(
  input  logic [TAG_DATA_WIDTH+TAG_CHECK_WIDTH-1:0] codeword,
  output logic [TAG_CHECK_WIDTH-1:0] syndrome,
  output logic error,
  output logic uncorrectable,
  output logic [TAG_DATA_WIDTH+TAG_CHECK_WIDTH-1:0] corrected
);

  // Mark every syndrome that names a single bit, so that uncorrectable is one
  // lookup of the syndrome and not an OR over the located bits
  function automatic logic [2**TAG_CHECK_WIDTH-1:0] single_syndromes();
    single_syndromes = '0;
    for (int bit_index = 0; bit_index < TAG_DATA_WIDTH; bit_index++) begin
      single_syndromes[TAG_COLUMN[TAG_CHECK_WIDTH*bit_index +: TAG_CHECK_WIDTH]] = 1'b1;
    end
    for (int bit_index = 0; bit_index < TAG_CHECK_WIDTH; bit_index++) begin
      single_syndromes[1 << bit_index] = 1'b1;
    end
  endfunction

  localparam logic [2**TAG_CHECK_WIDTH-1:0] SINGLE = single_syndromes();

  logic [TAG_DATA_WIDTH-1:0] data_flip;
  logic [TAG_CHECK_WIDTH-1:0] check_flip;

  // Compare stored and computed check bits
  assign syndrome = codeword[TAG_DATA_WIDTH +: TAG_CHECK_WIDTH] ^ tag_check(codeword[TAG_DATA_WIDTH-1:0]);
  assign error = |syndrome;

  // Locate a single flipped bit
  always_comb begin
    for (int bit_index = 0; bit_index < TAG_DATA_WIDTH; bit_index++) begin
      data_flip[bit_index] = syndrome == TAG_COLUMN[TAG_CHECK_WIDTH*bit_index +: TAG_CHECK_WIDTH];
    end
    for (int bit_index = 0; bit_index < TAG_CHECK_WIDTH; bit_index++) begin
      check_flip[bit_index] = syndrome == TAG_CHECK_WIDTH'(1 << bit_index);
    end
  end

  assign uncorrectable = error && !SINGLE[syndrome];

  // Invert the located bit, and leave an uncorrectable word as stored
  assign corrected = codeword ^ {check_flip, data_flip};

endmodule
