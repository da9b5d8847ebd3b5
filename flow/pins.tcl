# Pin regions
# Each link sits on its own edge around the middle. The south edge also holds
# the register port to the west of its link and the clock, reset, position
# straps and scan to the east. The east and west link pins lie over the
# check-byte strips, and their wires leave on M6, which crosses a macro.
set die [[ord::get_db_block] getDieArea]
set die_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $die_dbu}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $die_dbu}]

proc pin_names {patterns} {
  return [lmap port [get_ports $patterns] {get_full_name $port}]
}

proc span {center from to} {
  return "[expr {$center + $from}]-[expr {$center + $to}]"
}

set_io_pin_constraint -pin_names [pin_names {north_*}] -region top:[span $middle_x -32 32]
set_io_pin_constraint -pin_names [pin_names {south_*}] -region bottom:[span $middle_x -32 32]
set_io_pin_constraint -pin_names [pin_names {east_*}] -region right:[span $middle_y -32 32]
set_io_pin_constraint -pin_names [pin_names {west_*}] -region left:[span $middle_y -32 32]
set_io_pin_constraint -pin_names [pin_names {cfg_*}] -region bottom:[span $middle_x -80 -36]
set_io_pin_constraint -pin_names [pin_names {clk rst_n node_* scan_*}] -region bottom:[span $middle_x 36 80]

# Place the pins on the layers that cross the macros
place_pins -hor_layers M6 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
