# LLC tile, scan shift mode

# Main clock at the tester rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Hold scan on
# Shift mode is defined by scan_en high: every scan flop takes SI and every
# clock gate passes the clock, so the chains shift on each tester edge.
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
# The hand-off timing model is written without the drivers, which the top
# supplies from its own cells.
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so their delays get twice the margin
set macro_cells [get_lib_cells {*/fakeram7_256x256 */fakeram7_2048x39 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set cfg_arrival [at_mean_arrival cfg_clk]

# Links, reset, position straps and scan
set clk_inputs [get_ports {north_in_* south_in_* east_in_* west_in_* rst_n node_x* node_y* scan_en scan_in*}]
set clk_outputs [get_ports {north_out_* south_out_* east_out_* west_out_* scan_out*}]
set_input_delay {*}$clk_arrival -max 4000 $clk_inputs
set_input_delay {*}$clk_arrival -min 0 $clk_inputs
set_output_delay {*}$clk_arrival -max 4000 $clk_outputs
set_output_delay {*}$clk_arrival -min 0 $clk_outputs

# Register port
set cfg_inputs [get_ports {cfg_rst_n cfg_req cfg_we cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$cfg_arrival -max 4000 $cfg_inputs
set_input_delay {*}$cfg_arrival -min 0 $cfg_inputs
set_output_delay {*}$cfg_arrival -max 4000 $cfg_outputs
set_output_delay {*}$cfg_arrival -min 0 $cfg_outputs

# Crossings between clk and cfg_clk
# The tester drives both clocks from one source, so every path between them,
# the two lockup-latch hops of chain 0 among them, is timed as a synchronous
# path at the tester rate.

# Leave the functional crossings' D pins without a hold check
# With scan_en high every scan flop captures SI, and the D pins below, which
# sample the other clock's request, acknowledge, reset, access or read data,
# capture nothing. Their hold checks in the cell's Liberty do not depend on SE,
# so they are timed anyway and would fail on paths that never shift.

# Main-to-port D pins: acknowledge and reset synchronizers, read data
set_false_path -hold -from [get_clocks clk] -to [get_pins {
  u_cfg_port.u_acknowledge_sync.first_stage*/D
  u_cfg_port.u_main_reset_sync.first_stage*/D
  cfg_rdata*/D
}]
# Port-to-main D pins: request synchronizer and access registers
set_false_path -hold -from [get_clocks cfg_clk] -to [get_pins {
  u_cfg_registers.u_request_sync.first_stage*/D
  u_cfg_registers.access_write*/D
  u_cfg_registers.access_address*/D
  u_cfg_registers.access_data*/D
}]
