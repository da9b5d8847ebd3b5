// Fault controls of the macro models
`ifndef MACRO_FAULTS_SV
`define MACRO_FAULTS_SV

// The testbench sets these to give one macro a hard or soft bit error. They are
// off by default, and nothing in the RTL reads them.
package macro_faults;

  // Stuck bit of one data macro. While armed, the first data macro that writes
  // word stuck_address with bit stuck_bit opposite to stuck_value takes the
  // fault, and from then on that stored bit holds stuck_value.
  bit stuck_armed /* verilator public_flat_rw */ = 1'b0;
  bit stuck_taken /* verilator public_flat_rw */ = 1'b0;
  int stuck_address /* verilator public_flat_rw */ = 0;
  int stuck_bit /* verilator public_flat_rw */ = 0;
  bit stuck_value /* verilator public_flat_rw */ = 1'b0;

  // One flip of the bits of flip_mask in tag macro word flip_address, made in
  // the macro whose slot flip_half holds tag flip_tag with its valid bit set.
  // flip_done counts the flips made.
  bit flip_armed /* verilator public_flat_rw */ = 1'b0;
  int flip_address /* verilator public_flat_rw */ = 0;
  int flip_half /* verilator public_flat_rw */ = 0;
  logic [37:0] flip_tag /* verilator public_flat_rw */ = '0;
  logic [127:0] flip_mask /* verilator public_flat_rw */ = '0;
  int flip_done /* verilator public_flat_rw */ = 0;

  // Stuck bit of one tag macro word. While tag_stuck_armed is set, the first tag
  // macro whose slot tag_stuck_half of word tag_stuck_address holds tag
  // tag_stuck_tag with its valid bit set takes the fault. Bit tag_stuck_bit of
  // that stored word then holds tag_stuck_value, whatever is written, until
  // tag_stuck_armed is cleared.
  bit tag_stuck_armed /* verilator public_flat_rw */ = 1'b0;
  bit tag_stuck_taken /* verilator public_flat_rw */ = 1'b0;
  int tag_stuck_address /* verilator public_flat_rw */ = 0;
  int tag_stuck_half /* verilator public_flat_rw */ = 0;
  logic [37:0] tag_stuck_tag /* verilator public_flat_rw */ = '0;
  int tag_stuck_bit /* verilator public_flat_rw */ = 0;
  bit tag_stuck_value /* verilator public_flat_rw */ = 1'b0;

endpackage

`endif
