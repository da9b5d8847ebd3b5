# Global route
source [file dirname [info script]]/corners.tcl
read_db $run/9_cts.odb

# Keep the padding of detailed placement
set_placement_padding -global -left 1 -right 1
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# Layer capacity
# M2 and M3 keep most of their tracks for pin access, since detailed routing
# left most of its violations there (M2 end-of-line keep-outs above all) and
# took over an hour a pass. M4 carries the macro pins and keeps a third.
# Over the macros, where the buses run, only M5 to M7 are free and no pin is
# reached from them, so they keep a tenth. At 0.25 on every layer the
# overflow over the tag macros and the central pin channels did not clear in
# 15 congestion iterations.
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.50
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.10

# Route and report the overflow of each layer
# Layer assignment weighs each net's resistance, so that long nets take the
# upper layers. Without it the wires between the link registers and the
# allocator stayed low, and setup before repair read -489 ps instead of
# -86 ps on the same clock tree database, for 1.6 times the routing time.
file delete -force $run/reports/congestion.rpt
global_route -resistance_aware -congestion_report_file $run/reports/congestion.rpt -verbose

# Draw the congestion map
# Each congested GCell of the report is painted red, darker with more
# overflow, over the macros in grey, at two pixels a micron.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set scale 2.0
set width [expr {int(ceil([$die dx] * $scale / $dbu))}]
set height [expr {int(ceil([$die dy] * $scale / $dbu))}]
set pixels [lrepeat [expr {$width * $height}] {255 255 255}]
proc paint {x0 y0 x1 y1 color} {
  global pixels width height scale
  set left [expr {max(0, int($x0 * $scale))}]
  set right [expr {min($width - 1, int($x1 * $scale))}]
  set bottom [expr {max(0, int($y0 * $scale))}]
  set top [expr {min($height - 1, int($y1 * $scale))}]
  for {set y $bottom} {$y <= $top} {incr y} {
    set row [expr {($height - 1 - $y) * $width}]
    for {set x $left} {$x <= $right} {incr x} {
      lset pixels [expr {$row + $x}] $color
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    paint [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] {200 200 200}
  }
}
# The router writes no report when nothing overflows, and without
# -allow_congestion it stops on any overflow, so a missing report means none.
set markers 0
set overflow 0
if {[file exists $run/reports/congestion.rpt]} {
  set report [open $run/reports/congestion.rpt]
  while {[gets $report line] >= 0} {
    regexp {overflow:\s*([0-9]+)} $line -> overflow
    if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x0 y0 x1 y1]} {
      set shade [expr {max(0, 200 - 40 * $overflow)}]
      paint $x0 $y0 $x1 $y1 [list 255 $shade $shade]
      incr markers
    }
  }
  close $report
}
set image [open $run/reports/congestion.ppm wb]
puts -nonewline $image "P6 $width $height 255\n"
puts -nonewline $image [binary format c* [concat {*}$pixels]]
close $image
exec convert $run/reports/congestion.ppm $run/reports/congestion.png
puts "global_route: $markers congested GCells drawn in [file tail $run/reports/congestion.png]"

# Repair with global route parasitics
# Each repair moves cells, so the nets that detailed placement touches are
# routed again incrementally.
estimate_parasitics -global_routing

# Read the constraints again on the routed clock
# The port budgets count from a register picked at the mean arrival when the
# SDC is read, and before any parasitics exist that pick rests on clock
# wires of zero length.
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement -max_displacement {60 60}
global_route -end_incremental -congestion_report_file $run/reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 0 -skip_last_gasp -max_passes 2

# Repair hold on placement parasitics
# With global-route parasitics each hold buffer routes its nets again, and
# 1,672 endpoints had not finished after 40 minutes. This pass catches what
# the setup repair broke, and the ECO round repairs the misses that only the
# routed wires show, on extracted parasitics. The incremental router must be
# running before the buffers are added: nets that it has not seen crash it
# when placement moves their cells (signal 11 in addDirtyNet).
global_route -start_incremental
estimate_parasitics -placement
repair_hold 10
detailed_placement -max_displacement {60 60}
global_route -end_incremental -congestion_report_file $run/reports/congestion_repair_timing.rpt
check_placement -verbose

# Check antennas
# The kit's technology LEF has no antenna rules, so nothing is expected.
check_antennas -report_file $run/reports/antenna_global_route.txt
global_connect

write_db $run/10_global_route.odb

# Report timing at global route
estimate_parasitics -global_routing
utl::redirectFileBegin $run/reports/global_route.txt
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes ss -group_path_count 5 -format end
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
report_tns -min
report_checks -path_delay min -scenes ff -group_path_count 5 -format end
utl::redirectFileEnd
puts [exec cat $run/reports/global_route.txt]
