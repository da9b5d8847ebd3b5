// LLC tile top

module llc_tile
  import llc_pkg::*;
(
  // Clock, reset and position
  input  logic clk,
  input  logic rst_n,
  input  logic [3:0] node_x,
  input  logic [3:0] node_y,

  // North link
  input  logic [FLIT_WIDTH-1:0] north_in_flit,
  input  logic north_in_valid,
  input  logic north_in_vc,
  input  logic north_in_head,
  input  logic north_in_tail,
  input  logic north_in_parity,
  input  logic [1:0] north_in_credit,
  input  logic north_in_credit_parity,
  output logic [FLIT_WIDTH-1:0] north_out_flit,
  output logic north_out_valid,
  output logic north_out_vc,
  output logic north_out_head,
  output logic north_out_tail,
  output logic north_out_parity,
  output logic [1:0] north_out_credit,
  output logic north_out_credit_parity,

  // South link
  input  logic [FLIT_WIDTH-1:0] south_in_flit,
  input  logic south_in_valid,
  input  logic south_in_vc,
  input  logic south_in_head,
  input  logic south_in_tail,
  input  logic south_in_parity,
  input  logic [1:0] south_in_credit,
  input  logic south_in_credit_parity,
  output logic [FLIT_WIDTH-1:0] south_out_flit,
  output logic south_out_valid,
  output logic south_out_vc,
  output logic south_out_head,
  output logic south_out_tail,
  output logic south_out_parity,
  output logic [1:0] south_out_credit,
  output logic south_out_credit_parity,

  // East link
  input  logic [FLIT_WIDTH-1:0] east_in_flit,
  input  logic east_in_valid,
  input  logic east_in_vc,
  input  logic east_in_head,
  input  logic east_in_tail,
  input  logic east_in_parity,
  input  logic [1:0] east_in_credit,
  input  logic east_in_credit_parity,
  output logic [FLIT_WIDTH-1:0] east_out_flit,
  output logic east_out_valid,
  output logic east_out_vc,
  output logic east_out_head,
  output logic east_out_tail,
  output logic east_out_parity,
  output logic [1:0] east_out_credit,
  output logic east_out_credit_parity,

  // West link
  input  logic [FLIT_WIDTH-1:0] west_in_flit,
  input  logic west_in_valid,
  input  logic west_in_vc,
  input  logic west_in_head,
  input  logic west_in_tail,
  input  logic west_in_parity,
  input  logic [1:0] west_in_credit,
  input  logic west_in_credit_parity,
  output logic [FLIT_WIDTH-1:0] west_out_flit,
  output logic west_out_valid,
  output logic west_out_vc,
  output logic west_out_head,
  output logic west_out_tail,
  output logic west_out_parity,
  output logic [1:0] west_out_credit,
  output logic west_out_credit_parity,

  // Register port
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic cfg_req,
  input  logic cfg_we,
  input  logic [7:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,

  // Scan
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
