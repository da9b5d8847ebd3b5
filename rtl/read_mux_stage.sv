// Read mux stage

module read_mux_stage #(
  parameter int WIDTH = 256,
  parameter bit OUTER = 0
) (
  input  logic [WIDTH-1:0] first_data,
  input  logic first_select,
  input  logic [WIDTH-1:0] second_data,
  input  logic second_select,
  input  logic [WIDTH-1:0] chain_in,
  output logic [WIDTH-1:0] chain_out
);

  // Keep one AND-OR cell per bit at the pin channel
  // The cells are instantiated so that synthesis cannot merge the stages of
  // a row into one tree, which placement would put at the row's center with
  // every macro's bus running to it over the macros.
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    if (OUTER) begin : g_outer
      AO22x2_ASAP7_75t_L u_cell (
        .A1(first_data[bit_index]),
        .A2(first_select),
        .B1(second_data[bit_index]),
        .B2(second_select),
        .Y(chain_out[bit_index])
      );
    end else begin : g_inner
      AO221x2_ASAP7_75t_L u_cell (
        .A1(first_data[bit_index]),
        .A2(first_select),
        .B1(second_data[bit_index]),
        .B2(second_select),
        .C(chain_in[bit_index]),
        .Y(chain_out[bit_index])
      );
    end
  end

endmodule
