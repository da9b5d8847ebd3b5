# Detailed route
source [file dirname [info script]]/corners.tcl
read_db $run/10_global_route.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Route on M2 to M7, with M1 for pin access only
# ROUTE_END_ITER bounds the router's passes (0 runs the first pass only).
# Each pass after the first writes its markers to route_drc.rpt-<pass>.rpt.
set route_args {}
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
  lappend route_args -droute_end_iter $::env(ROUTE_END_ITER)
}
file delete -force {*}[glob -nocomplain $run/reports/route_drc.rpt*]
detailed_route -output_drc $run/reports/route_drc.rpt -drc_report_iter_step 1 -verbose 1 {*}$route_args

# Check antennas
# The kit's technology LEF has no antenna rules, so a repair would add nothing.
check_antennas -report_file $run/reports/antenna_detail_route.txt

# Count the router's remaining markers
set markers 0
if {[file exists $run/reports/route_drc.rpt]} {
  set markers [regexp -all -line {^violation type} [exec cat $run/reports/route_drc.rpt]]
}
puts "detail_route: $markers markers left in route_drc.rpt"
write_db $run/11_route.odb

# Extract the routed wires for the ECO
# Extraction orders and annotates every wire in the database, and the router
# reads such wires wrongly (thousands of false markers, then DRT-0206), so
# the database is written first and the ECO reads the parasitics from here.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $run/11_route.spef
