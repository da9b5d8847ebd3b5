# Timing ECO on the routed tile
source [file dirname [info script]]/corners.tcl
read_db $run/12_finish.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

# Time both corners on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $run/13_eco_start.spef
read_spef -corner ss $run/13_eco_start.spef
read_spef -corner ff $run/13_eco_start.spef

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

# Repair, unless the final views are asked for as routed
# ECO_REPAIR=0 writes the routed database unchanged, so that sign-off can
# judge the routed tile before the edits.
set repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) ne "0"}]
if {$repair} {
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

  # Repair what is left, setup first and then hold with scan_en free
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -repair_tns 0 -skip_last_gasp -max_passes 2
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 5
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
  if {$rerouted} {
    detailed_route -output_drc $run/reports/eco_drc.rpt -verbose 1
    check_antennas -report_file $run/reports/antenna_eco.txt
  }
} else {
  remove_fillers
  puts "eco: no edits, ECO_REPAIR=0"
}

# Fill again and write the final views
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
global_connect

write_db $run/final.odb
write_def $run/final.def

# Leave the fill and the taps out of the netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $run/final.v

# Time the result on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $run/final.spef
read_spef -corner ss $run/final.spef
read_spef -corner ff $run/final.spef
report_slack "after the edits"
