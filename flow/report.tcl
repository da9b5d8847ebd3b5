# Placement report
set report_file $run/reports/placement.txt
set report_block [ord::get_db_block]
set report_dbu [$report_block getDbUnitsPerMicron]

# Count cells by kind and Vt
set counts {cells 0 buffers 0 taps 0 macros 0}
set areas {cells 0.0 macros 0.0}
set vt_counts {R 0 L 0 SL 0}
foreach inst [$report_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($report_dbu * $report_dbu)}]
  if {[$master isBlock]} {
    dict incr counts macros
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  if {[string match BUF* [$master getName]]} {
    dict incr counts buffers
  }
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
    dict incr vt_counts $vt
  }
}

utl::redirectFileBegin $report_file
puts "cells [dict get $counts cells], without buffers [expr {[dict get $counts cells] - [dict get $counts buffers]}], taps [dict get $counts taps], macros [dict get $counts macros]"
puts [format "cell area %.1f um2, macro area %.1f um2" [dict get $areas cells] [dict get $areas macros]]
foreach vt {R L SL} {
  puts [format "Vt %-2s %6d cells, %5.1f%%" $vt [dict get $vt_counts $vt] [expr {100.0 * [dict get $vt_counts $vt] / [dict get $counts cells]}]]
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_group clk -path_delay max -fields {fanout cap slew} -digits 1
utl::redirectFileEnd
puts [exec cat $report_file]
