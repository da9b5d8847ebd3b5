# Detailed route and ECO
source [file dirname [info script]]/corners.tcl
read_db $run/10_global_route.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Route on M2 to M7, with M1 for pin access only
# ROUTE_END_ITER bounds the router's passes (0 runs the first pass only).
# The router cannot continue from a saved database in a new session (a net
# that has wires stops it with DRT-0415), so a bounded run is the only way to
# get a routed database and a marker map within a session, and the ECO
# below runs in this session for the same reason. Each pass after the first
# writes its markers to route_drc.rpt-<pass>.rpt.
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
proc count_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  return [regexp -all -line {^violation type} [exec cat $report]]
}
puts "detail_route: [count_markers $run/reports/route_drc.rpt] markers left in route_drc.rpt"
write_db $run/11_route.odb

# Repair timing on the routed wires, unless ECO_REPAIR=0
set repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) ne "0"}]
if {$repair} {
  source [file dirname [info script]]/eco.tcl
} else {
  puts "detail_route: no ECO, ECO_REPAIR=0"
}

write_db $run/11_detail_route.odb
