// Router crossbar

module router_crossbar
  import llc_pkg::*;
(
  // One flit from each input
  input  logic [PORTS-1:0][FLIT_WIDTH-1:0] read_flit,
  input  logic [PORTS-1:0] read_vc,
  input  logic [PORTS-1:0] read_head,
  input  logic [PORTS-1:0] read_tail,

  // Input chosen for each output
  input  logic [PORTS-1:0][PORTS-1:0] switch_select,

  // One flit to each output
  output logic [PORTS-1:0][FLIT_WIDTH-1:0] switch_flit,
  output logic [PORTS-1:0] switch_vc,
  output logic [PORTS-1:0] switch_head,
  output logic [PORTS-1:0] switch_tail
);

  // Select with a one-hot AND-OR
  for (genvar out = 0; out < PORTS; out++) begin : g_output
    always_comb begin
      logic [FLIT_WIDTH-1:0] flit;
      flit = '0;
      for (int port = 0; port < PORTS; port++) begin
        flit = flit | (switch_select[out][port] ? read_flit[port] : '0);
      end
      switch_flit[out] = flit;
    end

    assign switch_vc[out] = |(switch_select[out] & read_vc);
    assign switch_head[out] = |(switch_select[out] & read_head);
    assign switch_tail[out] = |(switch_select[out] & read_tail);
  end

endmodule
