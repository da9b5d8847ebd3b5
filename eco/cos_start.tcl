# Class-of-service start database
set source $::env(COS_PIN_ODB)
set target $::env(COS_START_ODB)
puts "cos_start: reading $source"
read_db $source
set block [ord::get_db_block]

# Drop every standard cell
# Taps and port buffers go too, because the revision's own tapcell and global
# placement stages insert them again. The macros, pins, rows, obstructions and
# supply wiring stay.
set dropped 0
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![$inst isFixed]} {
      error "cos_start: macro [$inst getName] is not fixed in $source"
    }
    incr macros
  } else {
    odb::dbInst_destroy $inst
    incr dropped
  }
}
if {$macros == 0} {
  error "cos_start: $source holds no macro"
}
puts "cos_start: $dropped standard cells dropped, $macros macros kept"

# Check that every pin is placed
set pins 0
foreach term [$block getBTerms] {
  set placed 0
  foreach pin [$term getBPins] {
    if {[$pin getPlacementStatus] ne "NONE" && [llength [$pin getBoxes]] > 0} {
      set placed 1
    }
  }
  if {!$placed} {
    error "cos_start: pin [$term getName] is not placed in $source"
  }
  incr pins
}
puts "cos_start: $pins pins kept"

# Check that the grid came over
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
    error "cos_start: $source has no $name grid"
  }
  set shapes 0
  foreach wire [$net getSWires] {
    incr shapes [llength [$wire getWires]]
  }
  puts "cos_start: $name grid of $shapes shapes kept"
}

# Write the database under a temporary name, so that a reader never sees half of it
write_db $target.part
file rename -force $target.part $target
puts "cos_start: wrote $target"
