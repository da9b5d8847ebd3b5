# Global placement
source [file dirname [info script]]/kit.tcl
read_db $run/4_tapcell.odb
set_dont_use $dont_use_cells
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Give every port a buffer of its own, placed with the rest
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Density
# The macros cover three quarters of the core, so nearly all logic lands in
# the band between the rows. The target caps every bin of the band.
set density 0.70

# Place the cells, then the pins next to them, then both again with timing
# Routability-driven placement is left off: its cell inflation did not lower
# the global router's overflow in the band, and it doubled the run time.
global_placement -skip_io -density $density
source [file dirname [info script]]/pins.tcl
global_placement -timing_driven -density $density

# Join the new cells to the supplies
global_connect

write_db $run/5_global_place.odb
