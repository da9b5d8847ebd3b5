# deliberate test bug: the west check-byte strip is laid on its side (R90) in
# the placed database, which ASAP7 cannot build, and scripts/check_floorplan.tcl
# must fail on macro_upright. The fault damages the built database in place, so
# that the check reads it without a rebuild of the floorplan and placement.
set odb build/llc_tile/5_global_place.odb
read_db $odb
set strip [[ord::get_db_block] findInst {u_data_bank.check_macro\[1\].u_sram.u_macro}]
if {$strip eq "NULL"} {
  puts "rotate_strip: the west check-byte strip is not in $odb"
  exit 1
}
# The strip is FIRM after the floorplan: free it, turn it and fix it again
$strip setPlacementStatus PLACED
$strip setOrient R90
$strip setPlacementStatus FIRM
write_db $odb
puts "rotate_strip: [$strip getName] now [$strip getOrient]"
