# Detailed route
source [file dirname [info script]]/corners.tcl
read_db $run/10_global_route.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# Route on M2 to M7, with M1 for pin access only
detailed_route -output_drc $run/reports/route_drc.rpt -verbose 1

# Check antennas
# The kit's technology LEF has no antenna rules, so a repair would add nothing.
check_antennas -report_file $run/reports/antenna_detail_route.txt

write_db $run/11_detail_route.odb

# Count the router's remaining markers
set markers 0
if {[file exists $run/reports/route_drc.rpt]} {
  set markers [regexp -all -line {^violation type} [exec cat $run/reports/route_drc.rpt]]
}
puts "detail_route: $markers markers left in [file tail $run/reports/route_drc.rpt]"
