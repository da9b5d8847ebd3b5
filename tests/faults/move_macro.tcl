# deliberate test bug: the first data macro, in the north row, stands one site
# to the east in a copy of the class-of-service revision's routed database,
# and scripts/floorplan_identity.tcl must fail on macros. Without
# FAULT_ODB_OUT the fault damages the database in place, so that the check
# reads it without a rebuild of the revision.
set source [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/cos/llc_tile/final.odb"}]
set target [expr {[info exists ::env(FAULT_ODB_OUT)] ? $::env(FAULT_ODB_OUT) : $source}]
read_db $source
set block [ord::get_db_block]
set macro [$block findInst {u_data_bank.data_macro\[0\].u_sram.u_macro}]
if {$macro eq "NULL"} {
  puts "move_macro: the first data macro is not in $source"
  exit 1
}

# Move the macro by the width of one row site and fix it again
set site [[lindex [$block getRows] 0] getSite]
set status [$macro getPlacementStatus]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + [$site getWidth]}] $y
$macro setPlacementStatus $status
write_db $target
puts "move_macro: [$macro getName] moved from ($x $y) to ([$macro getLocation]) in $target"
