# Resizing and repair
source [file dirname [info script]]/kit.tcl
read_db $run/5_global_place.odb
set_dont_use $dont_use_cells
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Give each tied pin a tie cell of its own
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_R/H

# Repair slew, capacitance and fanout, then setup
# The placement's buffers stay, also the 2,822 whose input and output nets
# lie within 20 um. Removed, they cost setup 130 ps before repair (-358 ps).
# The functional constraints hold scan_en low, and repair leaves a constant
# net unbuffered, so the enable is freed while slew and load are repaired.
# It is held again for setup repair, because its own paths count only in the
# shift mode, with 4 ns at the port.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]

# Repair slew and load without a wire length limit
# A 100 um limit here and after the tree put about 300 buffers into the south
# pin channel, on the read chain and the south link nets that run through it,
# and global routing then did not clear its overflow in 32 extra iterations.
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100

report_worst_slack -max
report_tns

# Join the new cells to the supplies
global_connect

write_db $run/6_resize.odb
