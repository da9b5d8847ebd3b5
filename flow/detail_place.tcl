# Detailed placement
source [file dirname [info script]]/kit.tcl
read_db $run/6_resize.odb
set_dont_use $dont_use_cells
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Legalize
# Cells that global placement leaves over a macro must reach the nearest free
# row, which can be half a macro away, so the search reaches 60 um.
detailed_placement -max_displacement {60 60}
optimize_mirroring
check_placement -verbose

# Join the new cells to the supplies
global_connect

write_db $run/7_detail_place.odb

# Report the placed design
estimate_parasitics -placement
source [file dirname [info script]]/report.tcl
