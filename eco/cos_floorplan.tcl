# Class-of-service floorplan
source [file dirname [info script]]/../flow/kit.tcl

# Read the revision's netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
read_verilog $run/1_synth.v
link_design llc_tile
set block [ord::get_db_block]

# Open the start database beside it
# It holds the base's outline, rows, tracks, macros, obstructions, grid and
# final pins, and no standard cell (eco/cos_start.tcl).
set start_path $::env(COS_START_ODB)
puts "cos_floorplan: floorplan, grid and pins from $start_path"
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $start_path
set base_block [[$base_db getChip] getBlock]
foreach inst [$base_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    error "cos_floorplan: $start_path holds standard cell [$inst getName]"
  }
}

# Write the base's floorplan without its nets
# The netlists differ, so the signal nets are cut from the DEF. The outline,
# rows, tracks, macros, pins, obstructions and supply wiring stay.
set def_path $run/base_floorplan.def
odb::write_def $base_block $def_path.full
set full [open $def_path.full]
set cut [open $def_path w]
set in_nets 0
while {[gets $full line] >= 0} {
  if {[string match "NETS *" $line]} {
    set in_nets 1
  }
  if {!$in_nets} {
    puts $cut $line
  }
  if {[string match "END NETS*" $line]} {
    set in_nets 0
  }
}
close $full
close $cut
file delete $def_path.full

# Create the supplies, which the DEF fills with the base's grid
foreach {name type} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  set term [odb::dbBTerm_create $net $name]
  $term setSigType $type
  $term setIoType INOUT
}

# Take the base's floorplan
read_def -floorplan_initialize $def_path

# Fix the pins where the base has them
# The base places its pins again during global placement, next to the cells
# that they drive, so the start takes them from a database after that pass.
set moved 0
foreach base_term [$base_block getBTerms] {
  set term [$block findBTerm [$base_term getName]]
  if {$term eq "NULL"} {
    error "cos_floorplan: pin [$base_term getName] of the base is not in the netlist"
  }
  foreach pin [$term getBPins] {
    odb::dbBPin_destroy $pin
  }
  foreach base_pin [$base_term getBPins] {
    set pin [odb::dbBPin_create $term]
    foreach box [$base_pin getBoxes] {
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    $pin setPlacementStatus FIRM
  }
  incr moved
}
if {$moved != [llength [$block getBTerms]]} {
  error "cos_floorplan: $moved pins of the base against [llength [$block getBTerms]] in the netlist"
}
puts "cos_floorplan: $moved pins fixed where the base has them"

# Check that every macro came over placed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "cos_floorplan: macro [$inst getName] is not placed from the base"
  }
}

# Join the supplies as the base's grid does
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Scan flops
source [file dirname [info script]]/../flow/scan_swap.tcl

write_db $run/3_pdn.odb
