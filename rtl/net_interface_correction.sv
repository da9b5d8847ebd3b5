// Flit SEC-DED correction

module net_interface_correction
  import llc_pkg::*;
(
  input  logic [FLIT_WIDTH-1:0] flit,
  output logic [1:0][CHECK_WIDTH-1:0] syndrome,
  output logic [1:0] error,
  output logic [1:0] uncorrectable,
  output logic [FLIT_WIDTH-1:0] corrected
);

  logic [1:0][WORD_WIDTH-1:0] data_flip;
  logic [1:0][CHECK_WIDTH-1:0] check_flip;

  for (genvar word = 0; word < 2; word++) begin : g_word
    logic [WORD_WIDTH-1:0] data;
    logic [CHECK_WIDTH-1:0] check;

    assign data = flit[WORD_WIDTH*word +: WORD_WIDTH];
    assign check = flit[CHECK_BASE + CHECK_WIDTH*word +: CHECK_WIDTH];

    // Compare stored and computed check bits
    assign syndrome[word] = check ^ word_check(data);
    assign error[word] = |syndrome[word];

    // Locate a single flipped bit
    always_comb begin
      for (int bit_index = 0; bit_index < WORD_WIDTH; bit_index++) begin
        data_flip[word][bit_index] = syndrome[word] == WORD_COLUMN[CHECK_WIDTH*bit_index +: CHECK_WIDTH];
      end
      for (int bit_index = 0; bit_index < CHECK_WIDTH; bit_index++) begin
        check_flip[word][bit_index] = syndrome[word] == CHECK_WIDTH'(1 << bit_index);
      end
    end

    assign uncorrectable[word] = error[word] && !(|data_flip[word]) && !(|check_flip[word]);
  end

  // Invert the located bits, and leave an uncorrectable word as it came
  assign corrected = flit ^ {check_flip[1], check_flip[0], data_flip[1], data_flip[0]};

endmodule
