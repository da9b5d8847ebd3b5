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
# the band between the rows. The target caps every bin, and timing-driven
# buffering raises it, to 0.647 from 0.60 and to 0.602 from 0.55. At 0.60
# the clock tree and its hold buffers then took 46 squares of 10 um above 70%,
# and the first pass of detailed routing left most of its markers there. At
# 0.55 no square is above 70% at detailed placement (4 at 0.60). A target of
# 0.70 gave 79% in the densest 20 um window. A target of 0.51, just above
# what the cells fill, lowered the band from 53% to 51% but lengthened the
# wires by 5%, and global routing then needed 16 extra iterations instead of
# 7 and 9% more wire.
set density 0.55

# Place the cells, then the pins next to them, then both again with timing
# Routability-driven placement is left off: its cell inflation did not lower
# the global router's overflow in the band, and it doubled the run time. A
# grid of 256 bins a side (1.25 by 1.04 um) takes a third less time than the
# default 512 and leaves the wirelength within 0.3%. Timing-driven placement
# repairs the nets once, at 30% overflow, and keeps its buffers, which are
# then placed with the rest. After the default second repair at 20%, the
# placement diverged and stopped at 20% overflow. With the buffers undone, at
# a target of 0.52, the resize step inserted as many (11,130) and its setup
# repair began at -774 ps instead of -228 ps.
global_placement -skip_io -density $density -bin_grid_count 256
source [file dirname [info script]]/pins.tcl

# Save the final pins for the class-of-service revision
# Its floorplan copies them from here, so that its placement can start while
# the timing-driven pass below runs. The file is renamed once complete,
# because CI starts the revision as soon as it appears.
write_db $run/5_pins.odb.part
file rename -force $run/5_pins.odb.part $run/5_pins.odb

source [file dirname [info script]]/link_place.tcl
global_placement -timing_driven -density $density -bin_grid_count 256 \
  -timing_driven_net_reweight_overflow {30}
link_place_release

# Join the new cells to the supplies
global_connect

write_db $run/5_global_place.odb
