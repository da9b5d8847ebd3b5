# Timing ECO on the routed tile
# Sourced by detail_route.tcl after routing, in the router's own session.
set block [ord::get_db_block]

# Time both corners on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $run/11_eco_start.spef
read_spef -corner ss $run/11_eco_start.spef
read_spef -corner ff $run/11_eco_start.spef

proc report_slack {title} {
  puts "eco: $title"
  report_worst_slack -max
  report_tns -max
  unset_case_analysis [get_ports scan_en]
  report_worst_slack -min
  report_tns -min
  set_case_analysis 0 [get_ports scan_en]
}
report_slack "before the edits"

# Record each net's pins and each cell's master before the edits
proc net_pins {} {
  global block
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}
set pins_before [net_pins]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Repair setup first, then hold with scan_en free
# Setup is repaired by sizing only. The global router's routes no longer
# match the routed nets, and a buffer built from them stops repair (RSZ-0074).
# The incremental router must be running before any edit, or a changed net
# crashes it (signal 11 in addDirtyNet).
global_route -start_incremental
repair_timing -setup -repair_tns 0 -skip_last_gasp -max_passes 2 -skip_buffering -skip_gate_cloning -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]

# Legalize only the new and resized cells
# Every other cell is locked meanwhile, so that its wires stay valid.
set locked {}
set edited 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr edited
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: $edited new or resized cells"

# Take the wires off every net whose pins changed or moved
set rerouted 0
dict for {name entries} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $entries} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $run/reports/congestion_eco.rpt
puts "eco: $rerouted nets to route again"

# Route the changed nets
# The router keeps the wires it wrote in this session and starts its pass
# schedule again, so ECO_END_ITER bounds these passes as well.
if {$rerouted} {
  set eco_args {}
  if {[info exists ::env(ECO_END_ITER)] && $::env(ECO_END_ITER) ne ""} {
    lappend eco_args -droute_end_iter $::env(ECO_END_ITER)
  }
  file delete -force {*}[glob -nocomplain $run/reports/eco_drc.rpt*]
  detailed_route -output_drc $run/reports/eco_drc.rpt -verbose 1 {*}$eco_args
  check_antennas -report_file $run/reports/antenna_eco.txt
  puts "eco: [count_markers $run/reports/eco_drc.rpt] markers left in eco_drc.rpt"
}

# Time the result
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $run/11_eco_end.spef
read_spef -corner ss $run/11_eco_end.spef
read_spef -corner ff $run/11_eco_end.spef
report_slack "after the edits"
