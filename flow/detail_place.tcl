# Detailed placement
source [file dirname [info script]]/kit.tcl
read_db $run/6_resize.odb
set_dont_use $dont_use_cells
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Keep a site free on each side of every cell
# The first routing pass left most of its markers at M2 pin access (9,606
# end-of-line keep-outs), where neighbouring cells' pins crowd each other.
# Every later stage that legalizes sets the same padding.
set_placement_padding -global -left 1 -right 1

# Legalize
# Cells that global placement leaves over a macro must reach the nearest free
# row, which can be half a macro away, so the search reaches 60 um.
detailed_placement -max_displacement {60 60}

# Repair setup again on the legal placement
# Legalization moves the cells that global placement leaves over the macros,
# about 1,600 of them by 14 um on average, which took setup from +0.5 ps
# after repair to -75.7 ps. The repair keeps 40 ps for the clock tree: with
# none, 720 endpoints failed once the tree was built (-105 ps), and their
# repair there, at both corners on a propagated clock, ran over an hour.
estimate_parasitics -placement
report_worst_slack -max
report_tns
repair_timing -setup -repair_tns 100 -setup_margin 40
detailed_placement -max_displacement {60 60}
optimize_mirroring
check_placement -verbose

# Join the new cells to the supplies
global_connect

write_db $run/7_detail_place.odb

# Report the placed design
estimate_parasitics -placement
source [file dirname [info script]]/report.tcl
